Verification
============

The reference model in ``model/`` defines every output bit, and the
testbenches compare the RTL with it. This document says what has been run,
with which result, and what has not been run yet. Figures name the commit or
run that gave them.

Reference model
---------------

``python3 model/test_model.py`` checks the model against the specification
and against floating point. It ends in ``MODEL PASS`` (``make ci`` at commit
b98ff2e):

- Design review DR-4: over 2,000 random channels at five noise scales every
  stored diagonal is non-negative and the dropped imaginary part is at most
  1 LSB. The same check run on a determinant-one rotation fails on 200 of
  200 channels, so it can see the fault.
- The reciprocal square root over every input: worst relative error
  -3.4e-4, always below the true value.
- The QR update against a floating-point unitary transform, within 3.7 LSB
  for channels whose smallest singular value is at least 64 LSB.
- Noiseless detection in 64-QAM and 16-QAM gives every LLR its transmitted
  bit's sign; 16-QAM positions 4 and 5 give plus the clip.
- The LLR rule's special cases (33 minima pairs, saturated minima among
  them), the prior penalty's sign convention, and the candidate enumeration
  with three and with four tiles per orientation.
- Design review DR-13: among the root points of the orientation that puts
  its layer at the root, every used bit is 0 for some and 1 for others, and
  only the unused 16-QAM bits have a single side. The same check on one
  tile's quarter of the points finds a bit with a single side.

Testbenches
-----------

The top's bench (``tb/mdet_tb.sv``) drives the cases that
``model/gen_cases.py`` writes and checks every LLR word in pair order. Its
twelve runs are listed in ``design.json``:

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Pairs
     - Review
   * - ``workload``
     - priors held high with vectors ahead; prints 16 cycles per vector and
       a worst latency of 58
     - 320
     - DR-1
   * - ``stalls``, seeds 1 and 2
     - gaps on every stream, noise on idle inputs, ``llr_ready`` low in
       spells of up to 100 cycles that fill the output buffer
     - 168 each
     -
   * - ``qam16``
     - 16-QAM on six channels, priors at their limits
     - 100
     - DR-13
   * - ``ring``
     - reads, forwarding, unmapped addresses, writes while channels are
       stored and pairs are in flight
     - 82
     - DR-3
   * - ``core_reset``
     - core reset alone in mid-traffic after one and two ring writes, a write
       during the reset, short resets across a lone pair; then a prior, and
       then a vector, held for 60 cycles with its ``ready`` low behind a full
       output buffer when the reset asserts, after which both sources resend
       from the first pair without LLRs
     - 121
     - DR-6, DR-7, DR-11
   * - ``ring_reset``
     - ring reset alone in mid-traffic after one and two writes, and with a
       core reset while the node is in reset; noise-scale writes in the first
       and the second ring cycle after the pin rises, repeated until
       acknowledged, then pairs on a channel loaded with the new scale
     - 154
     - DR-6, DR-14
   * - ``back_to_back``
     - a channel, its vector and its prior back to back, after power-up and
       after a core reset
     - 26
     - DR-2
   * - ``reload``
     - channels reloaded between uses and with a new noise scale, a pair
       right behind a reload
     - 75
     -
   * - ``prior_burst``
     - 256 vectors ahead with priors in bursts, then 256 priors ahead
     - 512
     - DR-1
   * - ``limits``
     - exact levels and midpoints, saturated metrics (5 vectors with a bit
       saturated on both sides, 15 with bits saturated on one side, 8 with
       one side saturated and the other less than the clip below it, 4 of
       them within 3 LLR units), clips of 0, 1 and 127, noise scales over the
       whole range, values near the 16-bit limits; then 768 pairs on four
       diagonal channels whose LLRs the bench forms itself, with one tile
       alone holding a bit's smallest metric
     - 904
     - DR-13
   * - ``together``
     - every vector offered in the cycle of its prior, the next pair swept
       over two slots after the last, ``llr_ready`` low for up to 90 cycles,
       a pair behind a reloaded channel
     - 140
     - DR-12

