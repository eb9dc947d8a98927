Closure run and release 1.0
===========================

Runs 030 to 034 in ``runs.csv``. The limits were corrected, the crosstalk
was bounded and partly repaired, and then the whole sign-off was run once
from a clean checkout, followed by the sign-off command's release bars on the
same layout.

Corrected limits (run 030)
--------------------------

The locked limits no longer add 3 mW to each SRAM's own Liberty power, and
each level has a goal on its die area from the outline frozen at RTL
freeze (top at most 214,200 um2, tile at most 8,063 um2). Under them, the
top's power and IR drop on the layout of 240224f came to:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029 (old limits)
     - Run 030 (corrected limits)
   * - Power on the workload (TT)
     - 195.1 mW
     - 174.1 mW
   * - IR drop VDD / VSS
     - 1.86% / 1.48%
     - 1.68% / 1.47%

The open item on the SRAM power was then removed.

Crosstalk bound (run 031)
-------------------------

The flat timing now bounds crosstalk with the extracted coupling
capacitance: setup at SS with every coupling capacitance counted at twice
its value, and hold at FF with none. The coupling is turned into grounded
capacitance by that factor as the parasitics are read. On the layout of
240224f the tile met the bound (setup +9.5 ps, hold +0.6 ps) and the top
did not::

    BOUND MISSED setup in func at ss with coupling x2: worst slack -229.1 ps
    CROSSTALK BOUND in func_ss_cc2: 348 endpoints below zero
    BOUND MISSED hold in func at ff with coupling x0: worst slack -3.2 ps

The setup misses were the feed buses from ``u_center`` and ``u_issue`` to
the far tiles and the minima buses from the reduction into the output port.
Those nets run for hundreds of microns over the tiles and were driven by
INVx2 to INVx5 cells (60 fF at twice the coupling, 157 to 256 ps of slew).
Nominally they met timing, so no repair had sized them.

The top's ECO now makes a first round against the same bound: it reads the
route's parasitics with the coupling doubled at SS and removed at FF,
repairs setup and hold, routes and extracts, and then makes its usual
round on the new wires. The round sized 427 cells and added 13 buffers.
A hold margin of 8 ps in that round was tried as well and dropped, because
it added about 1,700 hold buffers.

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Layout of 240224f (run 031)
     - With the ECO's bound round (run 032)
   * - Setup SS / hold FF, nominal
     - +11.3 ps / +9.6 ps
     - +11.3 ps / +9.2 ps
   * - Port setup SS / port hold FF against the neighbours
     - +5.5 ps / +19.1 ps
     - +5.5 ps / +19.1 ps
   * - Bound: setup at SS, coupling doubled
     - -229.1 ps, 348 endpoints
     - -45.9 ps, 67 endpoints
   * - Bound: hold at FF, no coupling
     - -3.2 ps
     - -3.8 ps (6 endpoints)
   * - Bound: port hold at FF against the neighbours at their nominal latency
     - -17.6 ps
     - -17.8 ps
   * - Bound, tile alone: setup / hold
     - +9.5 ps / +0.6 ps
     - +9.5 ps / +0.6 ps

Of the 67 setup endpoints left, 59 are feed paths (``prior_word``,
``y_word``) into the tiles of orientations 1 and 3, the farthest from the
spine's feed registers, and 8 are minima paths into the cluster registers.
The layout tool repairs the feed paths against the tile's timing view,
which was written without the bound, so it sees them met (-0.1 ps), while
about 250 ps of each path lies inside the tile, behind the tile's input
buffer (a BUFx2 into 24 fF at twice the coupling).

