Tile through placement
======================

Runs 001 to 003 in ``runs.csv``: the tile from synthesis to detailed
placement at SS, with ideal clocks, placement parasitics, 5% OCV and 27 ps of
setup uncertainty.

The first synthesis missed the clock by 80 ps on ``min_data``, a flop
straight at the output port. Synthesis had added its own estimate of the
clock tree to the port budgets, which in this project count from the mean
clock arrival at the registers. A clock latency of 0 in the synthesis script
removed the estimate, and the same netlist then met the clock (run 002).

Placement found four more faults of the flow, each fixed before run 003:

- Repair buffered in SLVT and took a test netlist from 32% to 38% SLVT
  cells, over the specification's 35%. Layout now buffers in LVT and RVT.
- A false path on ``tie_orient`` and ``tie_part`` left their input flops
  unconstrained. They are now held by case analysis, which their input flops
  stop, so only those flops' own inputs are untimed.
- ``scan_out`` at the minima budget (80% to the top) missed by 20 ps from a
  chain's last flop. Scan ports now take 40% of the period in both modes, as
  at the top.
- ``core_clk`` landed under a VDD strap on M5. Pins that would meet a strap
  now go to M3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 003
   * - Cells
     - 29,008 (synthesis)
     - 28,022 (placed)
   * - WNS at SS
     - -80 ps (synthesis estimate)
     - +5.0 ps
   * - Utilization
     -
     - 58.7%
   * - SLVT share
     - 19.6%
     - 15.6%
   * - Scan chains
     -
     - 1157, 1157, 1157, 1157, 1153 flops

The worst placed paths are all logic in the candidate pipeline's slice, cost
and choice stages, with negligible wire::

    +5.0   u_pipeline.cost1[101]  -> u_pipeline.choice1[42]
    +8.1   u_pipeline.slice2[167] -> u_pipeline.cost2[147]
    +9.7   u_pipeline.cost0[3]    -> u_pipeline.result_metric[15]
    +10.2  u_operands.r22[0]      -> u_pipeline.slice2[186]

A scan flop costs about 40 ps of setup on these endpoints. The placed netlist
is proved equal to the RTL with scan held off. Clock tree, routing and hold
were not run.
