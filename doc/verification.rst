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
- The reciprocal square root over every input: relative error at most
  3.42e-4 in magnitude.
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
``model/gen_cases.py`` writes and checks every LLR word in pair order. The
sign-off command's bench check takes at most twelve runs, which
``design.json`` lists. Eight more runs of the same bench stand under
``[[extra_bench]]`` in ``signoff/mdet.toml``, where they count for coverage
and mutants: the five marked extra below and the three of ``make
bench-mends`` after them. ``make bench-four-state`` runs all twenty.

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
   * - ``llr_toggle`` (extra)
     - ``llr_ready`` high and low in alternate cycles, with vectors ahead,
       priors ahead, interleaved and offered together
     - 52
     - DR-20
   * - ``llr_stalls`` (extra)
     - the same traffic with ``llr_ready`` low in spells of 1 to 40 cycles
     - 52
     - DR-20
   * - ``inputs`` (extra)
     - ``llr_ready`` held high; every input ``valid`` low for one cycle
       between words, then each word offered 0 to 3 cycles after the last
       one moved; must see on every stream a word taken in the last cycle
       before its ``ready`` fell and one offered in the first cycle it was
       low
     - 66
     -
   * - ``store_depth`` (extra)
     - 258 vectors with no prior, then 258 priors with no vector: at least
       256 must be taken, the next must stay held for 60 cycles, and it may
       move only after the other stream has moved
     - 520
     - DR-1
   * - ``reset_edges`` (extra)
     - two core resets and a ring reset, each asserted right after an edge
       at which a channel, a vector and a prior move and an LLR word is
       held; a transfer in the first cycle each ``ready`` is high after the
       core resets, vectors and priors taken while the ring node is in
       reset and a word in the first core cycle after it leaves reset
     - 74
     - DR-6, DR-7

In every run the bench also checks that ready and valid outputs come from
registers, that no transfer completes while the core is in reset (DR-7),
that ``llr_valid`` does not fall and ``llr_data`` does not change while a
word is held, that no more pairs are accepted than the output buffer holds,
and that each ring word, write acknowledges included, leaves one ring cycle
after it enters. ``chan_ready``, ``vec_ready`` and ``prior_ready`` must
each be seen high within 32 ``ring_clk`` cycles after the core leaves
reset, counted from the ring node's first edge out of reset if the node is
still in reset then. A bad copy whose ``prior_ready`` stays low after a
core reset fails this check (run 070). No run relies on a ``ready`` staying
high: every word is offered and held until it moves.

Three more runs of the top's bench, which ``make bench-mends`` runs, hold
the cases at the end of the metric range, the channel rate and a short ring
reset:

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and check
   * - ``llr_limits``
     - Seven vectors with bits whose smallest metric at 0 is 0 and at 1
       saturated (37 bits) or the mirror case (16 bits): one 16-QAM channel
       with a clip of 41, and an all-zero ``chan_r`` with ``vec_y`` all
       32767 or all -32768 and priors all +15, in 16-QAM and 64-QAM at
       clips of 127 and 41. Every LLR must match the model.
   * - ``channel_rate``
     - Eight channels with ``chan_valid`` held high, each word replaced in
       the cycle after it moved, then eight more while 64 pairs stream
       through. Each acceptance must come exactly 128 cycles after the one
       before, and every pair's LLRs must match the model.
   * - ``ring_reset_short``
     - Sixteen ring resets of two ``ring_clk`` cycles, the pin falling 30
       to 1,500 ps before the edge that takes a ``NOISE_SCALE`` write, with
       the apply toggle at 1 in every other case, channels back to back and
       pairs completing in each window. Every LLR word must match the model
       under a configuration that was allowed when its channel was accepted
       and its pair completed: never the reset values before the node's
       first edge out of reset.

All three fail on release 2.1 (run 069) and pass on release 2.2 (run 070).
``make check-faults-mends`` puts each defect back into a copy of the RTL by
a patch in ``tests/faults`` and requires its run to fail with its own line
(run 070).

A strike in ``reset_edges`` is planned from earlier transfers only, never
from ``ready`` in the same cycle. The bench meters its streams so that
vectors stay a few ahead of the priors, and the decoder takes one LLR word
every 41 cycles. The output buffer then stays full, so each prior moves a
fixed time after a credit returns, 41 cycles after the last one, and an LLR
word is held on the port. While the QR update is free ``chan_ready`` is
high only in every other cycle, and the odd spacing brings every other
prior into one of those cycles. Once three priors have moved at equal
spacing, the bench offers a channel and a vector for the edge of the next
prior if ``chan_ready`` was high two and four edges before it. A strike
that misses is tried again, and the run fails when the strike's traffic
(ten channels, 40 pairs) runs out. Each of the three strikes hits at its
first try on the revision 2.0 RTL. Priors metered 40 cycles apart never
hit there: the prior that completes a pair finds its
``ready`` high only in the cycles of one parity, set by the issue slot, and
in this run those were the cycles in which ``chan_ready`` is low.

