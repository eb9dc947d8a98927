Tile clock tree, routing and first whole sign-off
=================================================

Runs 008 and 009 in ``runs.csv``. The placed tile (run 003) through the
clock tree, global and detailed routing, an ECO round, the GDS and the views
for the top, then one whole run of the sign-off command.

The tree is built from BUFx12f buffers with a 30 ps skew bound and the clock
wires priced on M5. After it the constraints are read again, so that port
budgets follow the tree, and setup and then hold are repaired with both
corners loaded and a hold margin of 15 ps. Scan enable is left free in the
flow with 40% of the period, so the shift paths get hold repair too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (flow)
     - Hold FF (flow)
   * - Clock tree
     - 31,267
     - -1.0 ps
     - +15.0 ps
   * - Route, extracted
     - 32,054
     - +1.7 ps
     - +10.9 ps
   * - ECO
     - 32,486
     - +3.8 ps
     - +15.0 ps

Global routing had no overflow on any layer and detailed routing ended with
no violation. Insertion is 207 ps on the mean at SS (181 to 235 ps), 121 ps at
FF, with 16 ps of skew; the 67 clock gates add the level that keeps it about
10 ps above the planned 200 ps. The ECO database is proved equal to the RTL
with scan held off, and the scan shift simulation flushes all five chains.

Whole sign-off (run 009)
------------------------

24 checks pass, among them bench, coverage, mutants, gate simulation, both
equivalence checks, structure, crossings, LVS, routing, power and every
timing check: setup +23.4 ps at SS (the flow reads it 20 ps worse), hold
+14.1 ps at FF, clock latency 205 ps, skew 16 ps. Three fail::

    ir      drop/VDD   1.0877 % (at most 1), 7.61 mV at clkbuf_leaf_32_core_clk
    ir      drop/VSS   1.0473 % (at most 1), 7.33 mV at clkbuf_leaf_37_core_clk
    drc     rule/V1.S.3  13 markers, every one at a VSS strap edge
    record  runs/signoff.csv has no row for mdet_tile

The drop's mean was only 0.74 mV; the eight nodes over 7 mV sit beside
clock leaf buffers halfway between two M5 straps, fed only by 18 nm M1 rails.
The V1 markers come from the M1 to M5 via stacks: six V1 cuts across the
strap, 28.5 nm from a scan flop's own V1 where the flop sits at the strap's
edge (the rule wants 30 nm, which the router's technology LEF does not hold).

Fix (commit a14c5c8): M2 rails over the M1 rails, and the vias stepped from
M1 to M2 and from M2 to M5. In a trial of the whole flow on a copy of the
project the drop fell to 0.33% on both rails, the DRC found nothing beyond
the stock markers on two draws of windows, slack, electrical, clocks, grid,
LVS, routing and placement passed, and the abstract LEF was unchanged. The
whole sign-off run has not been repeated on the new grid, and the record row
needs that run with ``--record``.

Second whole sign-off (run 011)
-------------------------------

The whole flow from the floorplan on the new grid, then a whole run with
``--record``. Every check passed, and the three checks that had failed now
failed only because their open-item rows had nothing left under them::

    ir      drop/VDD   0.329 % (at most 1), 2.3 mV at clkbuf_leaf_37_core_clk
    ir      drop/VSS   0.32629 % (at most 1), 2.28 mV at clkbuf_leaf_40_core_clk
    drc     ran 258 rules; no marker beyond the stock blocks' rules

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (first grid)
     - Run 011 (M2 rails)
   * - Setup slack SS / hold slack
     - +23.4 ps / +14.1 ps
     - +18.5 ps / +14.6 ps
   * - IR drop VDD / VSS
     - 1.09% / 1.05%
     - 0.33% / 0.33%
   * - DRC markers beyond stock
     - 13 (V1.S.3)
     - 0
   * - Clock latency / skew
     - 205 ps / 16 ps
     - 219 ps / 15 ps
   * - Power
     -
     - 8.96 mW
   * - Placed cells, utilization
     - 32,486
     - 31,885, 63.8%

The rows were removed and the figures recorded in ``runs/signoff.csv``.

Confirming run (run 012)
------------------------

The same layout, with the rows removed, run again whole::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       14 of 14 items passed
    SIGNOFF PASS mdet_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults
