Top ECO, views and first whole sign-off
=======================================

Runs 013 to 021 in ``runs.csv``. The top (run 010) through its ECO round,
the GDS and the hand-off views, then flat timing, the clock report and the
first whole run of the sign-off command on the top, and the fixes that this
run and a second review of the plan called for.

Routed top and flat timing (run 014)
------------------------------------

The ECO round repairs hold only where it misses and buffers the nets that
come near their slew limit; one capacitance miss at the first route went
with it. Flat timing reads both levels' netlists with each tile's SPEF, and
since the second review also times the core ports against a neighbour clock
at 595 ps. In the first ECO database the port registers sat at 470 to 508 ps,
and inputs that pass logic before their flop missed that check by up to
35.9 ps (``chan_valid``). Two buffers ahead of the root now delay the whole
tree by 40 ps (commit f808504).

.. list-table::
   :header-rows: 1

   * - Figure (flow and own checks)
     - Without root delay (2d5fad9)
     - With root delay (f808504)
   * - Setup SS / hold FF, flow, extracted
     - +20.7 ps / +10.3 ps
     - +24.2 ps / +10.5 ps
   * - Flat setup SS / hold FF, function mode
     - +9.7 ps / +10.3 ps
     - +9.7 ps / +7.9 ps
   * - Port setup SS / hold FF against 595 ps
     - -35.9 ps / +4.3 ps
     - +7.1 ps / +22.4 ps
   * - Insertion, every flop of the chip (clock report)
     - 479.4 to 549.0 ps
     - 521.5 to 586.6 ps
   * - Skew (clock report)
     - 69.6 ps
     - 65.1 ps

Shift mode passes flat at both corners (+597.6 ps setup at SS, +7.9 ps hold
at FF). The scan shift simulation flushes all 88 chains of the ECO netlist,
and the target checks pass (SLVT 10.0% over the whole design).

Whole sign-off of the top (run 015)
-----------------------------------

The run took 1 h 43 min with four jobs, most of it in DRC over the 16 tiles'
layouts. It read the f808504 layout with the configuration of d47691b.

::

    FAIL  crossings    1 of 3 items passed
        fail reset/core_rst_n: stage 1 of 2 (u_core_reset.meta) must feed one
        flip-flop of its own clock and nothing else, and feeds
        u_core_reset.rst_n_out[0], u_core_reset.rst_n_out[1], u_core_reset.rst_n_out[2]
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.9213 % (at most 2), 20.4 mV at gen_orient[0].gen_part[2].u_tile
        fail drop/VSS: 2.5277 % (at most 2), 17.7 mV at gen_orient[0].gen_part[1].u_tile
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL mdet (not signed off): 27 passed; failed: crossings, ir, record

Everything else passed, among it equivalence, the RTL check, gate
simulation, LVS, routing, clocks, electrical and the level check against the
tile's run. Setup is +29.1 ps at SS and hold +3.1 ps at FF by sign-off's own
extraction, 199.9 mW, of which 186.4 mW in the tiles and SRAMs. The record
check failed because ``signoff.csv`` held no figures of the top yet.

Fixes after run 015
-------------------

- Crossings. The core reset's synchronizer built three second stages from
  one first stage. Each copy now has a synchronizer of its own (commit
  180f524); the port gates AND their copy with a ready flop that the core's
  copy clears, so the copies may change a cycle apart. The ring node's apply
  synchronizers, its shadow registers (qualified by the apply toggle) and
  the scan inputs (static in function mode) are now listed.
- IR drop. Most of the drop lay between the middle of a tile's strap, where
  the analysis draws the tile's current, and the nearest stack of the top
  (8.3 mV on 0.216 um of M5), and in that stack (4.6 mV). The tile's straps
  are now 0.408 um wide, the tiles' stacks take three rows of cuts, and the
  mesh is 2.0 um (commit 0ce565b). The worst point then moved to the west
  SRAM column, whose nearest VDD bump stood 37 um away, so both rails' bumps
  now share columns and alternate by row (commit 5590d15). Under the limits
  of that time the command added the specification's 3 mW to each SRAM's
  own Liberty power (3.16 mW), so each SRAM counted at about 6.2 mW. The
  corrected limits count each SRAM at its own 3.16 mW (run record 008).

.. list-table::
   :header-rows: 1

   * - IR drop with each tile at its own run's power
     - VDD
     - VSS
   * - First grid, run 015
     - 2.92%
     - 2.53%
   * - Wider straps, stacks and mesh, offset bumps (experiment build)
     - 2.14%
     - 1.14% or less
   * - Same, bumps in shared columns (experiment build, run 016)
     - 1.86%
     - 1.48%

The experiment build is the layout of commit 0ce565b with the RTL of
f808504, built in a separate folder and judged by ``signoff run --only
power,ir`` with the tiles' power given in a scratch configuration, since the
tile's report there was of another layout. Its tile drop was 0.40% (0.62%
with the narrow straps, run 013).

The tile with the wider straps has its own whole run at commit 5590d15
(run 017): SIGNOFF PASS, setup +20.6 ps at SS, hold +14.6 ps at FF, 0.40%
of IR drop fed at the top's landings, 8.71 mW. Its figures are recorded in
``signoff.csv``.

Layouts after the fixes (runs 018 to 021)
-----------------------------------------

None of the top's layouts with the new reset synchronizers routed clean.
The reset fix changes two flops, but the placement that follows is new, and
in each the detailed router stalled in one window around R store 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Detailed routing
   * - 018 (commit 5590d15)
     - tile straps 0.408 um, three rows of cuts in the tiles' stacks
     - 600 shorts left, 483 of them on M6 over the tiles at iteration 7
   * - 019 (commit b514576)
     - the same with two rows
     - 241 violations left (100 shorts), every one in x 100 to 150 um,
       y 90 to 180 um
   * - 020 (experiment)
     - the first grid (run 015)
     - about 450 violations at iteration 14, stopped
   * - 021 (experiment)
     - as 019, with a site of padding on each side of the small buffers
     - 1,127 violations at iteration 6, more than 019's 726; stopped and
       not kept

That window holds 10,040 cells after global routing, most of them buffers
(2,787 BUFx2, 903 BUFx4, 867 BUFx6f and 625 BUFx12f): the hold buffers of
the input ports, which sign-off's budgets from the block's mean arrival ask
for, and the clock stage's delay buffers around the cluster 0 and west-end
taps. Since the first grid stalls too, the grid is not the cause. Padding
the small buffers did not spread them enough; the next step is a density
limit around R store 0 and the taps at placement, or fewer input hold
buffers.

The root delay is now set by the latest register, since a fixed 36 ps put
the latest flop of run 018 17 ps later than in run 014: in run 019 one
buffer took the latest register from 563.8 to 582.5 ps at the clock stage.

Not run
-------

A whole sign-off run of the top on a layout with all these fixes, and the
port check and clock report on one, have not been made, since none routed
clean. The last clean routed top is the layout of commit f808504 (runs 014
and 015).
