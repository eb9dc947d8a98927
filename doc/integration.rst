Integration notes
=================

These notes are for the chip team that places Molokai-MDET. The ports and
their behaviour are in the interface document; this one covers what the
block expects from its surroundings.

Clocks
------

``core_clk`` (889 ps) enters at the middle of the south edge, in the channel
between the fourth and fifth south tiles, and ``ring_clk`` (5 ns) on the
south edge. The two are asynchronous. Clock insertion is at most 595 ps to
every flop, tiles included, with skew within 100 ps. The insertion-delay
report of the hand-off gives the measured figure for every flop.

The preprocessor and the decoder balance their registers to 595 ps. The
block's constraints, as sign-off reads them, count every port budget from the
block's own mean clock arrival at its registers. Where that mean lies below
595 ps, a neighbour's register is clocked later than sign-off assumes: data
from the neighbour arrives later than constrained, and the neighbour
captures our outputs later, which takes hold time away from them. Sign-off
sees neither effect.

The block therefore delays its whole clock tree with buffers ahead of the
root, which moves no path inside it, so that its registers come as near
595 ps as the cap on insertion allows. On the layout of commit f808504 two
buffers gave 40 ps. The project's flat timing times the core ports
a second time, against a virtual clock ``neighbour_clk`` with the core period
and a latency of 595 ps at SS. The budgets are the specification's, with a
minimum of 0 ps. At FF the latency is 595 ps scaled by the ratio of the
block's mean arrival at its port registers at FF to that at SS, on the
assumption that the neighbours' trees speed up as ours does. The port
registers are the flops at the end of the core inputs' paths and at the
start of the core outputs' paths, and their arrival is taken midway between
early and late with the 5% derates of the constraints.

The table gives this check on the routed top after its ECO stage, with the
tile's ECO netlist and parasitics in every tile (``make flat-timing``),
before and after the root delay.

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Mean arrival at the 823 port registers
     - ``neighbour_clk`` latency
     - Worst port setup
     - Worst port hold
   * - Without root delay (commit 2d5fad9)
     - SS
     - 492.6 ps
     - 595.0 ps
     - -35.9 ps (``chan_valid``)
     - 28.7 ps (``llr_data``)
   * - Without root delay (commit 2d5fad9)
     - FF
     - 307.7 ps
     - 371.6 ps
     - 174.5 ps (``llr_ready``)
     - 4.3 ps (``llr_data``)
   * - With root delay (commit f808504)
     - SS
     - 532.6 ps
     - 595.0 ps
     - 7.1 ps
     - 62.1 ps
   * - With root delay (commit f808504)
     - FF
     - 332.6 ps
     - 371.6 ps
     - 205.4 ps
     - 22.4 ps

Without the root delay the inputs that pass through logic before their flop
missed setup at SS against a neighbour at 595 ps: ``chan_valid`` by 35.9 ps,
``llr_ready`` by 19.3 ps, ``chan_index`` by 13.7 ps and ``prior_valid`` by
10.3 ps. With it every core port passes at both corners, and the latest flop
of the chip, in a tile, is at 586.6 ps by the clock report. The margins are
small on both sides (7.1 ps of port setup, 8.4 ps under the cap), so a
neighbour balanced above 595 ps must be checked again.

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