The hold misses are six ``chan_r`` inputs into ``u_qr.u_scaled``, which
the layout tool's view shows at +4.2 ps, and 59 outputs (57 bits of
``llr_data``, ``vec_ready``, ``prior_ready``) in the port hold check
against a neighbour held at its nominal latency while our own tree runs
without coupling. ``llr_data`` keeps 126.3 ps of setup at SS and 44.0 ps
under the setup bound, and the two ready outputs keep over 170 ps. About
20 ps of delay at FF on them (roughly 35 ps at SS) would meet both bounds,
with a few picoseconds left on ``llr_data``. That is the next change to the
ECO. It was not made in this release, whose layout was already in
sign-off. These misses stay listed as weaknesses, and the bound is not a
crosstalk sign-off.

Whole sign-off from a clean checkout (run 032)
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
9c649d7 with an empty build folder. The parts that do not wait on each other
ran side by side: the tile's placement beside the top's synthesis, the
tile's back end beside the top's placement, the tile's sign-off beside the
top's back end, and the own checks beside the top's sign-off. The verdict
lines::

    mdet_tile: SIGNOFF PASS mdet_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    mdet: SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    whole sign-off: 158 min
    every part passed

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
     - Beside
   * - Top synthesis
     - 0.2
     - tile placement (0.4)
   * - Tile clock tree, routing, ECO, GDS and views
     - 1.0
     - top placement (2.2)
   * - Top clock tree, routing, ECO rounds, GDS and hand-off views
     - 6.1
     - tile sign-off (13.7)
   * - Top sign-off
     - 142.2
     - own checks, one after another (7.7 in all: flat timing 3.4, backend
       faults 3.0, the rest under a minute each)

The top's sign-off is most of the run, and its DRC is most of that. The
layout, rebuilt from the sources, is byte for byte the one of the scratch
copy on which the ECO's crosstalk round was tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mdet_tile``
     - ``mdet``
   * - Setup at SS (sign-off)
     - +20.6 ps
     - +23.8 ps
   * - Hold at FF (sign-off)
     - +14.6 ps
     - +9.3 ps
   * - IR drop, VDD / VSS
     - 0.40%
     - 1.68% / 1.47%
   * - Power on the workload
     - 8.71 mW
     - 174.1 mW
   * - Die area (goal)
     - 8,062 um2 (8,063)
     - 214,173 um2 (214,200)
   * - Clock skew (sign-off)
     - 14.6 ps
     - 57.9 ps
   * - Insertion by the clock report
     - 206.3 to 221.9 ps
     - 512.3 to 566.4 ps over every flop of the chip, 54.1 ps skew

``runs/signoff.csv`` now holds this run's figures; of the top's, the cell
area (7,378.9 um2), the power and the setup slack moved.

Worst paths (run 032)
---------------------

From the flat timing of the signed-off layout: the top with every tile's
netlist and parasitics, and the tile alone under its own constraints. Cell
delay includes driving each net's capacitance, and wire is the RC delay
from driver to pin. Launch and capture are the clock arrivals at the two
registers (SS late and early with the 5% derates, FF early and late). The
sign-off command's own worst setup path of the top is the second path here
(rotator), at +23.8 ps with its own extraction.

.. list-table:: Top, setup at SS
   :header-rows: 1

   * - Slack
     - From, to
     - Data
     - Limited by
     - Next to try
   * - +11.3 ps
     - ``u_pipeline.slice0[24]`` to ``u_pipeline.cost0[15]`` in tile 0 of
       orientation 0
     - 23 cells, 788.6 ps of cells, 3.3 ps of wire; launch 574.0 ps,
       capture 489.8 ps plus the period
     - The cost adder of one pipeline stage. The 84 ps between launch and
       capture is the 5% derate on about 540 ps of tree, less 53 ps of
       common path credited back.
     - SLVT on the cost cone. The tile uses 11.4% SLVT against the 35%
       allowed.
   * - +11.4 ps
     - ``u_rotator.ca_re[2]`` to ``u_rotator.low_y_im[15]``
     - 23 cells, 779.0 ps of cells, 5.4 ps of wire; the first inverter
       fans out to 18 partial-product gates through a BUFx3 (91.7 ps slew)
     - A multiply and add in one stage, a chain of full adders mostly in
       LVT and RVT
     - SLVT on the adder chain and a stronger driver on ``ca_re[2]``'s
       fanout
   * - +11.8 ps
     - ``u_operands.r00[21]`` to ``u_pipeline.slice0[107]`` in tile 3 of
       orientation 0
     - 25 cells, 803.7 ps of cells, 6.9 ps of wire
     - The first slice stage, from the R operand through the
       cancellation's multiples
     - As the first path

