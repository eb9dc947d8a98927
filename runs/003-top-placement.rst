Top through placement
=====================

Runs 004 to 007 in ``runs.csv``: the top with its sixteen tiles as hard
macros (timing views of the placed tile, one corner a session) and the seven
SRAMs, placed at SS with ideal clocks, placement parasitics, 5% OCV, 27 ps of
setup uncertainty and the SRAMs derated by 10% on their typical-only view, so
SRAM paths are estimates.

First placement (run 005)
-------------------------

WNS -193.7 ps, TNS -12.4 ns, and global routing overflowed by 107,944
tracks. The failing groups were logic, not wire::

    u_qr -> u_qr              40 ends  -193.7 ps  vectoring multiplier, 775 ps of logic
    u_rotator -> u_rotator   121 ends  -156.4 ps  partial sums, about 700 ps of logic
    u_issue -> u_issue         8 ends   -50.5 ps  vector scaling, 632 ps of logic
    u_core_reset -> ports      3 ends   -35.7 ps  one reset flop gating ports on both edges

The overflow came from the power grid's M5 to M8 via stacks, which were as
wide as the M8 strap and closed 25 M6 tracks at each crossing, and from a
spine too low for the feed and minima buffers around R store 0.

Fixes: the vectoring multipliers take registered operands and register two
partial products; the rotator splits each coefficient into three registered
partial sums and saturates in the consumer's cycle, keeping its latency of 3
(a fourth cycle would stretch a pair's store window past the 16-cycle slot
and starve the QR update's store write); the scale register is duplicated per
pair of lanes; the port gates take their own copies of the synchronized reset
(commit 537a050). The via stacks were cut to two rows of cuts and the spine
grown from 60 to 72.9 um (commit dee947d).

Run 006 then gave WNS -91.7 ps and, after the spine change, -60.2 ps with no
overflow.

Closing (run 007)
-----------------

Three causes remained, and all three fixes went into one run:

- The west copy of the reset stood in the center region, 470 um from
  ``vec_ready``. The floorplan now finds each port's gate and its reset copy
  from the port's net and puts both in the west or east region.
- Synthesized for the whole period, the rotator's and vectoring unit's last
  adders were ripple chains (four OA21x2 and two MAJx2 in a row). The top is
  now synthesized for 85% of the period.
- Setup repair judged the target out of reach (RSZ-9960) and stopped with
  127 ends missing; the SRAM address paths kept 433 ps of buffers where the
  best wire takes 252 ps. The repair's own settings (in the tool layer) now
  price 1% of period at 20% of area and close the reachable ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (after the spine change)
     - Run 007
   * - WNS / TNS at SS
     - -60.2 ps / -1,283 ps
     - +17.0 ps / 0
   * - Failing endpoints
     - 79
     - 0
   * - ``vec_ready`` slack
     - -60.2 ps
     - +59.8 ps
   * - Tile minima to first reduction level (DR-8)
     - +91.9 ps
     - +85.4 ps
   * - Cells at synthesis / placed
     - 32,525 / 50,822
     - 34,626 / 53,188
   * - SLVT share placed
     - 3.5%
     - 2.5%
   * - Global route overflow
     - 0
     - 0 (tightest gcell 121%)
   * - Max slew misses
     - 234
     - 77

A second ``repair_design`` after timing repair, tried to clear the slew
misses, added 3,612 buffers and fell to -49 ps, so it was dropped. The 77
slew misses (up to 352 ps against 320 ps, mostly the input queues' nets to
the SRAMs) and hold (-0.02 ps with ideal clocks) are left to the clock-tree
stage. The placed netlist was not checked for equivalence, although repair
rebuilt 313 logic cones.
