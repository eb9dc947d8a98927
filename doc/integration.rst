Integration notes
=================

These notes are for the chip team that places Molokai-MDET. The ports and
their behaviour are in the interface document; this one covers what the
block expects from its surroundings and what the hand-off holds. The
hand-off is release 2.2: a new layout of the top from the RTL of release
2.2, with release 2.0's tile (specification, section "Changes after the
freeze", and section "Release 2.2" below). Release 2.0 puts a port register
behind every core input pin and a port stage with a skid before the LLR
pins, adds spare cells to both levels, and meets the crosstalk bound in the
layout flow itself. The clock, timing and crosstalk figures below are from
run 073 on release 2.2's layout, the hand-off figures from ``make handoff``
on it (run 074), and the power and IR drop from its sign-off (run
073).

Clocks
------

``core_clk`` (889 ps) enters at the middle of the south edge, in the channel
between the fourth and fifth south tiles, and ``ring_clk`` (5 ns) on the
south edge. The two are asynchronous. Clock insertion is at most 595 ps to
every flop, tiles included, with skew within 100 ps.

The preprocessor and the decoder balance their registers to 595 ps. The
block's constraints, as sign-off reads them, count every port budget from
the block's own mean clock arrival at its registers. Where that mean lies
below 595 ps, a neighbour's register is clocked later than sign-off assumes,
so data from the neighbour arrives later than constrained, and the
neighbour captures our outputs later, which takes hold time away from them.
Sign-off sees neither effect. The tree is therefore built late. Buffers
ahead of the root would delay the whole tree, which moves no path inside
the block, as long as the latest register stays under the target. On this
layout the branches' 354 balancing buffers already put the latest register
at 581.1 ps when the tree was built, so none were added ahead of the root.
The project's flat timing times the core ports a second time, against a
virtual clock ``neighbour_clk`` with the core period and a latency of
595 ps at SS. At FF the latency is 595 ps scaled by the ratio of the block's
mean arrival at its port registers at FF to that at SS (366.2 ps), on the
assumption that the neighbours' trees speed up as ours does. The port
registers are the 719 flops at the end of the core inputs' paths and at the
start of the core outputs' paths.

.. list-table:: Clock arrival and port margins, flat timing of run 073
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion over every flop of the chip (98,376 flops on ``core_clk``)
     - 517.0 to 574.4 ps, mean 551.7 ps
     - 302.1 to 348.9 ps, mean 333.3 ps
   * - Mean arrival at the 719 port registers (midway between early and late)
     - 521.7 ps (514.3 to 537.2 ps)
     - 321.1 ps (312.3 to 335.8 ps)
   * - ``neighbour_clk`` latency
     - 595.0 ps
     - 366.2 ps
   * - Worst core port setup against the neighbours
     - +59.9 ps (``prior_llr``)
     - +234.3 ps (``prior_llr``)
   * - Worst core port hold against the neighbours
     - +105.5 ps (``llr_data``)
     - +34.6 ps (``llr_data``)
   * - ``ring_clk`` insertion over its 67 flops
     - 182.4 to 189.8 ps
     - 107.2 to 114.7 ps

The spare flops are left out of these counts, since their clock pins are
tied (section Spare cells). The clock report, which takes each tile at its
own report, gives 517.0 to 580.6 ps and 63.6 ps of skew at SS (run 073),
and the per-flop tables of the hand-off give every flop at SS and at FF.
Every core port keeps at least 50 ps of setup against the neighbours at
SS, which flat timing requires. A neighbour balanced above 595 ps takes
setup from our inputs and hold from our outputs, picosecond for picosecond.

Constraints in the hand-off
---------------------------

