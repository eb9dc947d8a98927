{
  "top": "mdet_tile",
  "files": [
    "rtl/mdet_pkg.sv",
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_tile_cancel.sv",
    "rtl/mdet_tile_cost.sv",
    "rtl/mdet_tile_minima.sv",
    "rtl/mdet_tile_multiples.sv",
    "rtl/mdet_tile_operands.sv",
    "rtl/mdet_tile_penalty.sv",
    "rtl/mdet_tile_pipeline.sv",
    "rtl/mdet_tile_product.sv",
    "rtl/mdet_tile_slicer.sv",
    "rtl/mdet_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mdet_tile_tb",
    "files": [
      "tb/mdet_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+cases=basic",
      "+cases=qam16",
    "+cases=ties"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdet_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mdet_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