In every run the bench also checks that ready and valid outputs come from
registers, that no transfer completes while the core is in reset (DR-7),
that a held LLR word does not change, that no more pairs are accepted than
the output buffer holds, and that each ring word, write acknowledges
included, leaves one ring cycle after it enters. It holds every pair to the
latency bound of 64 cycles as the interface states it. The count runs from
the transfer that completes the pair to the first edge at which its word is
seen valid, leaves out the cycles in which an earlier word was held on the
port, and starts 150 cycles after the channel's acceptance for a pair sent
closer behind its channel. The worst latency is 58 cycles in every run. Counted with the held
cycles it reaches 658 and 779 cycles in the two ``stalls`` runs and 112 in
``together``. The tile's bench (``tb/mdet_tile_tb.sv``) checks every slice
and the exact readout timing, back to back and with gaps, with resets in
mid-vector. It has three runs: ``basic``, ``qam16`` and ``ties``. The
``ties`` cases come from ``model/gen_tie_cases.py`` and hold 821 exact ties
of the prior-weighted choice in 72 records, at every layer where a choice
is made and in both real dimensions, in 64-QAM and 16-QAM. They include the
lower point nearer, the upper point nearer, and the midpoint. A tie goes to
the lower level in the model and the RTL, and ``make bench-tile-ties``
checks that the file is the generator's and that the bench passes. With the
opposite rule in the expected results, the bench fails (``make
check-faults-tile-ties``).

Two benches of our own run outside the sign-off configuration:

- ``make bench-tiles3`` runs the top's ``workload`` and ``qam16`` cases on
  a copy of the package with three tiles per orientation. The specification
  accepts three. The workload gives 22 cycles per vector, and both runs
  give a worst latency of 64 cycles, within the 70 allowed at three (4.2 s).
  Its bad inputs are the package left at four, a latency bound of 60, a
  package whose line appears twice, and a slot one cycle short. All four
  fail. Outside the target, the other ten runs of the bench passed at
  three as well.
- ``make bench-reset-copies`` forces the three synchronized copies of the
  core reset to release one cycle apart. Each copy and each pair is taken
  one cycle late and one cycle early, in mid-traffic (``core_reset``, 21
  releases each) and with a channel and vector waiting at the release
  (``back_to_back``). Every ready and ``llr_valid`` must stay low while any
  copy is in reset, no transfer may be lost, and every LLR must match
  (31 runs, 37 s). A copy held three cycles opens an input port while the
  output port is still in reset, and that is its bad input.

Both join ``make ci``.

All twelve runs of the top's bench pass in Verilator under the sign-off
command's bench check (run 032, 7.3 s of simulation in all) and in
the simulator in four states. Faults
planted at the ports in a scratch wrapper (an LLR bit, ready high in reset,
a late ring response, an extra ring word, a stalled output) each failed the
expected check. Scratch copies, none of them kept, showed the newer checks
failing:

.. list-table::
   :header-rows: 1

   * - Scratch copy
     - Failed runs and check
   * - Bench with a latency bound of 40
     - every run, 58 cycles against 40
   * - Issue unit that admits whenever a credit is free, without the slot
       check
     - every run, on latency (66 or 67 cycles)
   * - Input stage that does not count a prior as completing at equal counts
       (DR-12)
     - ``together``, ``ring`` and ``limits`` (five pairs accepted for an
       output buffer of four), ``ring_reset`` and ``stalls`` seed 2 (latency
       73 and 72 cycles)
   * - Ring node without the write acknowledge, on a short case with one
       ring reset and a write in the first ring cycle after it
     - the repeated write is not acknowledged
   * - The same case, expecting the reset noise scale after the repeated
       write
     - LLR mismatch on the first pair
   * - LLR forming before DR-13, which gave the clip to a bit with one
       saturated minimum
     - ``limits``, LLR mismatch on the first vector with one side saturated
       and the other near it (127 where 65 is expected)
   * - Cases with the clip of the 16-QAM pairs one too low
     - the check that unused 16-QAM bits carry plus the clip

Coverage and mutants
--------------------

