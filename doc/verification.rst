Verification
============

The reference model in ``model/`` defines every output bit, and the
testbenches compare the RTL with it. This document says what has been run,
with which result, and what has not been run yet. Figures name the commit or
run that gave them.

Reference model
---------------

``python3 model/test_model.py`` checks the model against the specification
and against floating point. It ends in ``MODEL PASS`` (commit df342c8, and
again with the LLR rule of DR-13):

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
       whole range, values near the 16-bit limits
     - 136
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
mid-vector.

All twelve runs pass in Verilator under the sign-off command's bench check
(7.3 s of simulation in all) and in the simulator in four states. Faults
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
above; tile 181 and 65, commit 9f7aa31). The mutant check passes at both
levels, last run on the top at commit f808504 (mutant 24 survives) and on
the tile at commit df0e297 (mutant 11 survives):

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

With a second draw (``--seed 2``) the top catches 26 of 30 and 17 of
20 once the ``stalls`` run fills the output buffer.

Other checks
------------

- Four-state reset check (``make xcheck``): no control output of either
  level is unknown after reset. It passes at both levels.
- Four-state bench (``make bench-four-state``, in CI): the twelve runs that
  ``design.json`` lists, on its RTL, in the simulator's four states; a run
  passes only with the bench's pass line. All twelve pass on the RTL and
  bench of commit f808504 (8.5 s). ``make check-faults-bench`` runs it on a
  copy with tile 0 of orientation 3 never reset (mutant 24): both of its
  runs (``qam16``, ``back_to_back``) fail on unknown LLRs of pair 1, and the
  design passes them.
- Equivalence: the tile's netlists after global placement and after
  placement are proved equal to the RTL with scan held off. The proof lets
  the netlist take any value where the RTL leaves an x, which the tile's
  reads of packed arrays by a computed index give in 13 places. The top's
  ECO netlist is proved equal to its RTL with the tile as a box
  (``make equiv-top``, 19 s). The reference names two places where the
  RTL leaves an x (a constant and a read by index, which synthesis warns
  of in the output buffer); there too the netlist may take any value.
- The floorplan and scan checks (``scripts/``) pass on the placed tile and
  on the top's floorplan, and each fails on the bad copies that
  ``tests/faults/`` makes.

The tile's whole sign-off runs
------------------------------

The first whole run of the sign-off command on the routed tile (run record
004) passed gate-level simulation from random and all-ones starts, both
equivalence checks, structure, crossings, LVS, routing, power and every
timing check. It failed IR drop (1.09% against 1%) and one DRC rule (13
V1.S.3 markers), both from the first power grid. With M2 rails added, the
second whole run (run 011) passed every check, IR drop at 0.33%; it failed
only on the open-item rows for those checks, which had nothing left under
them and were removed. The confirming run on the same layout (run 012)
gave SIGNOFF PASS. The scan shift simulation flushes all five of the
tile's chains and all 88 of the top's.

The top's checks on the routed layout
-------------------------------------

Flat timing (``make flat-timing``) reads both levels' ECO netlists with
each tile's SPEF, one corner and mode a session, and times the core ports a
second time against the neighbours' registers at 595 ps. On the layout of
commit 240224f (run 028) every session passes: setup +11.3 ps at SS and hold
+9.6 ps at FF in function mode, shift mode with hundreds of ps to spare,
port setup +5.5 ps at SS and port hold +19.1 ps at FF against the
neighbours. A neighbour 400 ps early and a missing SPEF are its bad inputs.
The clock report gives 512.3 to 566.4 ps of insertion at every flop of the
chip and 54.1 ps of skew. The scan shift simulation flushes all 88 chains
of that ECO netlist. ``make equiv-top`` proves the same netlist equal to the
RTL (tile as a box, scan off); a tile netlist with one AND2 drawn as OR2 is
its bad input.

The top's first whole sign-off run (run 015, layout of commit f808504)
failed the crossing check, the IR drop and the record of figures; the
fixes and the routing closure that followed are in run record 007.
The whole run on the layout of commit 240224f (run 029) gives SIGNOFF
PASS: equivalence, the RTL check, gate-level simulation from random and
all-ones starts, structure, crossings, LVS, DRC, routing, every timing and
electrical check, power, IR drop and the level check against the tile's
run, 29 checks in all. Its figures are recorded in ``runs/signoff.csv``.

Known weaknesses
----------------

- The three copies of the core reset now have synchronizers of their own,
  so after a metastable first stage they may change a cycle apart. The
  port gates tolerate either order by design, but no simulation forces
  that case.
- The margin of the port check against the neighbours is small (5.5 ps of
  setup at SS, run 028), and moves with the clock tree; a neighbour
  balanced above 595 ps must be checked again. The insertion cap has
  28.6 ps to spare.
- Nothing in the flow or in the sign-off command analyses crosstalk, and
  the layout tool's buffering against switching neighbours is off at the
  top (run record 007), so long nets over the tiles carry no noise margin
  beyond the 27 ps of setup uncertainty and the 9.3 ps of hold slack.
- The sign-off command's RTL check rests 427 of its 27,964 compare points
  (in ``u_issue.u_scale``) on random simulation, not on a proof; the
  project's own proof of the ECO netlist covers them.
- The SRAMs count at about 6.2 mW each in the top's IR drop: the command
  adds the specification's 3 mW to their own Liberty power.
- The tie rule of the choice (``cost(lo) <= cost(lo+2)``) cannot show at the
  top's LLRs, since every layer is enumerated at the root in some
  orientation. Only the tile's cases can check it, and they hold few exact
  ties.
- The configuration with three tiles per orientation is checked only by the
  RTL engineers' harnesses and a scratch copy of the package, not by the
  committed benches.
- The SRAMs have typical-only views, so every timing figure that rests on
  them is an estimate, derated by 10%.
