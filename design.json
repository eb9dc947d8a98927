{
  "top": "mdet",
  "files": [
    "rtl/mdet_pkg.sv",
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_cluster_min.sv",
    "rtl/mdet_config_sync.sv",
    "rtl/mdet_feed_center.sv",
    "rtl/mdet_feed_register.sv",
    "rtl/mdet_final_reduce.sv",
    "rtl/mdet_input_stage.sv",
    "rtl/mdet_issue.sv",
    "rtl/mdet_llr_form.sv",
    "rtl/mdet_output_fifo.sv",
    "rtl/mdet_output_port.sv",
    "rtl/mdet_port_register.sv",
    "rtl/mdet_qr_register.sv",
    "rtl/mdet_qr_update.sv",
    "rtl/mdet_reset_sync.sv",
    "rtl/mdet_ring_node.sv",
    "rtl/mdet_rotator.sv",
    "rtl/mdet_rsqrt.sv",
    "rtl/mdet_slice_register.sv",
    "rtl/mdet_sram_256x128.sv",
    "rtl/mdet_sram_64x256.sv",
    "rtl/mdet_sync_bit.sv",
    "rtl/mdet_tile.sv",
    "rtl/mdet_tile_cancel.sv",
    "rtl/mdet_tile_cost.sv",
    "rtl/mdet_tile_minima.sv",
    "rtl/mdet_tile_multiples.sv",
    "rtl/mdet_tile_operands.sv",
    "rtl/mdet_tile_penalty.sv",
    "rtl/mdet_tile_pipeline.sv",
    "rtl/mdet_tile_product.sv",
    "rtl/mdet_tile_slicer.sv",
    "rtl/mdet_vector_scale.sv",
    "rtl/mdet_vectoring.sv",
    "rtl/mdet_word_queue.sv",
    "rtl/mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=qam16",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=back_to_back",
      "+test=reload",
      "+test=prior_burst",
      "+test=limits",
      "+test=together"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "mdet_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mdet.func.sdc"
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