The committed constraints place every port budget with a helper of the
sign-off command, ``at_mean_arrival``. Over the built tree it takes, for
each clock, the rising-edge register whose arrival (midway between early
and late) lies nearest the mean of all of them, and gives that register's
clock pin to the port delays as their reference pin. The timer then counts
an input's budget from the pin's late arrival for setup and its early
arrival for hold, derates included, and credits the clock reconvergence
pessimism between the pin and the register that launches an output,
though not that of an input. A number added to the delays of an ideal clock cannot
give all of this. Release 1.0's first hand-off SDCs counted from the mean
arrival in that way and missed the committed slack by up to 40.6 ps at a
port.

The hand-off SDCs read no other file. Each level has one pair for SS
(``mdet.func.sdc``, ``mdet.shift.sdc``) and one for FF (``mdet.func.ff.sdc``,
``mdet.shift.ff.sdc``). The top's files are written in a session that reads
the committed constraints as flat timing does, on both levels' netlists and
parasitics, and every port delay keeps the pin that the helper chose there,
named with ``-reference_pin``. The budgets are therefore the committed ones
at that corner, and each exception carries its reason as a comment. Flat
timing counts the tiles' flops, so the pin of ``core_clk`` may lie inside a
tile, and the files must then be read on the netlists of both levels. Note
that the helper leaves macros out and the sign-off run reads the tiles as
macros, so there it chooses among the top's own registers. The same pins
serve both modes.

.. list-table:: Reference pins on the release 2.2 layout, with their early and late arrival (run 074)
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``ring_clk``
   * - SS
     - ``gen_orient[3].gen_part[3].u_tile/u_operands.r02[46]$_DFF_P_/CLK``,
       498.8 and 580.3 ps
     - ``u_ring.shadow_noise_scale[0]$_DFFE_PP_/CLK``, 174.0 and 198.4 ps
   * - FF
     - ``gen_orient[1].gen_part[1].u_tile/u_minima.min_valid$_DFF_P_/CLK``,
       305.5 and 349.0 ps
     - ``u_ring_reset.rst_n_out$_DFF_P_/CLK``, 105.2 and 119.4 ps

The helper takes the register nearest the mean, and many lie within a
fraction of a picosecond of it, so the pin can move between layouts and
corners even where the tree hardly changes.

In functional mode every core port carries its budget a second time,
against ``neighbour_clk``, in ``-add_delay`` lines at the end of the file,
just as flat timing adds them. A chip team whose neighbours sit at another
latency changes the ``set_clock_latency`` line of that clock.

``make check-handoff-sdc`` reads each mode and corner twice in the same kind
of session, on the hand-off netlists and parasitics. The first reading takes
the committed constraints as flat timing does and writes the worst setup and
hold slack of every port. The second reads the hand-off SDC alone, sets the
paths of ``neighbour_clk`` aside, and must find every port's slacks within
0.5 ps of the first. A port that has a path in one reading and none in the
other fails, as does a port without any path or a table that is missing or
cut short. In functional mode the core ports' slacks against
``neighbour_clk`` must also equal the flat timing's port check within
0.5 ps. On the layout of run 074, ``make check-faults-handoff-sdc``
shows the read-back failing on each of its bad copies: a port without its
budget (``llr_ready``), a ``source`` line, a Tcl command, a neighbour 5 ps
late, a stale layout, a table cut short, and ``scan_in[87]``'s budget 1 ps
off, caught at 40.4 ps against 39.4 ps. The tile's read-back
fails on a copy without ``feed_start``'s input delays.

.. list-table:: Read-back of the hand-off SDCs, ``make handoff`` on the layout of run 074
   :header-rows: 1

   * - Mode and corner
     - Ports compared
     - Slacks compared
     - Largest difference
   * - functional, SS
     - 960 of 963
     - 1,742
     - 0.001 ps (``prior_index[4]`` hold)
   * - functional, FF
     - 960 of 963
     - 1,742
     - 0.001 ps (``chan_ready`` hold)
   * - shift, SS
     - 960 of 963
     - 1,918
     - 0.001 ps (``llr_data[160]`` setup)
   * - shift, FF
     - 960 of 963
     - 1,918
     - 0.001 ps (``chan_r[74]`` setup)