In ``store_depth`` the design takes 257 words ahead, one more
than the specification promises, and holds the 258th until the other
stream moves. It holds every pair to the
latency bound of 64 cycles as the interface states it. The count runs from
the transfer that completes the pair to the first edge at which its word is
seen valid, leaves out the cycles in which an earlier word was held on the
port, and starts 150 cycles after the channel's acceptance for a pair sent
closer behind its channel. The worst latency is 58 cycles in every run. Counted with the held
cycles it reaches 451 and 629 cycles in the two ``stalls`` runs and 112 in
``together`` on the revision 2.0 RTL. The tile's bench (``tb/mdet_tile_tb.sv``) checks every slice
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
  accepts three. The workload run must print both ``FIGURE`` lines, as it
  does at four tiles. It gives 22 cycles per vector, and both runs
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
  (31 runs, 31 s on release 2.2's RTL, ``make ci`` at commit c017733,
  run 075). The copies release at the third edge after the pin, and the
  forced ones an edge earlier or later. An east copy held 100 cycles opens
  an input port while the output port is still in reset, since the inputs
  open only once the core has taken the ring node's values, about 90
  cycles after its release, and that is its bad input. It forces the
  copies' nets in ``rtl/``, so it tests the port gates against copies that
  the design's one synchronizer keeps together.
- ``make bench-reset-order`` holds one first stage of the core reset
  synchronizer, or two, at its old value for one more edge, at the edge
  where the first stages take the pin's assertion or its release, in the
  ``reset_edges``, ``core_reset`` and ``back_to_back`` cases (39 runs,
  about 40 s). In every cycle in which any copy is low, no ready or
  ``llr_valid`` may be high, the copies must change together, and every
  word moved must be delivered once or fall under the discard rule. It runs
  on the RTL in ``rtl/``, where the one first stage delays every copy
  alike, and passes 39 of 39 (run 070). Its bad input is a synchronizer
  for each copy (``tests/faults/reset_sync_per_copy.sv``, release 2.0's
  form) with the bench counting the core's reset from the second edge:
  ``make check-faults-reset-order`` requires five of its assertion runs to
  fail on a port high while a copy is in reset and two on the copies
  changing apart, its run in step to pass, and the design to pass all
  eight (run 070). ``make bench-reset-order-gates`` runs it on a netlist
  with the kit's cell models: the top's synthesized netlist in ``make
  ci``, and its routed netlist in ``make signoff``
  (``bench-reset-order-gates-routed``), which passes 39 of 39 (run 073).