By the sign-off command's coverage check, both levels' benches cover 100% of
lines and branches (top 728 lines and 296 branches with the twelve runs
above; tile 181 and 65 with its three runs, run 032). The mutant check
passes at both levels in run 032 (mutant 25 survives at the top, mutant 11
at the tile):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``mdet``
     - 29 of 30
     - 20 of 20
     - ``mdet.sv:420`` (one tile's reset stuck at 1); before the reset runs
       held the ring node in reset, also ``mdet_config_sync.sv:70``
   * - ``mdet_tile``
     - 29 of 30
     - 20 of 20
     - ``mdet_tile_penalty.sv:16``: the 0 of ``prior > 0`` is read as a
       one-bit signed constant, so the mutant is ``prior > -1``, which
       differs only at a prior of 0, where the cost is 0 either way; the
       equivalence checker proves the mutated module equal to the original

The reset runs now hold the ring node in reset across the core's release,
which catches the first top survivor. The tile's records now put priors of
exactly +1 and -1 on every bit, and a scratch copy with ``prior > 1`` or
``prior < -1`` in any of the tile's 24 priors fails them. The listed
survivor is ``prior > -1``, which changes no output: the sign-off command's
own proof of it on the whole tile ends undecided, so it stays listed, while
the equivalence checker proves the mutated penalty module equal to the
original on its own.

The stuck tile reset also stays a survivor of the mutant check, which
simulates in two states from all ones; ``make bench-four-state`` is the test
that catches it (below). A core reset in operation cannot show it at the
ports. The tile's last start comes at most one edge after the synchronized reset
asserts, and the first start after the release at least 17 edges later,
since the issue raises the feed start 15 cycles after it starts a pair; a
tile takes 16 cycles of candidates. The old vector's last candidate thus
enters before the new vector's first and restarts the minima as the reset
would, and its readout, valid in one tile of four, is dropped by the
cluster's AND of valids. The design and the mutated copy run side by side
on the same inputs (scratch, four runs of 400,000 cycles with about 1,400
core resets of 1 to 60 cycles each, all-ones and random starts) gave no
output difference, with tile starts at least 27 cycles apart across a
reset; the same tile's reset stuck at 0 differed from the first pair on.
At power-on the un-reset tile keeps its state until the end of its first
vector. In four states the bench sees this: with the mutated copy every one
of the twelve runs fails on the unknown LLRs of pair 1, and the design
passes them all. In two states the tile's own reset stage starts low from
zeros, and its counters run out from all ones; from random starts 3 of 200
began the first vector with some minima flags cleared, and none of 460 gave
a wrong LLR. The bench checks no tile reset pin: the sign-off command's
bench may not reach inside ``dut``, and its mutant and gate-level runs build
the bench on flat netlists, in which such a reference does not compile.

With a second draw (``--seed 2``) the top's bench caught 26 of 30 mutants
and 17 of 20 in control logic. Three survivors were tile faults that show
only when one tile alone holds a bit's smallest metric, which random
channels hardly give, since the four orientations find most candidates
more than once. The ``limits`` run therefore ends with 768 pairs on four
diagonal channels (904 pairs in all), whose LLRs the bench forms itself:
with R diagonal, its entries at most 64 and a noise scale of 1.0, every
rotation only swaps rows, so each orientation sees each layer alone. In
each pair the priors of one layer call for a level at the far edge from
its received value, so only one tile of that layer's orientation reaches
the smallest metric. The other layers are received one LSB beyond an outer
level, and a third sweep gives near-equal metrics within a tile. The
twelve runs then take 7.6 s of simulation in the sign-off command's bench
check, against 6.3 s for the same build without the diagonal channels. The
same draw now catches 28 of 30 and 17 of 20 (1,077 s), and the default
draw still catches 29 of 30 and 20 of 20 (822 s), as in run 032.
The survivors of the second draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now
   * - 0
     - ``mdet_tile_minima.sv:37``, tile 0 of orientation 0: bit 2 of the
       metric inverted where the minimum of bit 8 is compared
     - caught by ``limits`` (near-equal metrics: B8 -5 where -7 is
       expected)
   * - 6
     - ``mdet_tile_cost.sv:14``, tile 3 of orientation 3, lower level of
       position 2, real part: ``residual < 0`` becomes ``residual < -1``,
       so a residual of exactly -1 costs 65,532 instead of 0
     - caught by ``limits`` (a layer one LSB below -7: B16 -11 where -22
       is expected)
   * - 98
     - ``mdet_tile_minima.sv:36``, tile 2 of orientation 1: bit 1 reads the
       stale flag of bit 9
     - caught by ``limits`` (B1 31 where 40 is expected)
   * - 104
     - ``mdet_tile.sv:44``, tile 3 of orientation 3: the tile's reset stage
       stuck at 1
     - the four-state bench: on a copy with the same tile's reset tied
       high at the top (``tests/faults/tile_reset_stuck.py --orient 3
       --part 3``) all twelve runs fail on the unknown LLRs of pair 1, as
       for mutant 25 above
   * - 12
     - ``mdet_vector_scale.sv:141``, lane 1: bit 3 of the rounded value
       inverted in the lower saturation test
     - listed, proved equivalent: -32768 is a multiple of 16, so that bit
       never moves a value across it
   * - 13
     - ``mdet_tile_penalty.sv:15``, tile 3 of orientation 3: bit 2 of a
       prior stuck at 0 in ``prior < 0``
     - listed, proved equivalent: only the sign bit decides
   * - 92
     - ``mdet_issue.sv:92``: the issue starts a pair without an output
       credit
     - listed, by argument below
   * - 101
     - ``mdet_tile.sv:151``, tile 3 of orientation 0: a candidate in every
       active cycle
     - listed, by argument below

The equivalence checker, through ``tools/equiv.sh``, proves a copy of the
penalty module and of the vector scaling with the change equal to the
frozen module. A copy with the sign bit of the prior stuck, and one with
bit 15 of the rounded value inverted, are found not equal. The other two
have no tool proof. For mutant 92 the runner, whose job applies no reset,
reports a difference but finds no trace from the ports that shows it, and a
run of the checker with both resets applied first was still undecided
after 25 minutes. The argument: the word that completes a pair is accepted
only while a credit is free and no other complete pair waits, and only a
start spends a credit, so every start finds one. For mutant 101 the tile's
own readout changes, so no module proof exists. In 64-QAM the condition
it drops is always true. In 16-QAM the tile evaluates its 12 idle slot
cycles as copies of candidates 0 to 11, which tiles 0 to 2 of the same
orientation evaluate on the same operand word, and the cluster minimum is
the same with or without the copies.

Other checks
------------

- Four-state reset check (``make xcheck``): no control output of either
  level is unknown after reset. It passes at both levels (``make ci`` at
  commit b98ff2e).
- Four-state bench (``make bench-four-state``, in CI): the twelve runs that
  ``design.json`` lists, on its RTL, in the simulator's four states; a run
  passes only with the bench's pass line. All twelve pass in ``make ci`` at
  commit b98ff2e (9.6 s). ``make check-faults-bench`` runs it on a
  copy with tile 0 of orientation 3 never reset (mutant 25 of run 032): both of its
  runs (``qam16``, ``back_to_back``) fail on unknown LLRs of pair 1, and the
  design passes them.
- Equivalence: the tile's netlists after global placement, after
  placement and after the ECO round (``make equiv-tile-routed``, 13 s in
  run 032) are proved equal to the RTL with scan held off. The proof lets
  the netlist take any value where the RTL leaves an x, which the tile's
  reads of packed arrays by a computed index give in 13 places. The top's
  ECO netlist is proved equal to its RTL with the tile as a box
  (``make equiv-top``, 23 s in run 032). The reference names two places where the
  RTL leaves an x (a constant and a read by index, which synthesis warns
  of in the output buffer); there too the netlist may take any value.
- The floorplan and scan checks (``scripts/``) pass on the placed tile and
  on the top's floorplan, and each fails on the bad copies that
  ``tests/faults/`` makes.

The whole sign-off run
----------------------

One ``make signoff`` from a clean checkout of commit 9c649d7, with an empty
build folder, built both levels from their sources and ran the sign-off
command on each and every own check (run 032, run record 008). The tile
gives SIGNOFF PASS (27 checks: setup +20.6 ps at SS, hold +14.6 ps at FF, IR drop 0.40%, 8.71 mW), and the top, read with the tile's views, layout and
run, gives SIGNOFF PASS (29 checks: setup +23.8 ps at SS, hold +9.3 ps at FF, IR drop 1.68% on VDD and 1.47% on VSS, 174.1 mW). The own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run 032
     - Bad input it fails on
   * - Flat timing, top with every tile (``make flat-timing``)
     - setup +11.3 ps at SS, hold +9.2 ps at FF, shift mode +541.4 and
       +9.2 ps; core ports against the neighbours at 595 ps, setup +5.5 ps
       at SS and hold +19.1 ps at FF
     - a neighbour 400 ps early, a missing SPEF
   * - Flat timing, tile alone
     - setup +11.8 ps at SS, hold +15.0 ps at FF
     -
   * - Crosstalk bound (below)
     - reported, not judged
     - parasitics without coupling capacitance
   * - Clock report over every flop of the chip (``make clock-report-top``)
     - 512.3 to 566.4 ps, skew 54.1 ps; ``ring_clk`` 141.2 to 142.8 ps
     - a tile flop clocked through 1.4 ns of extra delay, a database
       without a tree
   * - Scan shift (``make scan-shift-top``)
     - all 88 chains flush, the longest of 1,157 flops in 1,413 cycles
     - a chain bypassed, a scan input tied
   * - Equivalence with the RTL
     - the top's ECO netlist (tile as a box) and the tile's ECO netlist
       are equivalent
     - a tile netlist with one AND2 drawn as OR2
   * - Target checks (``make check-targets``)
     - SLVT 11.2% of all cells, tile utilization 58.2%, outline 2.99:1,
       channels 10.37 um
     - an all-SLVT tile, a failed floorplan check
   * - Floorplan checks of both levels
     - pass
     - the bad copies of ``tests/faults/``

The parts and their times are in run record 008, and the earlier sign-off
runs with the fixes that followed them in run records 004 to 007. The hand-off SDCs were
read back alone on the same layout (``make check-handoff-sdc``, see the
integration notes): every port's slack under them equals its slack under
the committed constraints within 0.5 ps in both modes at SS and FF, and the
core ports' slacks against the neighbours equal the flat timing's port
check within 0.5 ps. Their bad inputs (a removed port budget, a ``source``
line, a Tcl command, a neighbour 5 ps late, a stale layout, a budget 1 ps
off, a committed table cut short, and a tile port without its budgets)
each fail.

Crosstalk bound
---------------

Nothing in the flow or in the sign-off command analyses crosstalk, so the
flat timing bounds it with the extracted coupling capacitance. Setup is
timed at SS with every coupling capacitance counted at twice its value, and
hold at FF with none. This is a bound, not a crosstalk sign-off. The
top's ECO makes a first round of repair against the same bound. In run 032:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst slack
     - Endpoints below zero
   * - Top, setup at SS, coupling doubled
     - -45.9 ps (59 feed paths into the tiles of orientations 1 and 3,
       8 minima paths into the cluster registers)
     - 67
   * - Top, core ports' setup against the neighbours, coupling doubled
     - +24.2 ps
     - 0
   * - Top, hold at FF, no coupling
     - -3.8 ps (``chan_r`` into ``u_qr.u_scaled``)
     - 6
   * - Top, core ports' hold against the neighbours at their nominal
       latency, no coupling
     - -17.8 ps (57 bits of ``llr_data``, ``vec_ready``, ``prior_ready``)
     - 59
   * - Tile alone, setup / hold
     - +9.5 ps / +0.6 ps
     - 0

Before the ECO's bound round (run 031, layout of 240224f) the top's setup
bound was -229.1 ps at 348 endpoints.

The release
-----------

The sign-off command's release bars (``signoff run --release``) ran on the
layout of run 032 at both levels, at commit 4e3ffbe, which adds the
hand-off targets and the recorded power figure to 9c649d7 and changes no
synthesis, layout or constraint file (run 033). A release runs every check,
compares the figures with ``runs/signoff.csv`` and fails on an open item.
The tile gives SIGNOFF PASS with 28 checks, the record of figures among
them, in 20 minutes. The top gives SIGNOFF PASS with 30 checks in 125
minutes, with the figures of run 032. The project's own checks were not
run again for the release, since they ran on the same layout in run 032.

``make handoff`` from a clean checkout of commit a4a45d0 with an empty
build folder rebuilt both levels and wrote all 30 hand-off files in
15 minutes (run 034). Its layout is byte for byte that of run 032, and the
read-back of the hand-off SDCs passed in it.

Release 1.1
-----------

Release 1.1 is one ECO round on release 1.0's routed top against the
crosstalk bound (``eco/xtalk``, run record 009). The tile is release 1.0's.
Its own checks ran on the ECO layout with ``make xtalk-checks`` (run 039):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (run 032)
     - Release 1.1 (run 039)
   * - Flat timing, setup at SS / hold at FF
     - +11.3 / +9.2 ps
     - +11.3 / +9.7 ps
   * - Core ports against the neighbours, setup at SS / hold at FF
     - +5.5 / +19.1 ps
     - +5.5 / +30.5 ps
   * - Tile alone, setup / hold
     - +11.8 / +15.0 ps
     - +11.8 / +15.0 ps
   * - Bound, setup at SS with coupling doubled
     - -45.9 ps, 67 ends (feed and minima paths)
     - -13.3 ps, 64 ends (``llr_data`` outputs only)
   * - Bound, hold at FF without coupling, both modes
     - -3.8 ps, 6 ends (``chan_r``)
     - +1.2 ps
   * - Bound, core outputs' hold against the neighbours at their nominal
       latency
     - -17.8 ps, 59 outputs
     - -17.7 ps, 39 outputs
   * - Clock report over every flop of the chip
     - 512.3 to 566.4 ps, skew 54.1 ps
     - the same (the clock tree is frozen)
   * - Scan shift
     - 88 chains, longest 1,157 flops
     - the same
   * - Equivalence of the top's netlist with the RTL (tile as a box)
     - equivalent
     - equivalent
   * - SLVT share of all cells
     - 11.2%
     - 11.2% (top 9.1%)

The sign-off configuration ``signoff/mdet_xtalk.toml`` holds the ECO to
release 1.0's database with the frozen check (logic, ports, pins, outline,
clock tree and placement, with the 24 resized cells that moved listed and
reasoned). Under the release bars it gives SIGNOFF PASS with 31 checks
(run 042): setup +23.8 ps at SS, hold +9.3 ps at FF, IR drop 1.68% on VDD
and 1.47% on VSS, 174.1 mW, and the figures of ``runs/signoff.csv``, which
a run limited to the recorded figures wrote (run 044). A clean clone
rebuilt release 1.0 and the ECO byte for byte and built release 1.1's
hand-off (run 043).