The three ports left out are the clocks and ``scan_en``, which case analysis
holds. The table of committed slacks has three decimals, so a difference of
0.001 ps is its rounding.

.. list-table:: Worst core port slack by bus against ``neighbour_clk``, flat timing of run 073, which the hand-off SDCs read back within 0.001 ps (ps)
   :header-rows: 1

   * - Port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``chan_valid``
     - 138.3
     - 231.8
     - 327.6
     - 99.8
   * - ``chan_r``
     - 108.8
     - 168.1
     - 296.2
     - 86.0
   * - ``chan_index``
     - 163.9
     - 204.0
     - 327.8
     - 98.7
   * - ``vec_valid``
     - 147.2
     - 229.8
     - 330.8
     - 95.6
   * - ``vec_y``
     - 146.4
     - 190.1
     - 323.2
     - 85.3
   * - ``prior_valid``
     - 69.0
     - 224.0
     - 244.5
     - 93.1
   * - ``prior_llr``
     - 59.9
     - 191.6
     - 234.3
     - 89.8
   * - ``prior_index``
     - 63.7
     - 200.6
     - 236.6
     - 93.2
   * - ``llr_ready``
     - 63.1
     - 168.3
     - 235.4
     - 82.8
   * - ``chan_ready``
     - 162.6
     - 119.9
     - 284.4
     - 55.6
   * - ``vec_ready``
     - 145.6
     - 114.6
     - 272.8
     - 50.3
   * - ``prior_ready``
     - 147.5
     - 141.1
     - 285.1
     - 56.0
   * - ``llr_valid``
     - 160.8
     - 120.3
     - 297.0
     - 46.0
   * - ``llr_data``
     - 110.6
     - 105.5
     - 280.7
     - 34.6

Under the budgets the hand-off carries, counted from the reference pins,
the ring ports keep at least 2,002.8 ps of setup (at SS) and 14.9 ps of
hold (at FF), the scan inputs 12.8 ps of hold at FF, the resets at least
764.4 ps against their 889 ps bound, and the core ports 48.3 ps of setup at
SS and 22.1 ps of hold at FF.
These are the committed slacks that ``make handoff`` read on the layout of
run 074.

The tile's hand-off SDCs are its committed constraints resolved on the
routed tile and written as plain SDC, so their port delays always kept the
reference pin. The helper chooses another pin at each corner
(``u_operands.r12[44]$_DFF_P_/CLK`` at SS, ``u_minima.readout[678]$_DFF_P_/CLK``
at FF), so each corner has its own file (``mdet_tile.func.ff.sdc`` and
``mdet_tile.shift.ff.sdc`` for FF). A single file for both corners was up
to 0.7 ps off at FF on release 1.0. Read back alone, each file gives every
one of the tile's 631 ports the slack written at its corner.

Resets
------

Both resets are asynchronous at the pins and synchronized inside on both
edges. Each clock must run while its reset is asserted, for at least two
cycles of that clock, so that the reset takes effect. The two domains may be
reset apart; the interface document says what each reset alone does. The
core reset has one two-flop synchronizer whose second stage feeds three
copy registers, at the core's reset tree and beside the west and east
ports, so the core and every port enter and leave reset at the third
``core_clk`` edge after the pin, together. In release 2.0 each copy had its
own synchronizer, and a pin edge within 1.6 ps of a clock edge at SS (the
spread of its arrivals at the three first stages) could open a port for a
cycle while the core was in reset.

``ring_rst_n`` reaches only the ring node's synchronizer, on ``ring_clk``.
The core takes the node's synchronized reset through a synchronizer of its
own and holds its captures of the ring registers while it is low. After a
ring reset whose pin is sampled low at two ``ring_clk`` edges or more, as a
pulse longer than two ``ring_clk`` cycles always is, the core keeps its
values until the node's first apply. A pulse sampled low at one edge only
may let the core take the reset values up to one ``ring_clk`` cycle before
that apply, which gives the same values (interface, section Resets).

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

