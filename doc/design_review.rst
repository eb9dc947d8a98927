Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each looking for one kind of failure (ordinary
operation, limits and errors, mode changes, budgets). Each finding below was
shown with a failing case, the plan was changed for it, and the last column
names the test or run that shows the fix. Bench runs are the ``+test=`` runs
of the top testbench; model tests are in the model's test script. The plan
of revision 2.0 was reviewed once more the same way, by one reader with the
requirements, the whole plan and the built design's documents (DR-20 to
DR-22). DR-23 is a weakness that release 2.0's own verification document
listed and that a bench run then showed failing; release 2.1 fixes it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Priors taken freely: two priors accepted in consecutive cycles with
       their vectors stored leave the second at about 72 cycles, and with
       ``prior_valid`` held high the last of a full store waits over 4,000
       cycles. The latency table also missed a feed stage and the cluster to
       center stage.
     - serious
     - The transfer that completes a pair is admitted only when the pair can
       issue within 6 cycles and an output credit is free. Unpaired words
       wait in their store. Latency counts from the completing transfer. The
       table was recounted to 58 cycles.
     - Bench runs ``workload`` (``prior_valid`` held high, vectors ahead,
       worst latency of every pair) and ``prior_burst``.
   * - DR-2
     - A pair right behind its channel, or the first traffic after reset,
       reads R and ROT before the QR update writes them.
     - serious
     - A 64-bit pending mask is set at channel acceptance and cleared by the
       store write; issue waits while the prior's index is pending. The
       interface states the spacing the sources keep for the latency bound.
     - Bench run ``back_to_back``, also in the first cycles after reset.
   * - DR-3
     - A noise-scale write between a channel's load and its vectors puts R
       and y on different scales, so a noiseless 64-QAM level 5 slices as 7.
     - serious
     - The channel's scale is stored in its ROT word (coefficients of 13
       bits); vectors are stored unscaled and scaled at issue. QAM mode and
       clip are taken at issue and travel with the pair.
     - Bench run ``ring``.
   * - DR-4
     - The determinant-one Givens form leaves the last diagonal negative
       after an odd number of rotations, which breaks slicing against a
       positive diagonal.
     - serious
     - The unitary reflection is used, so every diagonal stays real and
       positive.
     - Model test of stored diagonals over random channels (seen to fail on
       the determinant-one form); the bench compares LLRs with the model.
   * - DR-5
     - The top's cells summed to about 23,200 against the specification's
       20,000 once the feed stage, hold buffers and port buffers were
       counted.
     - serious
     - Vectoring unit on two shared multipliers, R sent straight from the
       store output, cluster feed registers removed: about 20,700, to be
       confirmed at the first synthesis.
     - Cell count by unit at the first synthesis of both levels, in the run
       records.
   * - DR-6
     - The apply flag toggles per ring write and resets with its domain, so a
       reset of either domain alone made the core take reset or stale values,
       or none.
     - serious
     - After either domain's reset ends one apply reaches the core: the node
       sends one after its own reset, and the core requests one through a
       synchronizer; the core's input ``ready`` outputs stay low until its
       first capture.
     - Bench runs ``core_reset`` and ``ring_reset``, each after one and after
       two ring writes.
   * - DR-7
     - ``chan_ready`` straight from a flop is still high in the cycle in which
       the synchronized reset asserts, so a channel that the reset then
       discards is retired by the preprocessor.
     - serious
     - Every ``ready`` is its flop ANDed with the domain's synchronized reset;
       the interface states which transfers a reset discards.
     - Assertion in the reset runs that no transfer completes while a domain
       is in reset.
   * - DR-8
     - With 55% of the period on the top's side of the minima paths, about
       339 ps remain for the wire and a two-level four-way minimum of 18-bit
       values, which needs about 500 ps.
     - serious
     - Minima paths split 20% tile (a flop at the pin) and 80% top; the first
       level compares all six pairs at once and selects one-hot.
     - Placed timing of the top's first reduction level at SS; flat timing
       across both levels after routing.
   * - DR-9
     - The tile's cost lines summed to 24,000 with no clock tree, and four
       chains of 1,500 flops hold fewer than the tile's flops.
     - minor
     - Tile logic planned at about 23,700 plus its tree; five chains per
       tile.
     - Tile cell and flop counts at the first synthesis; the scan shift
       simulation through every chain.
   * - DR-10
     - The outline's widths summed to 693 um against the stated 685, and the
       heights left 2 um.
     - minor
     - First cut of about 700 x 232 um, set again at the first synthesis
       from the tile's area at 58%.
     - The floorplan check in CI (outline ratio, channels, utilization, pin
       sides).

