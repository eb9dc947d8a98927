Integration notes
=================

These notes are for the chip team that places Molokai-MDET. The ports and
their behaviour are in the interface document; this one covers what the
block expects from its surroundings.

Clocks
------

``core_clk`` (889 ps) enters at the middle of the south edge, in the channel
between the fourth and fifth south tiles, and ``ring_clk`` (5 ns) on the
south edge. The two are asynchronous. Every port budget counts from the mean
clock arrival at the block's registers, which is planned at no more than
595 ps after the clock pin. The preprocessor and the decoder balance their own
registers to the same figure, so the budgets in the specification's targets
apply unchanged. The insertion-delay report of the hand-off gives the
measured figure for every flop.

Resets
------

Both resets are asynchronous at the pins and synchronized inside on both
edges. Each clock must run while its reset is asserted, for at least two
cycles of that clock, so that the reset takes effect. The two domains may be
reset apart; the interface document says what each reset alone does.

Pins and edges
--------------

Channels, vectors and priors enter on the west edge, with their ``ready``
outputs. The LLR word and ``llr_ready`` are on the east edge. Clocks,
resets, the register ring and the 88 scan chains are on the south edge.
Signal pins are on M7 and below. Every input is taken by a buffer inside the
block, and the budgets assume a driver of the strength of
``BUFx2_ASAP7_75t_R`` and 5 fF on each output.

Power
-----

The block's supply pins are its M9 straps. The top's share of the static
drop limit is 2% of the supply, measured from feed points at an assumed bump
pitch of 50 um on M9 for each rail, and each tile adds up to 1% of its own.
A package with a coarser bump pitch must be checked again. Each SRAM is taken
at 3 mW.

Scan
----

In shift mode both clocks run at 100 MHz and ``scan_en`` is 1. Chains 0 to 79
run through the tiles (five each), 80 to 86 through the top's core logic and
87 through the ring node. No chain is longer than 1,500 flops.

Views
-----

The hand-off views are the GDS, the LEF, the netlist, the SPEF and the SDC of
each mode for both levels, and the tile's Liberty at SS, TT and FF. The SRAM
views are typical-only, so timing that rests on them is derated by 10% and
marked as an estimate.