.. list-table:: Top, hold at FF
   :header-rows: 1

   * - Slack
     - From, to
     - Data
     - Limited by
     - Next to try
   * - +9.2 ps
     - ``chan_r[151]`` to ``u_qr.u_scaled.q[151]``
     - 4 cells (one hold buffer), 61.2 ps of cells, 8.1 ps of wire
     - The input budget counts from the reference register's early
       arrival (305.1 ps), while the capturing register sits behind a clock
       gate at 341.6 ps
     - One more hold buffer on the ``chan_r`` inputs, which keep 109 ps of
       setup at SS
   * - +9.7 ps
     - ``u_qr.u_w2_23.q[11]`` to ``u_issue.u_rotated2_upper.q[36]``
     - 1 cell, 38.4 ps
     - Register to register with no logic. The capture clock is 52.9 ps
       later than the launch clock, on another gated branch.
     - A hold buffer, or the two gated branches balanced closer
   * - +11.0 ps
     - ``prior_llr[36]`` to ``u_input.u_prior_queue.port_data[36]``
     - 5 cells, 75.1 ps of cells, 2.7 ps of wire
     - As the first path
     - As the first path

.. list-table:: Tile alone, setup at SS
   :header-rows: 1

   * - Slack
     - From, to
     - Data
     - Limited by
     - Next to try
   * - +11.8 ps
     - ``u_operands.r00[21]`` to ``u_pipeline.slice0[107]``
     - 25 cells, 803.7 ps of cells, 6.9 ps of wire; launch 221.8 ps,
       capture 186.7 ps plus the period
     - The first slice stage, as at the top
     - SLVT on the slice cone
   * - +12.2 ps
     - ``u_minima.min_data[92]`` to the port ``min_data[92]``
     - 3 cells, 110.3 ps of cells, 1.1 ps of wire
     - The output budget: the top takes 80% of the period for the wire and
       the first reduction level
     - The split of the budget, since the top's reduction paths keep over
       100 ps
   * - +12.2 ps
     - ``u_minima.min_data[2]`` to ``min_data[2]``
     - as above
     - as above
     - as above

.. list-table:: Tile alone, hold at FF
   :header-rows: 1

   * - Slack
     - From, to
     - Data
     - Limited by
     - Next to try
   * - +15.0 ps
     - ``u_minima.g_minimum[25].held[11]`` to ``g_minimum[24].held[11]``,
       and two more pairs of neighbouring minima
     - 1 cell, 35.9 ps
     - A shift from one minimum's register to the next, with the capture
       clock about 21 ps later
     - Nothing at this margin, which the top's flat timing leaves above
       the top's own worst (+9.2 ps)

Release bars and hand-off (runs 033 and 034)
--------------------------------------------

``signoff run --release`` ran at both levels on a copy of run 032's build
folder, at commit 4e3ffbe (the hand-off targets and the recorded power
figure added), beside the top's sign-off of run 032. A release cannot
record figures, so the top's power was recorded first in a run of its own
on the same layout (``--only power --record``, 174.088 mW).

::

    SIGNOFF PASS mdet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile took 20 minutes and the top 125. ``make handoff`` in a clean
checkout of a4a45d0 rebuilt both levels to the same layout and wrote the
30 hand-off files in 15 minutes, with the read-back of the hand-off SDCs.

Not run
-------

The own checks were not run again for the release, and nothing in this
record analyses crosstalk beyond the bound. The SRAMs' typical-only views
make every figure that rests on them an estimate, and DRC samples 432 of
the top's 2,160 windows, as the command does.