Known weaknesses
----------------

- The crosstalk bound is not met at the top of release 1.1 (run 039) in
  one class, the core outputs. 39 ``llr_data`` outputs miss hold at FF
  without coupling against a neighbour at its nominal latency by up to
  17.7 ps, and 64 miss setup at SS with the coupling doubled against the
  SDC's budget by up to 13.3 ps. The second came with the flat session's
  choice of reference register, which moved the outputs' required time by
  22.5 ps, and with the ECO's hold delays on 19 outputs. The two conflict:
  the delay that mends the hold takes more setup than the outputs have.
  Both are in ``signoff/pending`` with the attempts of run record 009. The
  bound is pessimistic (every neighbour switching against the victim at
  once, and our tree at its fastest against the neighbours' nominal one),
  but nothing sharper has been run.
- The flat timing counts port budgets from the register that
  ``at_mean_arrival`` picks over the whole chip, which lies in a tile and
  can change with a small edit. The common clock path that it shares with
  the launching registers then changes too, by 23 ps on the outputs between
  release 1.0 and 1.1. Port figures of the flat timing carry that
  uncertainty.
- The margin of the port check against the neighbours is small (5.5 ps of
  setup at SS, run 032) and moves with the clock tree. A neighbour balanced
  above 595 ps must be checked again. The insertion cap has 28.6 ps to
  spare.
- The core reset's copies were released apart in simulation, but a copy
  that asserts a cycle later than the others was only tried outside the
  committed bench. There the top bench's exact in-reset window failed
  (``ready or llr_valid high ... while the core is in reset``), which the
  specification's discard rule allows but the bench does not. A copy held
  three or more cycles late, beyond what a synchronizer can do, opens an
  input port while the output port is still in reset.
- The sign-off command's RTL check rests 427 of its 27,964 compare points
  (in ``u_issue.u_scale``) on random simulation, not on a proof; the
  project's own proof of the ECO netlist covers them.
- The tie rule of the choice cannot show at the top's LLRs, since every
  layer is enumerated at the root in some orientation. The tile's ``ties``
  cases check it, built as tile inputs; some of them (no off-diagonal
  elements, a large R_23) are legal words that the QR update would hardly
  produce.
- The top's bench at three tiles per orientation runs in the simulator in
  four states only. The sign-off command's two-state bench, coverage and
  mutant checks run at four.
- The SRAMs have typical-only views, so every timing, power and IR-drop
  figure that rests on them is an estimate, timing derated by 10%.
- The DRC of the sign-off command samples 432 of the top's 2,160 windows of
  10 um in a draw, as it does for every die of that size. On release 1.1
  four more draws found nothing either, and the five together judged 1,048
  distinct windows, 45.5% of the die (run record 009); the rest of the die
  has not been checked.