All but the gate-level run on the routed netlist join ``make ci``.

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
above; tile 181 and 65 with its three runs, run 032), and the top's still
does on the revision 2.0 RTL with its seventeen runs (the coverage check of
the whole sign-off run of run record 012, and a run limited to bench and
coverage on commit f566151's RTL).

The mutant check was run on the revision 2.0 RTL and benches (commit
f566151, ``signoff run CONFIG -j 2 --only mutants``), both draws at both
levels. At the top the five extra runs of ``signoff/mdet.toml`` count
beside the twelve of ``design.json``. It passes in all four:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules
     - Control logic
     - Survivors
     - Time
   * - ``mdet``, default
     - 29 of 30
     - 20 of 20
     - 25
     - 1,306 s
   * - ``mdet``, ``--seed 2``
     - 28 of 30
     - 16 of 20
     - 12, 13 (all); 91, 92, 101, 104 (control)
     - 1,802 s
   * - ``mdet_tile``, default
     - 29 of 30
     - 20 of 20
     - 11
     - 140 s
   * - ``mdet_tile``, ``--seed 2``
     - 29 of 30
     - 20 of 20
     - 29
     - 155 s

The bars are 26 of 30 and 14 of 20. By ``design.json``'s bench alone, which
is what counts at a release, the top's second draw reaches 28 of 30 and only
14 of 20 in control logic, exactly the bar; the default draw reaches 29 of
30 and 20 of 20. Besides the survivors, the check proved mutants 94 (top,
default draw), 109 (top, second draw), and 97 and 110 (tile, default draw)
equal to the design, and set aside by its rule, without proof, mutants 13
and 102 (top, default draw; ``mdet_tile_penalty.sv:15`` and
``mdet_tile.sv:152``) and 92 and 105 (tile, default draw;
``mdet_tile.sv:152`` and ``mdet_tile.sv:92``).

A mutant is caught when a run fails or hangs. Those that change only a
RAM's idle pins, reads nobody uses or scan mode are set aside by the check's
own rule and redrawn. The survivors and what covers each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Covered by
   * - ``mdet`` 25 (default)
     - ``mdet.sv:420``, the top's reset stage of tile 0 of orientation 3
       stuck at 1
     - the four-state bench, all 17 runs fail (below)
   * - ``mdet`` 104 (seed 2)
     - ``mdet_tile.sv:44``, the tile's own reset stage of tile 3 of
       orientation 3 stuck at 1
     - the four-state bench, all 17 runs fail (below)
   * - ``mdet`` 91 (seed 2)
     - ``mdet_tile_minima.sv:143``, tile 1 of orientation 0: ``min_valid``
       not reset
     - changes no output of the cluster minimum, proved on a reduced model
       (``make check-formal``, below); the four-state bench passes with it
   * - ``mdet`` 92 (seed 2)
     - ``mdet_issue.sv:92``: a pair starts without an output credit
     - no pair starts without a credit, proved on the issue unit and the
       input stage (``make check-formal``, below)
   * - ``mdet`` 101 (seed 2)
     - ``mdet_tile.sv:151``, tile 3 of orientation 0: a candidate in every
       active cycle
     - changes no output, by argument (below); caught at the tile level
   * - ``mdet`` 12 (seed 2)
     - ``mdet_vector_scale.sv:141``: bit 3 of the rounded value inverted in
       the lower saturation test
     - proved equal by the equivalence checker in release 1.1: -32768 is a
       multiple of 16, so that bit never moves a value across it
   * - ``mdet`` 13 (seed 2)
     - ``mdet_tile_penalty.sv:15``, tile 3 of orientation 3: bit 2 of a
       prior stuck at 0 in ``prior < 0``
     - proved equal by the equivalence checker in release 1.1: only the
       sign bit decides
   * - ``mdet_tile`` 11 (default)
     - ``mdet_tile_penalty.sv:16``: the 0 of ``prior > 0`` is read as a
       one-bit signed constant, so the mutant is ``prior > -1``
     - proved equal by the equivalence checker in release 1.1: it differs
       only at a prior of 0, where the cost is 0 either way
   * - ``mdet_tile`` 29 (seed 2)
     - ``mdet_tile_minima.sv:136``: ``!rst_n`` inverted in the enable of
       the tile's output register
     - caught since release 2.1 by the tile bench's check that
       ``min_data`` is zero outside a readout (below)

Tile resets
~~~~~~~~~~~

The check simulates in two states from all ones, where a flop that no reset
reaches still starts known, so a tile whose reset never acts survives it.
In four states the bench sees it. A copy of the top with the mutant placed
in the one tile it names, passed to ``make bench-four-state`` through
``BENCH4_SWAP``, fails all 17 runs on the unknown LLRs of pair 1, for
mutant 25 (the top's stage ``tile_rst_n`` of tile 0 of orientation 3 tied
high) and for mutant 104 (the tile's own stage ``reset_n`` of tile 3 of
orientation 3 held at 1). The design passes all 17. ``make
check-faults-bench`` keeps the first of these as its planted fault.

A core reset in operation cannot show a stuck tile reset at the ports. The
tile's last start comes at most one edge after the synchronized reset
asserts, and the first start after the release at least 17 edges later,
since the issue raises the feed start 15 cycles after it starts a pair. The
old vector's last candidate thus enters before the new vector's first and
restarts the minima as the reset would, and its readout, valid in one tile
of four, is dropped by the cluster's AND of valids. Side-by-side runs of
the design and the mutated copy in release 1.1 (four runs of 400,000
cycles with about 1,400 core resets of 1 to 60 cycles) gave no output
difference.

Mutant 91 takes only the reset of the tile's ``min_valid`` flop
(``mdet_tile_minima.sv:143``). ``tests/formal/cluster_valid.sv`` proves the
argument below at the cluster: four tiles' minima units on one reset, tile
1 twice (the design's and the mutated copy), feeding two copies of the
cluster minimum, with every update input and the reset free and a start of
zeros; both clusters give the same valid and data in every cycle (PDR, 138 s;
helper assertions bound where the two tile-1 copies may differ). With tile
1 on a reset of its own the property fails at step 3, so the proof can
fail. It does not cover a start other than zeros. The four-state bench passes all 17 runs with
it, since the readout flag ``reading`` is reset and ``min_valid`` follows it
one edge later, long before the core reset releases. It changes no output.
It differs from the design only at the tile's first reset edge after a
readout was under way, where the design clears ``min_valid`` and the
mutant keeps it high for one more cycle. The three other tiles of the
orientation take their reset on the same edge, from their own stages on the
same synchronized reset, so their ``min_valid`` is low in that cycle and
the cluster's AND of valids is low as in the design. The mutant also loads
zero into the tile's ``min_data`` in that cycle. Every cycle in which
``min_valid`` is high follows an edge at which ``reading`` was high and the
output register was loaded with the slice, so the cluster, which takes
``min_data`` only when all four valids are high, reads the same slices.

Issue without a credit
~~~~~~~~~~~~~~~~~~~~~~

Mutant 92 (``mdet_issue.sv:92``) drops ``credit_free`` from the
start condition. It can change nothing if a pair at the queue heads in an
idle slot always finds a credit. The input stage accepts the transfer that
completes a pair only after it has set the stream's ``ready`` under
``admit``, which asks for ``admit_open`` (a free credit and a slot that is
idle or in its last two cycles), no complete pair held (``pair_waiting``)
and no completing ``ready`` in the cycle before (``completing_q``). So at
most one complete pair is held or on its way, and it was admitted while a
credit was free. Only a start spends a credit, and no other pair can start
before it, so its credit is still there when it reaches the heads. A pair
that waits on a pending channel spends nothing meanwhile. When
``admit_open`` rises in the last two cycles of a slot, the slot's own pair
has already spent its credit.

Release 2.0 had no proof of this: a scratch model of the top for the
property checker's PDR engine was undecided after 1,500 s, and a smaller
one after 600 s. ``tests/formal/issue_credit.sv`` now states it on the
issue unit, the input stage with both word queues and their port and feed
registers, and the vector scaling, with the streams, the configuration,
the pending bit, the store and ROT data and the rotator's outputs free.
The pending mask is one free bit copied to all 64 indices, which gives the
same behaviours since the mask may change in any cycle. Each of the core
reset's two copies that the model holds shows the pin's value of this edge
or the last, chosen freely, and the pin is low for the first two edges from
any start state. One assumption is taken and not proved: no credit returns
while the counter reads 7, so it cannot wrap. The property, from the third
cycle on, is that a start (``pair_valid``, the index not pending, step 0)
always finds ``credit_free``, so the mutant starts exactly when the design
does. With 17 helper assertions (at most one complete pair held, a
completing transfer admitted the cycle before, each queue's word count),
k-induction of depth 4 proves it in under a second. The same property
fails at step 68 on a copy of the input stage without ``admit_open`` in its
admission (``make check-formal``).

Extra candidates in 16-QAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 101 (``mdet_tile.sv:151``) drops the mode condition from
``candidate_valid``, so the tile takes a candidate in every active cycle.
In 64-QAM that condition is always true. In 16-QAM the tile of part ``p``
then evaluates the numbers ``4p`` to ``4p + 15``, but its level indices
come from the number's low four bits alone, so the twelve extra cycles are
exactly the other three tiles' candidates 0 to 15, each once, with the
levels of 16-QAM. Every stage carries the mode with its candidate and
loads its operands as in 64-QAM, so each copy has the metric that the
other tile gives it. The tile's own minima change, but the cluster's
minimum over the four tiles is taken over the same candidates with or
without the copies, and no LLR can change. A 16-QAM pair received far
outside the constellation cannot show it either: a scratch ``qam16`` case
with 60 more pairs on levels of plus or minus 5 and 7 passed on a copy of
the top with the mutant in tile 3 of orientation 0, as on the design. The
tile's own bench does see it, since it compares every readout slice: on a
copy of the tile with the same change its ``qam16`` run fails on the first
record's readout, and the design passes.

No proof has finished. ``tests/formal/candidate_union.sv`` models four
minima units and two clusters with tile 3 fed in every cycle, the
candidate pipeline abstracted as a table of 16 metrics and bits per vector
with no latency (an assumption of its own). ``make check-formal-union``
fails until the proof ends. The attempts, all undecided: PDR without
helper assertions (900 s, frame 19), PDR with them (1,500 s), k-induction
of depth 2 (1,500 s, base case passed, step undecided) and depth 1
(1,200 s), and bounded model checking of the design (clean through step
19 in 900 s). With extra candidates that carry metrics of their own, the
model fails at step 20 in 75 s. The mutant stays a survivor.

Proved equal
~~~~~~~~~~~~

The modules of mutants 12, 13 and 11 are unchanged since release 1.1,
where the equivalence checker, through ``tools/equiv.sh``, proved a copy of
each with the change equal to the frozen module, and found a copy with the
sign bit of the prior stuck, and one with bit 15 of the rounded value
inverted, not equal. They were not proved again.

Tile output in reset
~~~~~~~~~~~~~~~~~~~~

Tile mutant 29 opens the output register's clock gate in every cycle out
of reset and closes it in reset, where the design opens it. Out of reset
the register then loads zero between readouts, as the design's does at the
end of each readout. In reset it keeps its last value, so ``min_data`` need
not be zero while ``min_valid`` is low. The top takes ``min_data`` only when
all four tiles' ``min_valid`` are high, so no LLR changes. Since release
2.1 the specification's tile section says that ``min_data`` is zero
outside a readout from the second edge after a reset of two cycles or
more, and the tile bench checks it in every cycle. A copy of the tile with
the mutant fails all three runs (``basic`` at cycle 2,084 with ``min_data``
nonzero outside a readout, ``qam16`` at 1,764, ``ties`` at 1,572), the
design passes them in two states from zeros, from all ones and from two
random starts and in four states, and the tile's second draw catches 30 of
30 and 20 of 20.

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
  design passes them. The five extra runs joined it later: all seventeen
  pass on the revision 2.0 RTL (7.5 s), and each run prints the ``FIGURE``
  lines it makes beside its result (the workload's 16 cycles per vector
  and 58 cycles of latency).
- Port faults (``make check-faults-ports``, in CI): copies of the core's
  port logic that ``tests/faults/port_faults.py`` writes, each of which
  must fail its extra run with its own message while the design passes the
  same runs:

  .. list-table::
     :header-rows: 1

     * - Bad copy
       - Run
       - Message
     * - ``llr_ready`` registered before the output port (DR-20)
       - ``llr_toggle``
       - LLR word changed or withdrawn before it was taken
     * - ``llr_valid`` low in the ninth cycle a word is held
       - ``llr_stalls``
       - LLR word changed or withdrawn before it was taken
     * - the queues' room check two words short
       - ``store_depth``
       - 255 vectors ahead, and none taken for 60 cycles
     * - a vector taken in the last cycle before ``vec_ready`` falls is
         dropped
       - ``inputs``
       - 5 pairs completed and not yet sent, above the output buffer
     * - the core's ready outputs low while the ring node is in reset
       - ``reset_edges``
       - no vector or no prior taken while the ring node was in reset
     * - ``prior_ready`` held low from a core reset on
       - ``core_reset``
       - ready outputs still low 32 ring cycles after the core reset:
         ``prior_ready``

  Scratch cases showed the other new checks failing: a case with one
  channel fails the ``inputs`` rule on its ready edges, and a bench whose
  strike can never hit fails when the strike's traffic runs out.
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
- Spare cells (``make check-spares-tile check-spares-top``,
  ``scripts/check_spares.py``): every group holds the same content, every
  spare cell is fixed, every input hangs on its group's tie and every output
  is open, and every point of the rows, taken every 0.5 um along both edges
  of each row, lies within 40 um of a group's middle. After global placement
  the farthest point is 31.3 um from a group in the tile and 34.4 um at the
  top. The check also writes each level's spare map. Fed the map without its
  first group (``make check-faults-spares-tile check-faults-spares-top``), it
  fails with 65.4 um in the tile and 69.0 um at the top. The target check
  counts the spares apart from the design's cells, holds the tile's spares
  below 0.5% of its cell area (0.15%) and its utilization with them to 58%
  when rounded (58.3%), and fails on a tile whose flops are named as spares
  and on one with every twentieth row left out.
- The scan check leaves the spare flops out of the count of flops on a
  chain and reports them apart: each must be on no chain, with CLK, SE and
  SI on a tie cell (8 in the tile, 72 at the top). The scan shift bench
  needs no change, since the stitch reports that it reads list no spare.
- Equivalence with spares: ``scripts/strip_spares.py`` copies the layout
  netlist without the unused spare cells, and the proof reads the copy. A
  spare that a metal change wires into the logic stays in the copy, with the
  spares that share its tie net, and is proved with the rest. The tile's
  netlist after global placement with its 60 spares left out is proved equal
  to the RTL in 8 s, and so is its routed netlist. The sign-off command's
  own equivalence, RTL and structure checks pass on the routed tile with
  its spares in place (5,781 of 5,781 registers, no constant output
  listed), so its configurations need no entry for them. Its early checks
  of both levels pass on the DEFs after global placement, spare flops with
  tied clocks included.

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

Revision 2.0
------------

Revision 2.0 is a new base layout of both levels from the revised RTL
(port registers at the core pins, the LLR skid, spare cells, the crosstalk
bound in the main flow; run records 010 and 011). The own checks ran on
its layout in run 055 and again inside the whole sign-off run 056:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (run 039)
     - Revision 2.0 (run 055)
   * - Flat timing, setup at SS / hold at FF
     - +11.3 / +9.7 ps
     - +4.9 / +10.2 ps (setup is an open item)
   * - Core ports against the neighbours, setup at SS / hold at FF
     - +5.5 / +30.5 ps
     - +54.4 / +39.7 ps (at least 50 ps of setup asked)
   * - Tile alone, setup / hold
     - +11.8 / +15.0 ps
     - +4.5 / +16.0 ps
   * - Bound, setup at SS with coupling doubled
     - -13.3 ps, 64 ends (``llr_data``)
     - +1.3 ps
   * - Bound, hold at FF without coupling, both modes
     - +1.2 ps
     - +10.2 ps
   * - Bound, core outputs' hold against the neighbours
     - -17.7 ps, 39 outputs
     - +17.8 ps
   * - Bound, tile alone, setup / hold
     - +9.5 / +0.6 ps
     - +0.0 / +3.4 ps
   * - Clock report over every flop of the chip
     - 512.3 to 566.4 ps, skew 54.1 ps
     - 519.7 to 571.9 ps, skew 52.2 ps
   * - Scan shift
     - 88 chains, longest 1,157 flops
     - the same; the 264 spare flops are on no chain and their clock, SE
       and SI pins are tied (scan check)
   * - Equivalence with the RTL, top (tile as a box) and tile
     - equivalent
     - equivalent, on copies of the netlists without the unused spares
       (``scripts/strip_spares.py``)
   * - SLVT share of all cells, tile utilization
     - 11.2%, 58.2%
     - 13.2%, 58.4% with the spares
   * - Spare cells: a group within 40 um of every point of the rows
     - none
     - tile 25.8 um (6 groups), top 34.4 um (36 groups)
   * - Hand-off SDC read-back, largest difference to the committed
       constraints
     - 0.001 ps
     - 0.001 ps over 960 ports in each mode and corner; every bad copy of
       ``make check-faults-handoff-sdc`` fails

The whole sign-off from a clean checkout of commit d7d5dde with an empty
build folder (run 056, run record 012) gave SIGNOFF PASS at both levels with
every own check passing: the tile with 27 checks (setup +21.7 ps at SS,
hold +15.3 ps at FF, IR drop 0.35% / 0.40%, 8.97 mW), the top with 29
checks (setup +31.8 ps, hold +10.1 ps, IR drop 1.73% / 1.51%, 179.2 mW).
Its layout is byte for byte the working build's, on which the release bars
gave SIGNOFF PASS at both levels (run 057: tile 28 checks, top 30).

Flat timing now fails a crosstalk bound session that misses, and the port
check asks for 50 ps of setup at SS with the nominal parasitics. Its bad
inputs: a neighbour 45 ps late (port setup 11.9 ps) and a tile timed with
its coupling counted four times (-156.5 ps). The spare check fails on a map
without one group (tile 51.7 um, top 69.0 um), and the target checks on a
tile whose flops are renamed as spares and on one with rows cut out.

Release 2.1
-----------

Release 2.1 is release 2.0's routed top after a metal-only change that
gives the core reset one synchronizer (DR-23, run records 013 to 015). The
tile is release 2.0's. The checks that release 2.0 ran were run again on
the ECO layout, and the new ones:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0 (run 055)
     - Release 2.1 (run 062; again in run 066)
   * - ``make bench-reset-order``
     - 3 of 39 runs pass (run 059)
     - 39 of 39, and on the synthesized and routed netlists
   * - Flat timing, setup at SS / hold at FF
     - +4.9 / +10.2 ps
     - +4.9 / +10.2 ps
   * - Core ports against the neighbours, setup at SS / hold at FF
     - +54.4 / +39.7 ps
     - +54.4 / +39.7 ps, every port within 0.4 ps of release 2.0's
   * - Bound: top setup / hold / outputs' hold; tile setup / hold
     - +1.3 / +10.2 / +17.8 ps; +0.0 / +3.4 ps
     - the same
   * - Reset nets into the second stage and the three copies, both modes
     - (a synchronizer each)
     - setup at SS at least 164.2 ps, hold at FF at least 44.9 ps
   * - Clock report over every flop of the chip
     - 519.7 to 571.9 ps, skew 52.2 ps
     - the same
   * - Scan shift
     - 88 chains, longest 1,157 flops
     - the same
   * - Equivalence: ECO netlist, spliced and whole resynthesis against
       release 2.1's RTL
     - (release 2.0's netlist against its RTL)
     - all three equivalent
   * - Four-state reset check, top bench in four states (patched bench)
     - pass, 17 of 17
     - pass, 17 of 17
   * - Targets, spare cells
     - SLVT 13.2%, spares 36 groups within 34.4 um
     - the same; one spare used (``spare_08_02_tiehi``), 539 free
   * - Hand-off SDC read-back
     - within 0.001 ps
     - within 0.001 ps

The whole sign-off from a clean checkout of commit 5df1488 with an empty
build folder (run 066, run record 015, 134 min) rebuilt release 2.0 to its
checksums and gave SIGNOFF PASS at both levels with every own check above
passing: the tile with 27 checks (+21.7 / +15.3 ps, as release 2.0), the
top with 30 checks including the frozen check of the metal-only change
(base layers, placement, pins, pin order, outline, ports and clock tree
unchanged), setup +31.8 ps, hold +10.1 ps, IR drop 1.73% / 1.51% and
179.0 mW.

The top's bench for release 2.1 is a patched copy (``eco/reset/bench.patch``)
that counts the core's reset from the third edge after the pin. Unpatched,
it fails four of its 17 runs on release 2.1 (``core_reset``,
``ring_reset``, ``back_to_back`` and ``reset_edges``, each on a ready or
``llr_valid`` high at the second edge after the pin, which release 2.1
still allows), in four states.
The sign-off command's bench (16 items), gatesim (24), rtl, crossings and
frozen checks pass on release 2.1. Its equivalence check could not decide
130 vectoring registers between the ECO netlist and the whole resynthesis
of release 2.1's RTL, and passes against release 2.0's netlist with the
resynthesized reset unit spliced in (run record 014).

Mutants of release 2.1's RTL and benches: the top's default draw (``make
ci``) passes with one survivor, 24 (``mdet.sv:421``, the top's reset stage
of tile 0 of orientation 3 stuck at 1, release 2.0's 25), which fails all 17
runs of the four-state bench on unknown LLRs. The top's second draw (run
065, 1,488 s) catches 28 of 30 and 16 of 20 by ``design.json``'s bench and
the extra runs, leaving 12 and 13 (proved equal in release 1.1), and 91,
92, 101 and 104 in control logic: 91 and 92 are settled by ``make
check-formal`` on reduced models, 104 (a tile's own reset stage stuck) by
the four-state bench as in release 2.0 (not run again on release 2.1), and
101 stays a survivor. The tile's second draw catches 30 of 30 and 20 of 20.

Release 2.2
-----------

Release 2.2 is a new layout run of the top from ``rtl/``, which holds
release 2.1's core reset synchronizer and three mends: the LLR forming's
sums are 20 bits, channels offered back to back move every 128 cycles, and
the core's synchronizer of the ring reset takes the ring node's
synchronized reset (``u_ring_reset.rst_n_out``) in place of the pin
(specification, section "Changes after the freeze"). The tile is release
2.0's, and its layout rebuilds identically. Release 2.1's metal-only change
(``eco/reset``) runs at commit 8244b5e and is no part of the build or of
CI. ``make signoff`` signs off ``signoff/mdet_tile.toml`` and
``signoff/mdet.toml`` and runs the own checks that
``scripts/backend_checks.mk`` lists. The checks of release 2.1 were run on
the new layout, and the new ones, on the working build (run 072) and again
in the whole sign-off of run 073, whose figures the table gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1 (run 066)
     - Release 2.2 (run 073)
   * - ``make bench-mends`` (``llr_limits``, ``channel_rate``,
       ``ring_reset_short``)
     - 0 of 3 (run 069)
     - 3 of 3 (run 070); each defect put back fails its run
   * - ``make bench-reset-order``
     - 39 of 39 on the patched RTL and on the synthesized and routed
       netlists
     - 39 of 39 on ``rtl/`` and on the routed netlist; the copy with a
       synchronizer for each copy fails 7 of 7
   * - Flat timing, setup at SS / hold at FF
     - +4.9 / +10.2 ps
     - +4.9 / +7.3 ps
   * - Core ports against the neighbours, setup at SS / hold at FF
     - +54.4 / +39.7 ps
     - +59.9 / +34.6 ps
   * - Bound: top setup / hold / outputs' hold; tile setup / hold
     - +1.3 / +10.2 / +17.8 ps; +0.0 / +3.4 ps
     - +1.3 / +5.5 / +16.4 ps; +0.0 / +3.4 ps
   * - Clock report over every flop of the chip
     - 519.7 to 571.9 ps, skew 52.2 ps
     - 517.0 to 580.6 ps, skew 63.6 ps
   * - Scan shift
     - 88 chains, longest 1,157 flops
     - the same; the top's seven core chains 840 flops each
   * - Equivalence with the RTL (the project's checker)
     - ECO netlist, spliced and whole resynthesis: all three equivalent
     - the top's routed netlist (tile as a box) and the tile's routed
       netlist: equivalent
   * - Sign-off command's equivalence check, top
     - release 2.0's synthesized netlist with the resynthesized reset
       unit spliced in
     - the top's routed netlist against its own synthesized netlist: 229
       outputs and 5,947 registers proved equal
   * - Targets
     - SLVT 13.2%, tile utilization 58.4%
     - SLVT 12.9%, tile utilization 58.4%, outline 2.99:1, channels
       10.37 um
   * - Spare cells
     - 36 groups within 34.4 um; one used (``spare_08_02_tiehi``)
     - 36 groups within 34.4 um, all 540 free
   * - Top sign-off: setup at SS / hold at FF, IR drop VDD / VSS, power
     - +31.8 / +10.1 ps, 1.73% / 1.51%, 179.0 mW
     - +62.0 / +7.0 ps, 1.73% / 1.52%, 178.6 mW
   * - Hand-off SDC read-back
     - within 0.001 ps
     - within 0.001 ps (run 074)

The three runs of ``make bench-mends`` (section Testbenches) fail on
release 2.1's RTL (run 069). ``make check-faults-mends`` puts each defect
back into a copy of ``rtl/`` by a patch in ``tests/faults`` and requires
its run to fail with the same line, which it does for each (run 070):

.. list-table::
   :header-rows: 1

   * - Run
     - Defect put back
     - Failure
   * - ``llr_limits``
     - the LLR forming's sums one bit short, 19 bits
       (``llr_sum_narrow.patch``)
     - B18 of pair 1 at -41 where the model gives +41
   * - ``channel_rate``
     - the QR update's hold-off one cycle longer, 127 cycles
       (``channel_spacing_long.patch``)
     - a channel accepted 129 cycles after the one before
   * - ``ring_reset_short``
     - configuration captures held by a synchronizer of the ring reset pin
       (``ring_reset_raw_pin.patch``)
     - an LLR word formed with the reset values before the ring node's
       first apply

The deadline check after a core reset covers ``prior_ready`` as well
(section Testbenches), and ``make check-faults-ports`` holds a bad copy for
it (section Other checks). The top's sign-off bench check passes its 16
items, and its coverage check gives 100% of lines and branches by
``design.json``'s bench alone (738 lines, 304 branches). Its default
mutant draw catches 29 of 30 and 20 of 20 in control logic, leaving 24
(``mdet.sv:421``, the top's reset stage of tile 0 of orientation 3 stuck
at 1, as in release 2.1).

The top's first layout run of release 2.2 (run 071) met flat timing but
missed the crosstalk bound by 6.2 ps, on one feed path from
``u_center.u_operands.q[280]``, an RVT scan flop that drives a long bus
through a large inverter. The repair keeps scan flops as they are, so the
bound stage (``flow/mdet/bound.tcl``) now swaps the launching RVT scan flop
of every path still within the repair's 5 ps setup aim under the bound to
its LVT twin, which has the same drive, footprint and pins. It swaps 22
flops (the feed center's operand register, the QR update's scaled and
channel registers and the reduction's slot words), which
``reports/bound_flop_swaps.txt`` lists, and flat timing then gives the
bound's setup +1.3 ps. Swapping only the failing flop had left a store's
write data path (``u_qr.u_scaled.q[54]``) at -0.0 ps in flat timing.

The whole sign-off from a clean checkout with an empty build folder (run
073) gives SIGNOFF PASS at both levels with every own check passing: the
tile with 27 checks (+21.7 / +15.3 ps, IR drop 0.35% / 0.40%, 8.97 mW, as
release 2.0), and the top with setup +62.0 ps at SS, hold +7.0 ps at FF
(the scan path of the flat timing's worst hold), IR drop 1.73% / 1.52%,
178.6 mW, 35,741 cells at synthesis and 16 timing exceptions, each with
its reason.

Known weaknesses
----------------

- The flat timing's setup margin is +4.9 ps (run 073, as in release 2.0's
  run 055) against release 1.1's +11.3 ps, on the tile's cancellation path
  from ``u_operands.r11`` to ``u_pipeline.slice1`` and on ``min_valid``'s
  output path, whose register is clocked 40 ps after the tile's reference
  register with the derates. The spare groups moved the tile's placement;
  neither a setup margin in the tile's repair nor a tighter bound on its
  clock skew changed these paths (run record 011). The tile's own sign-off
  setup is +21.7 ps. The item stands in ``signoff/pending``.
- The crosstalk bound is met with little to spare: +1.3 ps of setup at the
  top and +0.0 ps in the tile alone (run 073). At the top it is met only
  after the bound stage gives 22 launching scan flops their LVT twins. It
  is a bound, not a crosstalk sign-off, and pessimistic (every neighbour
  switching against the victim at once), but nothing sharper has been run.
- The flat timing's hold margin is +7.3 ps at FF (run 073) against release
  2.0's +10.2 ps, on the scan path from ``u_qr.u_scaled.q[28]``, one of
  the LVT flops of the bound stage, to the scan input of
  ``u_qr.u_scaled.q[34]``. The top's sign-off gives +7.0 ps of hold at FF
  on the same path (release 2.1: +10.1 ps).
- The flat timing counts port budgets from the register that
  ``at_mean_arrival`` picks over the whole chip, which lies in a tile. The
  top's flow now applies its port budgets from the top register nearest the
  chip's mean clock arrival, computed in the session from the top's tree
  and each tile's insertion listing; the two references agree to within the
  spread of the tile's insertion and the derates, a few picoseconds.
- The eight runs of the port stage, the resets, the LLR limits, the channel
  rate and the short ring resets stand in the sign-off configuration's
  extra bench, since the bench check takes twelve runs, so
  they count for coverage and mutants but not at a release. Release 2.0's
  second top draw reached exactly the bar in control logic (14 of 20) by
  ``design.json``'s bench alone.
- The core reset's one synchronizer (DR-23) takes one more cycle of reset
  entry and exit than release 2.0's synchronizer for each copy: the core
  and every port change at the third edge after the pin. ``make
  bench-reset-copies`` still forces the copies apart; an east copy held
  100 cycles, far beyond what a synchronizer can do, opens an input port
  while the output port is still in reset.
- A ring reset pulse that the node's first stage samples low at one edge
  only lets the core take the reset values up to one ``ring_clk`` cycle
  before the node's first apply, which gives the same values again
  (specification, section "Asynchronous events"). No bench run forces that
  case. ``ring_reset_short`` holds the pin low for two ``ring_clk`` cycles.
- ``channel_rate`` checks the 128-cycle spacing with pairs streaming in
  one traffic pattern only (eight channels while 64 pairs stream).
- The proofs of mutants 91 and 92 are of reduced models with stated
  assumptions (a start of zeros for 91; no credit returned while the
  counter reads 7 for 92), not of the top. Mutant 101 rests on the written
  argument, with every proof attempt undecided.
- The sign-off command's equivalence check reads the top's own synthesized
  netlist beside the routed one and, like its RTL check, compares only with
  ``scan_en`` at 0, leaving the 88 ``scan_out`` ports out. The project's
  checker proves the routed netlist equal to the RTL with the tile as a box
  and scan held off too (``make equiv-top``), so the chains rest on the
  scan shift simulation.
- The sign-off command's RTL check rests 424 of its 27,961 compare points
  (in ``u_issue.u_scale``) on random simulation, not on a proof; the
  project's own proof of the top's routed netlist (``make equiv-top``)
  covers them.
- The tie rule of the choice can change the top's LLRs, since a bit's
  minimum may come from an orientation in which its layer is chosen. The
  tile's ``ties`` cases check it, built as tile inputs; some of them (no
  off-diagonal elements, a large R_23) are legal words that the QR update
  would hardly produce.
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
- The spare flops are on no scan chain, so a fault in one is not found by
  scan, and a spare flop that a metal change puts to use stays untested
  unless that change also stitches it. The spare gates are untested too.
- The spare check measures reach from each group's middle, not from a cell
  of the kind that a change needs; the cells of a group lie within about
  2 um of it. The placement repair warns that each spare tie holds many
  pins and leaves them as they are, since the spares are kept from it.
- The tile's spare grid was chosen from two grids (50 and 45 um), on the
  sign-off setup slack of the routed tile (+12.5 and +21.7 ps); a 40 um grid
  gave +5.2 ps on an earlier build. The spread comes from the placement,
  not from the spares' own load.
