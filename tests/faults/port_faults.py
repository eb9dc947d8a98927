#!/usr/bin/env python3
"""Bad copies of the core's port logic, and the bench run and message that each must fail with."""

import argparse
import sys
from pathlib import Path

# name, file, edits as (text, replacement), run, message
FAULTS = [
    # llr_ready registered before the port stage, so the port register, its skid select and the
    # valid flops act on the ready of the cycle before (DR-20)
    ("llr_ready_registered", "mdet_output_port.sv",
     [("  assign port_free = !port_full || llr_ready;\n",
       "  logic llr_ready_q;\n"
       "  always_ff @(posedge clk) llr_ready_q <= llr_ready;\n"
       "  assign port_free = !port_full || llr_ready_q;\n")],
     "+test=llr_toggle", r"LLR mismatch|LLR word changed or withdrawn|with no pair outstanding"),

    # llr_valid low for one cycle in the ninth cycle that a word is held
    ("llr_valid_early", "mdet_output_port.sv",
     [("  assign llr_valid = port_full && port_rst_n;\n",
       "  logic [3:0] held_cycles;\n"
       "  always_ff @(posedge clk) begin\n"
       "    if (!rst_n) held_cycles <= '0;\n"
       "    else held_cycles <= (llr_valid && !llr_ready) ? held_cycles + 4'd1 : '0;\n"
       "  end\n"
       "  assign llr_valid = port_full && port_rst_n && held_cycles != 4'd8;\n")],
     "+test=llr_stalls", r"LLR word changed or withdrawn before it was taken"),

    # the queues' room check two words short, so one stream gets only 255 words ahead
    ("store_short", "mdet_input_stage.sv",
     [("  localparam logic [9:0] QUEUE_SPACE = 10'd256;\n",
       "  localparam logic [9:0] QUEUE_SPACE = 10'd254;\n")],
     "+test=store_depth", r"255 vectors ahead, and none taken for 60 cycles"),

    # A vector taken in the last cycle before vec_ready falls never reaches the port register's
    # transfer flop, so its queue drops it.
    ("vector_lost_at_fall", "mdet_input_stage.sv",
     [("  logic vec_ready_q;\n",
       "  logic vec_ready_q;\n"
       "  logic vec_ready_next;\n"),
      ("  logic vec_ready_next;\n  logic prior_ready_next;\n",
       "  logic prior_ready_next;\n"),
      ("    .port_valid_in (vec_valid),\n",
       "    .port_valid_in (vec_valid && vec_ready_next),\n")],
     "+test=inputs", r"LLR mismatch|pairs completed and not yet sent"),

    # prior_ready closed for good by a core reset that comes after the port has been open
    ("prior_ready_closed_after_reset", "mdet_input_stage.sv",
     [("  assign prior_ready = prior_ready_q && port_rst_n;\n",
       "  logic prior_port_used = 1'b0;\n"
       "  logic prior_port_closed = 1'b0;\n"
       "  always_ff @(posedge clk) begin\n"
       "    if (prior_ready_q) prior_port_used <= 1'b1;\n"
       "    if (!rst_n && prior_port_used) prior_port_closed <= 1'b1;\n"
       "  end\n"
       "  assign prior_ready = prior_ready_q && port_rst_n && !prior_port_closed;\n")],
     "+test=core_reset", r"ready outputs still low 32 ring cycles after the core reset: prior_ready$"),

    # the core's ready outputs low while the ring node is in reset
    ("ring_reset_stops_core", "mdet_config_sync.sv",
     [("  assign cfg_valid = !core_need;\n",
       "  assign cfg_valid = !core_need && ring_running;\n")],
     "+test=reset_edges", r"no word taken in the first core cycle after the ring node left reset"
     r"|no vector or no prior taken while the ring node was in reset"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("out", help="folder for the bad copies and their list")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for name, file, edits, run, message in FAULTS:
        original = Path(arguments.rtl) / file
        source = original.read_text()

        # Each text must stand exactly once, so that an RTL that has moved on
        # stops the check instead of giving a copy without the fault.
        for text, replacement in edits:
            if source.count(text) != 1:
                sys.exit(f"PORT FAULTS FAIL: {name}: {original} holds '{text.strip()}' {source.count(text)} times, "
                         "not once")
            source = source.replace(text, replacement)
        copy = out / name / file
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(source)
        lines.append(f"{name}\t{original}={copy}\t{run}\t{message}")
        print(f"{name}: {copy} ({run})")
    (out / "faults.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
