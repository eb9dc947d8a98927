Run record 013: core reset copies that assert an edge apart, on release 2.0
=========================================================================

Runs 059 and 060 in ``runs.csv``. The core reset pin ``core_rst_n`` has
three copies in release 2.0, ``core_reset_n`` for the core, ``west_reset_n``
for the west ports' gates and ``east_reset_n`` for the east port's gate,
each from a two-flop synchronizer of its own. The three first stages take
the pin at the same clock edge only if the pin's edge reaches all of them on
the same side of that edge. An edge that falls inside the spread of its
arrivals at the three first stages, or a first stage that goes metastable
and settles the other way, makes one copy change an edge after the others.
The interface's Resets section requires ``chan_ready``, ``vec_ready``,
``prior_ready`` and ``llr_valid`` to be low while the core is in reset. No
committed test had a copy asserting late; ``make bench-reset-copies``
releases the copies apart, and holds a copy late only at a release.

The bench
---------

``tests/reset/mdet_reset_order_tb.sv`` wraps the top's bench and holds the
first stage of one copy, or of two, at its old value for one more edge,
either at the edge where the first stages take the pin's assertion or at
the one where they take its release. It is written from the specification
and the interface. In every cycle in which any copy is low, no ready or
valid output may be high, and the three copies must change at the same
edge. Every word that a source sees move is paired and delivered exactly
once, or falls under the interface's discard rule (words that move after
the pin asserts and before the synchronized reset). Three of the top
bench's cases give the traffic: ``reset_edges`` asserts the pin right
after an edge at which every input stream moved a word with an LLR word
held, ``core_reset`` resets in mid-traffic with held words, and
``back_to_back`` offers a channel and a vector from before the release.
Each runs with no copy late and with each of the six late sets (each copy
alone, and each pair, which is the third copy asserting a cycle before the
other two), at the assertion and at the release: 39 runs, about 1 s each.

Results
-------

``make bench-reset-order`` on release 2.0's RTL (run 059, 38 s): 3 of 39
runs pass, the three with the first stages in step. The first finding of
each failing run::

    FAIL +test=reset_edges/+assert_late=west: in reset: vec_ready high at edge 785 while core,east copies in reset
    FAIL +test=reset_edges/+assert_late=east: in reset: llr_valid high at edge 785 while core,west copies in reset
    FAIL +test=reset_edges/+assert_late=west,east: in reset: vec_ready high at edge 785 while core copy in reset
    FAIL +test=reset_edges/+assert_late=core,east: in reset: llr_valid high at edge 785 while west copy in reset
    FAIL +test=back_to_back/+assert_late=west: in reset: chan_ready high at edge 1093 while core,east copies in reset
    FAIL +test=reset_edges/+assert_late=core: copies apart: west,east copies in reset at edge 785 while core not
    FAIL +test=reset_edges/+release_late=west: copies apart: west copy in reset at edge 43 while core,east not
    BENCH RESET ORDER FAIL: 3 of 39 runs passed (38.2 s)

Every pattern in which a port's copy asserts after the core's opens that
port for one cycle while the core is in reset. With the west copy late in
``reset_edges``, the vector taken in that cycle is the source's first one
after the reset, which the core drops, so every later pair is shifted by
one. With the east copy late, an LLR word leaves after the synchronized
reset; the source then resends its pair under the discard rule, and the
decoder receives it twice. Where the core's copy is late, the ports close
first and no word is lost, but the copies change apart, which the bench
also rejects. The release patterns break only the rule that the copies
change together; the ports stay closed until every copy is high, as
``make bench-reset-copies`` finds.

The same bench on gates (run 060, ``make bench-reset-order-gates``, with the
kit's cell models and the tiles as RTL) gives the same first finding in
every run, on release 2.0's synthesized netlist (``synth/mdet.v``, 1 min 54 s)
and on its routed netlist (``eco.v`` of run 056, 4 min 5 s): 3 of 39 pass.

The miss stands in ``signoff/pending`` under ``reset_order`` until release
2.1's fix lands. What was not run: the bench in Verilator (the sign-off
command's simulator), since it reaches inside the design to hold the first
stages, which the sign-off bench may not do.