A second review of the plan, by the same method, gave the cases below. For
DR-12 the failing case could not be shown: the input stage already handles
it, and a run now checks it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - After a core reset alone, with vectors 100 to 104 stored and prior
       100 held valid while ``prior_ready`` is low, the reset discards the
       stored vectors. A decoder that goes on offering prior 100 while the
       preprocessor goes on with vector 105 pairs every later vector with
       the wrong prior and channel.
     - serious
     - Pairing restarts at a core reset. The interface requires both sources
       to withdraw the word they offer when the reset is asserted and to
       restart from the same vector after it.
     - Bench run ``core_reset``, last two resets. In the first a prior and in
       the second a vector is held for 60 cycles with its ``ready`` low behind
       a full output buffer, while five words of the other stream are
       stored. Both sources withdraw and
       resend from the first pair without LLRs, the first vector moves at
       the first edge with ``vec_ready`` high, and the LLRs match the model.
   * - DR-12
     - A vector and its prior arriving in one cycle, right after a pair
       issues and with as many vectors stored as priors, might bypass the
       admission check and miss the latency bound, also with no output
       credit free.
     - none
     - No change. The input stage counts a prior as completing when the
       stored counts are equal, so the pair is admitted by the prior's rule.
       A copy of the input stage without that rule failed the run below.
     - Bench run ``together`` (every vector offered in the cycle of its
       prior, the next pair swept over two slots, ``llr_ready`` low for up
       to 90 cycles). Every run now holds every pair to the bound of 64
       cycles.
   * - DR-13
     - A saturated minimum also meant "no candidate", so a bit whose minimum
       for one side saturated took the full clip even when the other side was
       within a few LLR units of saturation.
     - serious
     - A saturated minimum is an ordinary metric. After the reduction every
       used bit has candidates on both sides, since the orientation with its
       layer at the root tries every level, so only the unused 16-QAM bits
       lack a side. They take plus the clip (0 before).
     - Bench run ``limits`` (vectors with every metric saturated, and with
       one side saturated and the other less than the clip below it, four of
       them within 3 LLR units). Model tests of the LLR rule and of both
       sides at the root.
   * - DR-14
     - The ring reset synchronizer keeps the node in reset for two ring
       cycles after ``ring_rst_n`` rises. A write in that time was lost, and
       since a taken write left nothing on the ring either, the controller
       could not tell a lost write from a taken one.
     - serious
     - A taken write leaves as a write acknowledge (kind 3, reserved
       before). Words that reach the node in reset are lost with no
       acknowledge, and the controller repeats a write until it is
       acknowledged.
     - Bench run ``ring_reset``, in which noise-scale writes in the first
       and second ring cycles after the pin rises are lost, repeated until
       acknowledged, and the next channel's LLRs match the model with the
       new scale. The ring checks of every run expect the acknowledge.
   * - DR-15
     - Sign-off counts port budgets from the block's own mean clock arrival,
       while the preprocessor and decoder are balanced to 595 ps. On the
       first routed top the port registers sat at 470 to 508 ps, so against
       a neighbour at 595 ps the inputs that pass logic before their flop
       missed setup by up to 35.9 ps (``chan_valid``), and ``llr_data`` kept
       4.3 ps of hold at FF. Sign-off, with the mean on both sides, passed.
     - serious
     - The whole tree is delayed at its root, which moves no path inside the
       block; on the layout of f808504 40 ps put the port registers at 512
       to 547 ps and the latest flop at 586.6 ps, under the 595 ps cap. Flat timing times the
       core ports against a neighbour clock at 595 ps at SS and at its
       scaled value at FF, and the top's ECO round repairs the core inputs
       against that clock.
     - ``make flat-timing`` (on the layout of 240224f: port setup +5.5 ps
       at SS, port hold +19.1 ps at FF; seen to fail on a neighbour 400 ps
       early) and ``make clock-report-top`` for the cap (latest flop
       566.4 ps).
   * - DR-16
     - The top's IR-drop analysis had a current for the SRAMs only, so the
       sixteen tiles drew nothing from the M8 and M9 mesh, and the tile's
       own analysis fed it over the whole length of its M5 pins, where the
       chip feeds it only at the top's via stacks. With each tile counted,
       the first grid dropped 2.92% on VDD against the top's 2%.
     - serious
     - The top's sign-off counts each tile at its own sign-off run's
       workload power, and the tile's analysis is fed only at the landings
       of the top's stacks, both generated from the top's grid. The tile's
       straps were widened to 0.408 um, which gives the tiles' stacks more
       cuts, the mesh is 2.0 um wide, and both rails' bumps share columns
       near each edge.
     - The sign-off command's ``ir`` check at both levels (top 1.86% on
       VDD and 1.48% on VSS, run 029; tile 0.40%, run 017), and ``make
       check-power-sources`` for the feed points.
   * - DR-17
     - The top's locked limits added the specification's 3 mW to each
       SRAM's own Liberty power on the workload (3.16 mW), so each SRAM
       counted at about 6.2 mW in the top's power and IR drop, where the
       specification assumes 3 mW.
     - minor
     - The corrected limits add nothing to the SRAMs' own power, which
       covers the specification's figure. The open item was closed once the
       IR drop had been measured under them.
     - The sign-off command's ``power`` and ``ir`` checks under the corrected
       limits: run 030 on the layout of 240224f (174.1 mW, 1.68% on VDD and
       1.47% on VSS), and the whole sign-off run 032.
   * - DR-18
     - Nothing analysed crosstalk. The layout tool's buffering against
       switching neighbours is off at the top, and the feed and minima
       buses run for hundreds of microns over the tiles on M6 and M7,
       driven by small inverters. Timed with every coupling capacitance
       counted twice at SS, the top's setup missed by 229.1 ps at 348
       endpoints; with none at FF, hold missed by 3.2 ps.
     - serious
     - Flat timing bounds crosstalk at both levels (setup at SS with the
       coupling capacitance doubled, hold at FF with none) and lists what
       misses. The top's ECO makes a first round against the same bound,
       which sizes up the bus drivers (427 cells and 13 buffers on the
       layout of 240224f) and keeps the nominal figures. What the bound
       still shows is listed under the verification weaknesses. This is a
       bound, not a crosstalk sign-off.
     - ``make flat-timing`` (bound sessions, seen to fail on parasitics
       without coupling capacitance): run 031 on the layout of 240224f, and
       run 032 on the layout that the ECO round gives.
   * - DR-19
     - On release 1.0 the crosstalk bound still missed at the top: feed
       paths into the far tiles by 45.9 ps, because the top's repair read
       the tile's nominal timing view and saw them met while about 250 ps
       of each lay inside the tile; six ``chan_r`` hold ends by 3.8 ps,
       which the layout tool counted from another reference register than
       the flat timing; and the core outputs' hold against the neighbours
       by 17.8 ps.
     - serious
     - Release 1.1 is an ECO on release 1.0's routed top with its own
       sign-off configuration and frozen checks. Its repair reads the
       tile's timing views written under the bound and counts the core
       inputs' hold from the flat timing's reference, and the feed,
       minima and ``chan_r`` classes are met. The outputs' hold against
       the neighbours conflicts with their setup under the bound and
       stays open, with the attempts in run record 009.
     - ``make xtalk-checks`` (flat timing with the bound, clock report,
       scan shift, equivalence, targets) on the ECO layout, run 039; the
       sign-off of ``signoff/mdet_xtalk.toml``, runs 040 and 042.
   * - DR-20
     - Revision 2.0 plan: with ``llr_ready`` registered ahead of the output
       stage, the port register and ``llr_valid`` would load at the edge
       after the one that moved the word. With the decoder's ready held
       high every word is shown twice, or a ready dropped in that cycle
       loses one, or ``llr_valid`` falls before its word moved, and a
       40-cycle stall then counts about 79 cycles against 64.
     - serious
     - ``llr_ready`` goes from its input buffer only to the port stage
       beside the east pins: the port register's eight clock gates, the
       port's and the skid's valid flops and the credit flop. A skid
       register holds the next word, so the port reloads at the edge at
       which its word moves. The buffer ahead pops on registered state.
     - Bench runs ``llr_toggle``, ``llr_stalls`` and ``inputs`` (every
       word once in pair order, ``llr_valid`` never falling and
       ``llr_data`` never changing while a word is held, the latency
       bound), and the fault of ``make check-faults-ports`` that
       registers ``llr_ready`` ahead of the port stage; the port check on
       ``llr_ready`` in flat timing.
   * - DR-21
     - Revision 2.0 plan: an output register beside its pin with only a
       reset gate and a buffer shortens the path at FF from about 84 ps
       to about 60 ps, so the bound's output hold miss grows to about
       -42 ps and the nominal hold falls to about +6.5 ps. A later clock
       on the east registers would cost about 67 ps at SS and push the
       insertion toward 595 ps.
     - medium
     - Hold delay cells, sized at FF under the bound, stand between each
       output register and its output buffer. The top's bound round
       times the outputs' hold against the neighbours' latency at FF,
       computed in the session from the built tree.
     - Flat timing of the revision's layout: output hold at FF against
       the neighbours with and without the bound, and output setup at
       SS under the bound, at every core output.
   * - DR-22
     - Revision 2.0 plan: the vector, prior and ROT stores stand at the
       west edge with their pins facing east, so the 258 vector and prior
       pins and about 127 channel pins have a store between them and the
       first row, and no register can stand beside its pin. The planned
       pin move on the east edge was void, since the LLR pins already lie
       within the spine's height.
     - low
     - The input registers stand in the first rows past the stores'
       hold-buffer strips, and the channel's index register and transfer
       flop in the row gaps beside ROT; the 20 to 50 um from pin to
       register is counted in the port budgets. The east pins stay.
     - The port check at every core input against the neighbours (at
       least 50 ps of setup at SS) and the floorplan check of pin sides.
   * - DR-23
     - Release 2.0: the core reset's three copies each have a two-flop
       synchronizer. When the pin's edge falls inside the spread of its
       arrivals at the three first stages (1.6 ps at SS, 1.1 ps at FF on
       the routed top), or a first stage goes metastable, one copy asserts
       an edge after the others. With the west or east copy late,
       ``vec_ready``, ``prior_ready``, ``chan_ready`` or ``llr_valid`` is
       high for one cycle while the core is in reset: a vector or prior is
       taken and lost, or an LLR word leaves twice.
     - serious
     - One synchronizer, whose second stage feeds the three copy
       registers, so every copy changes at the third edge after the pin.
       Release 2.1 makes it as a metal-only change on release 2.0's routed
       top (four pins reconnected, one spare tie used).
     - ``make bench-reset-order`` (each first stage and each pair of them
       an edge late at the assertion and at the release, with traffic on
       every port and words held), on release 2.1's RTL and on its
       synthesized and routed netlists; release 2.0 fails it (runs 059 and
       060, run record 013); ``make check-faults-reset-order``.