The block's supply pins are its M9 straps. Static IR drop is measured from
feed points at an assumed bump pitch of 50 um on M9 for each rail, with each
SRAM at its own Liberty power on the workload (3.16 mW, which covers the
specification's 3 mW) and each tile at its own sign-off run's power.

.. list-table:: Power and IR drop from the sign-off of release 2.2 (run 073)
   :header-rows: 1

   * - Level
     - Power on the workload (TT)
     - IR drop, VDD / VSS
     - Limit
   * - ``mdet_tile``, each of 16
     - 8.97 mW
     - 0.35% / 0.40%
     - 1%
   * - ``mdet``, tiles and SRAMs included
     - 178.6 mW
     - 1.73% / 1.52%
     - 2%

A package with a coarser bump pitch must be checked again.

Scan
----

In shift mode both clocks run at 100 MHz and ``scan_en`` is 1. The 88 chains
have their own ``scan_in`` and ``scan_out`` ports. Chains 0 to 79 run through
the tiles, five each of 1,153 to 1,157 flops; chains 80 to 86 run through the
top's core logic (840 flops each) and chain 87 through the ring node
(67 flops, on ``ring_clk``). The longest chain takes 1,157 shift cycles,
11.6 us at 100 MHz. The spare flops, 12 in each tile and 72 at the top, are
on no chain (section Spare cells). The scan shift simulations of run 073
shift every chain of both levels at these lengths.

Spare cells
-----------

Both levels hold groups of spare cells for a metal-only change: six groups
in each tile and 36 in the top's rows (spine, west end and east end), so that
every point of a level's rows lies within 40 um of a group (25.8 um in the
tile and 34.4 um at the top, by the spare check). The
specification's section Sizes and margins gives the grid and the content.
A group holds two NAND2, two NOR2, four
inverters, a buffer, an AOI22, an OAI22 and two scan flops, with a TIELO and
a TIEHI that tie every input. Outputs are open. The cells were placed and
fixed before the design's cells, and the repair leaves them alone.

Every name starts with ``spare_``, followed by the group's grid column and
row: cells are ``spare_CC_RR_KIND_I`` (``spare_01_00_nand2_1``), the ties
``spare_CC_RR_tielo`` and ``spare_CC_RR_tiehi``, and their nets
``spare_CC_RR_low`` and ``spare_CC_RR_high``. The hand-off holds a map of each
level (``mdet_tile_spares.tsv``, ``mdet_spares.tsv``) with every spare cell's
group, cell and lower left corner in um, written from the routed DEF by the
spare check. The tile's map is in the tile's own coordinates, and each copy's
place and orientation at the top give its spares' places on the chip. A
change that uses a spare takes its inputs off the tie net and wires its
output; the rest of the group stays tied.

The spare flops are on no scan chain. Their clock pins are tied low, since
no clock net reaches them until a change wires one, and a flop without a
clock cannot shift, so on a chain it would break the chain. Their SE and SI
pins are tied low too. A change that makes a spare flop functional gives it
a clock, and can also put it on a chain with a further metal change; left
off, it is untested by scan.

Release 2.2
-----------

