Run record 015: the sign-off of release 2.1
===========================================

Runs 066 and 067 in ``runs.csv``. ``make signoff SIGNOFF_FLAGS=--record``
ran from a clean checkout of commit 5df1488 with an empty build folder (run
066, 134 min). It rebuilt both levels of release 2.0 from the committed
sources, found the top's routed database, DEF, netlist, parasitics and GDS
and the tile's views and GDS equal to release 2.0's checksums (run 056),
made the reset change on it, and signed off the tile and release 2.1's top,
with the project's own checks on the change's layout beside the top's run.
The ECO's DEF and GDS are byte for byte those of the working build (runs
061 and 062).

Verdicts::

    mdet_tile: SIGNOFF PASS mdet_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    mdet_reset: SIGNOFF PASS mdet_reset: 30 passed; not applicable: antenna, rebuilt, faults, record
    frozen base_layers | 0 changes   (placement, pins, pin_order, outline, ports, clock_tree: 0 changes)
    equiv registers | 5948 of 5948 registers' next states proved equal to the synthesised netlist
    whole sign-off: 134 min
    every part passed

The parts, side by side where they can be: the tile's placement and both
releases' synthesis (under a minute), the tile's back end (1.3 min) beside
the top's placement (1.2 min), release 2.0's top back end (6.0 min) and
then the change with its GDS and views (1.8 min) beside the tile's sign-off
(14.1 min), and the top's sign-off (119.2 min, 30 checks, DRC the longest)
beside the own checks, every one passing: the tile's routed equivalence,
scan shift and floorplan check, the top's floorplan check, the backend
checks' bad inputs, the spare checks' bad inputs, and on release 2.1's
layout the equivalence of the ECO netlist and of both synthesized netlists
with release 2.1's RTL, the reset nets in both modes, scan shift, the clock
report, targets, spare cells, flat timing with the port check and the
bound, the four-state reset check, the top bench in four states, the used
spare's bad input, the hand-off SDC read-back, the reset-order bench with
release 2.0 as its bad input and on both netlists, and the mutant proofs.
The figures are recorded in ``runs/signoff.csv`` (``mdet_tile`` and
``mdet_reset``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 055, 056)
     - Release 2.1 (run 066)
   * - Cells used, nets routed again
     - (release 2.0's base layout)
     - four pins of existing cells reconnected, one spare tie, six nets;
       no cell moved, resized, added or removed (frozen: 7 of 7)
   * - Sign-off setup at SS / hold at FF, top
     - +31.8 / +10.1 ps
     - +31.8 / +10.1 ps
   * - Sign-off setup / hold, tile (unchanged)
     - +21.7 / +15.3 ps
     - +21.7 / +15.3 ps
   * - IR drop VDD / VSS: top; tile
     - 1.73% / 1.51%; 0.35% / 0.40%
     - 1.73% / 1.51%; 0.35% / 0.40%
   * - Power on the workload: top with tiles and SRAMs; tile
     - 179.2 mW; 8.97 mW
     - 179.0 mW; 8.97 mW
   * - Cells at synthesis, top (sign-off count)
     - 34,858
     - 34,856 (the reset unit: 7 cells for 9)
   * - Mutants, default draw: top; tile
     - 29 of 30, 20 of 20; 29 of 30, 20 of 20
     - 29 of 30, 20 of 20; 29 of 30, 20 of 20
   * - Coverage, top lines / branches
     - 728 / 296, 100%
     - 738 / 304, 100%
   * - Flat setup at SS / hold at FF
     - +4.9 / +10.2 ps
     - +4.9 / +10.2 ps
   * - Tile alone, setup / hold
     - +4.5 / +16.0 ps
     - +4.5 / +16.0 ps
   * - Bound: top setup, hold, core outputs' hold
     - +1.3, +10.2, +17.8 ps
     - +1.3, +10.2, +17.8 ps
   * - Bound: tile setup, hold
     - +0.0, +3.4 ps
     - +0.0, +3.4 ps
   * - Clock insertion over every flop, skew (clock report)
     - 519.7 to 571.9 ps, 52.2 ps
     - 519.7 to 571.9 ps, 52.2 ps
   * - Reset entry and exit at the core and every port, in ``core_clk``
       edges after the pin
     - 2, or a copy's own edge one apart (3 at most)
     - 3 at every copy
   * - Latency, cycles per vector (three tiles: cycles, latency)
     - 58, 16 (22, 64)
     - 58, 16 (22, 64)

Every core port in flat timing, worst slack in ps (functional mode; setup
at SS and hold at FF against the neighbours at 595 ps, nominal and under
the crosstalk bound):

.. list-table::
   :header-rows: 1

   * - Port
     - Setup SS 2.0 / 2.1
     - Hold FF 2.0 / 2.1
     - Bound setup 2.0 / 2.1
     - Bound hold 2.0 / 2.1
   * - ``chan_index``
     - 75.7 / 75.8
     - 116.9 / 116.8
     - 100.8 / 101.1
     - 144.3 / 144.4
   * - ``chan_r``
     - 61.7 / 61.8
     - 112.6 / 112.5
     - 30.7 / 31.0
     - 110.0 / 110.2
   * - ``chan_valid``
     - 67.2 / 67.3
     - 131.7 / 131.6
     - 98.5 / 98.8
     - 161.0 / 161.2
   * - ``llr_ready``
     - 56.8 / 56.9
     - 92.9 / 92.9
     - 86.9 / 87.0
     - 117.0 / 117.0
   * - ``prior_index``
     - 59.6 / 59.7
     - 97.6 / 97.5
     - 84.0 / 84.3
     - 121.5 / 121.7
   * - ``prior_llr``
     - 54.4 / 54.4
     - 99.1 / 99.0
     - 72.8 / 73.1
     - 120.4 / 120.5
   * - ``prior_valid``
     - 55.8 / 55.9
     - 102.9 / 102.9
     - 91.0 / 91.3
     - 134.3 / 134.5
   * - ``vec_valid``
     - 101.3 / 101.4
     - 116.7 / 116.6
     - 131.8 / 132.1
     - 144.5 / 144.6
   * - ``vec_y``
     - 71.6 / 71.7
     - 116.8 / 116.7
     - 90.1 / 90.4
     - 139.5 / 139.6
   * - ``chan_ready``
     - 149.8 / 149.7
     - 67.8 / 67.8
     - 93.8 / 93.4
     - 31.6 / 31.5
   * - ``llr_data``
     - 103.0 / 102.9
     - 39.7 / 39.7
     - 64.7 / 64.5
     - 17.8 / 17.8
   * - ``llr_valid``
     - 110.7 / 110.7
     - 57.5 / 57.6
     - 72.7 / 72.6
     - 34.6 / 34.6
   * - ``prior_ready``
     - 107.3 / 107.2
     - 64.0 / 64.1
     - 46.4 / 46.1
     - 28.6 / 28.5
   * - ``vec_ready``
     - 107.6 / 107.5
     - 68.6 / 68.7
     - 37.0 / 36.7
     - 30.9 / 30.9

No port moves by more than 0.4 ps. The ports' paths are unchanged; the
extraction of release 2.1's layout differs from release 2.0's in the
coupling beside the six rerouted nets, which run along the spine where the
port paths' clock and buffer nets also run, and flat timing counts every
port budget from the chip's mean clock arrival, which follows the whole
extraction.

The top's power on the workload is 179.0 mW against 179.2 mW. The
workload run's activity is not the same, since release 2.1 leaves the core
reset one edge later and its ports then open later after the power-on
release, and six nets have new wires; the two were not separated. The top's
coverage counts 10 more lines and 8 more branches in release 2.1's RTL, all
covered; the count was not broken down by file.

The release bars (``signoff run --release``, run 067) ran on the working
build, whose tile and ECO files are byte for byte this run's, after
``runs/signoff.csv`` took this run's figures. The tile's gave SIGNOFF PASS
with 28 checks in 26 minutes, the record among them. The top's first
release run stopped when the disk filled during its DRC (an empty
traceback at 18:16) and was started again at 18:25; it had not ended when
this record was written.

What was not run: the gate-level runs of the top's bench on release 2.1's
netlists beyond the sign-off command's gatesim and the reset-order bench;
mutant 104 of the second draw planted in a copy of release 2.1's top
(release 2.0's run covers the same tile RTL and the same reset path).