Release 2.2 is a new layout run of the top from its RTL, which holds the
core reset's one synchronizer that release 2.1 made as a metal-only change
of release 2.0's routed top. A chip team that placed release 2.1 sees these
differences:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2
     - Release 2.1
   * - LLR of a bit whose smallest metric at 0 is 0 and at 1 saturated
     - plus the clip
     - minus the clip
   * - Channels with ``chan_valid`` held high
     - one every 128 cycles
     - one every 129 cycles
   * - The core's ring values during a ring reset of two ``ring_clk``
       cycles
     - kept until the node's first apply
     - the reset values could be taken about two ``ring_clk`` cycles
       before it
   * - Flops that ``ring_rst_n`` reaches
     - the ring node's synchronizer only, on ``ring_clk``
     - also a synchronizer on ``core_clk``
   * - Reset at the ports
     - ``chan_ready``, ``vec_ready``, ``prior_ready`` and ``llr_valid`` fall
       at the third ``core_clk`` edge after ``core_rst_n`` asserts and may
       rise again from the third edge after it releases, the same edge for
       every port
     - the same
   * - Top layout
     - placed and routed again from the RTL (run 073), with the same
       outline, floorplan, pins and tile; 22 launching scan flops take
       their LVT twins to meet the crosstalk bound
     - release 2.0's routed top with a metal-only change
   * - Top spare cells
     - all 540 free
     - 539 free, ``spare_08_02_tiehi`` used by the change

Hand-off views
--------------

``make handoff`` writes both levels' views of release 2.2 into
``build/handoff``, 17 files for each level and 34 in all, with
``LISTING.tsv`` naming each file's level, corner, release, source commit
and checksum. The tile's files are release 2.0's. ``make handoff`` writes
release 2.1's views at its release commit 398d3a6 and release 2.0's at
be42983. Releases 1.1 and 1.0 are rebuilt from their release commit
4ca3c46, where ``make handoff`` writes release 1.1's views and ``make
handoff-1.0`` release 1.0's.

.. list-table::
   :header-rows: 1

   * - Files (each level)
     - Corner
   * - Routed database and DEF, GDS, LEF, routed netlist
     -
   * - Liberty
     - SS, TT, FF
   * - SPEF
     - maximum RC with SS, minimum RC with FF (one extraction, since the
       kit's rules hold one RC corner)
   * - SDC of each mode
     - SS, FF
   * - Clock insertion at every flop
     - SS and FF
   * - Spare cell map (``mdet_tile_spares.tsv``, ``mdet_spares.tsv``)
     -

The SRAM views are typical-only, so timing, power and IR drop that rest on
them are estimates.

What to check again at the chip
-------------------------------

- A neighbour balanced above 595 ps at SS, or one whose tree does not scale
  with ours at FF. The core port setup margin is 59.9 ps at SS
  (``prior_llr``), and the hold margin 34.6 ps at FF (``llr_data``).
- A bump pitch coarser than 50 um on M9, or feed points elsewhere.
- Crosstalk. The project bounds it with the extracted coupling capacitance
  (setup at SS with every coupling capacitance doubled, hold at FF with
  none), at every endpoint of both levels and at every core port (run
  073). The top keeps 1.3 ps of setup and 5.5 ps of hold under it, and
  the core ports 70.4 ps of setup and 16.4 ps of hold against the
  neighbours. The tile meets its setup bound with 0.0 ps to spare and
  keeps 3.4 ps of hold. A chip's own noise analysis, with the neighbours'
  wires, should judge these small margins.
- The port stage of revision 2.0 (interface, section Streams).
  ``chan_ready`` is high at most every other cycle, also while the QR
  update is free, so a channel source must not expect it to stay high.
  With ``chan_valid`` held high a channel moves every 128 cycles.
  ``llr_ready`` drives only the port stage beside the east pins (the LLR
  port register's clock gates, the port's and the skid's valid flops and
  the credit flop), and keeps 63.1 ps of setup at SS. Each LLR output
  comes from its port register through an inverter, three to six hold
  buffers and its output buffer (``BUFx2`` or ``BUFx4``), which drives the
  pin. This takes 349.8 ps from clock pin to pin at SS on the worst setup
  path (``llr_data[8]``) and 109.5 ps at FF on the worst hold path
  (``llr_data[139]``).
- Spare cells. A metal-only change at the chip uses the spares of the
  level it changes, at the places that the level's spare cell map gives.
  The tile's map is in the tile's own coordinates.
- The SRAMs' timing and power with characterized views.
