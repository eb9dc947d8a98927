Integration notes
=================

These notes are for the chip team that places Molokai-MDET. The ports and
their behaviour are in the interface document; this one covers what the
block expects from its surroundings and what the hand-off holds. The
hand-off is release 1.1: the layout that the whole sign-off run 032 built at
commit 9c649d7, with one ECO round on the top against the crosstalk bound
(run 039; the tile is release 1.0's). The ECO sized 120 cells and added 9
hold buffers and left the clock tree, the pins and every other cell as they
were, so the clock and pin figures below hold for both releases. Every
figure is from release 1.1 unless a row names another run.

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
the block, as long as the latest register stays under the target; on this
layout the branches' 379 balancing buffers already put the latest register
at 571 ps at the tree's build, so none were added ahead of the root. The project's flat timing times the
core ports a second time, against a virtual clock ``neighbour_clk`` with
the core period and a latency of 595 ps at SS. At FF the latency is 595 ps
scaled by the ratio of the block's mean arrival at its port registers at FF
to that at SS (368.7 ps), on the assumption that the neighbours' trees speed
up as ours does. The port registers are the 823 flops at the end of the
core inputs' paths and at the start of the core outputs' paths.

.. list-table::
   :header-rows: 1

   * - Figure (flat timing and clock report)
     - SS
     - FF
   * - Insertion over every flop of the chip (98,377 flops on ``core_clk``)
     - 512.3 to 561.8 ps, mean 540.8 ps
     - 296.5 to 348.7 ps, mean 325.2 ps
   * - Mean arrival at the 823 port registers (midway between early and late)
     - 523.4 ps (509.4 to 535.2 ps)
     - 324.3 ps (315.9 to 337.9 ps)
   * - ``neighbour_clk`` latency
     - 595.0 ps
     - 368.6 ps
   * - Worst core port setup against the neighbours
     - +5.5 ps (``chan_index``, ``llr_ready``)
     - +189.5 ps
   * - Worst core port hold against the neighbours
     - +103.6 ps
     - +30.5 ps (``llr_data``; +19.1 ps at ``vec_ready`` in release 1.0)
   * - ``ring_clk`` insertion over its 67 flops
     - 141.2 to 142.8 ps
     -

The clock report, which takes each tile at its own report, gives 512.3 to
566.4 ps and 54.1 ps of skew at SS on both releases; the per-flop tables of the hand-off give
every flop at SS and at FF. The port setup margin is small, so a neighbour
balanced above 595 ps must be checked again.

Constraints in the hand-off
---------------------------

The committed constraints place every port budget with a helper of the
sign-off command, ``at_mean_arrival``. Over the built tree it takes, for
each clock, the rising-edge register whose arrival (midway between early
and late) lies nearest the mean of all of them, and gives that register's
clock pin to the port delays as their reference pin. The timer then counts
an input's budget from the pin's late arrival for setup and its early
arrival for hold, derates included, and credits the clock reconvergence
pessimism between the pin and the register that launches an output (13.5 ps
on ``ring_out_data[0]`` at SS), though not that of an input. A number added
to the delays of an ideal clock cannot give all of this. The former hand-off
SDCs counted from the mean arrival in that way and missed the committed
slack by up to 40.6 ps at a port.

The hand-off SDCs read no other file. Each level has one pair for SS
(``mdet.func.sdc``, ``mdet.shift.sdc``) and one for FF (``mdet.func.ff.sdc``,
``mdet.shift.ff.sdc``). The top's files are written in a session that reads
the committed constraints as flat timing does, on both levels' netlists and
parasitics, and every port delay keeps the pin that the helper chose there,
named with ``-reference_pin``. The budgets are therefore the committed ones
at that corner, and each exception carries its reason as a comment. Flat
timing counts the tiles' flops, so the pin of ``core_clk`` lies inside a
tile, and the files must be read on the netlists of both levels. Note that
the helper leaves macros out and the sign-off run reads the tiles as macros,
so there it chooses among the top's own registers. The same pins serve both
modes.

.. list-table:: Reference pins on the release 1.1 layout, with their early and late arrival
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``ring_clk``
   * - SS
     - ``gen_orient[2].gen_part[1].u_tile/u_operands.r12[64]$_DFF_P_/CLK``,
       489.8 and 567.9 ps
     - ``u_ring.ring_out_data[23]$_DFF_P_/CLK``, 130.2 and 148.7 ps
   * - FF
     - ``gen_orient[1].gen_part[0].u_tile/u_minima.readout[103]$_DFF_P_/CLK``,
       297.3 and 341.4 ps
     - ``u_ring.ring_out_data[8]$_DFF_P_/CLK``, 84.2 and 95.9 ps

The pin of ``core_clk`` moved from release 1.0's
(``gen_orient[1].gen_part[3].u_tile/u_operands.r01[120]`` at SS,
``gen_orient[3].gen_part[0].u_tile/u_operands.r01[61]`` at FF), although the
ECO left the clock tree as it was: the helper takes the register nearest
the mean, and many lie within a fraction of a picosecond of it.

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
0.5 ps. ``make check-faults-handoff-sdc`` shows the read-back failing on bad
copies, among them one that holds ``scan_in[87]`` 1 ps late:
``FAIL port scan_in[87] hold: 142.2 ps against ring_clk under the hand-off
SDC, 141.2 ps against ring_clk under the committed constraints``.

.. list-table:: Read-back of the hand-off SDCs
   :header-rows: 1

   * - Mode and corner
     - Ports compared
     - Slacks compared
     - Largest difference, release 1.1 (run 043)
     - Largest difference, release 1.0
     - Former hand-off SDCs, release 1.0
   * - functional, SS
     - 960
     - 1,742
     - 0.001 ps
     - 0.001 ps
     - 37.3 ps (``scan_in[11]`` hold)
   * - functional, FF
     - 960
     - 1,742
     - 0.001 ps
     - 0.000 ps
     - 21.7 ps (``scan_in[12]`` hold)
   * - shift, SS
     - 960
     - 1,918
     - 0.001 ps
     - 0.001 ps
     - 40.6 ps (``prior_llr[45]`` setup)
   * - shift, FF
     - 960
     - 1,918
     - 0.001 ps
     - 0.001 ps
     - 23.5 ps (``chan_r[82]`` setup)

The three ports left out are the clocks and ``scan_en``, which case analysis
holds. The table of committed slacks has three decimals, so a difference of
0.001 ps is its rounding. The former files gave the core ports in functional
mode no budget but that of ``neighbour_clk``, so their column covers the
ring, scan and reset ports alone in that mode.

.. list-table:: Worst core port slack by bus against ``neighbour_clk`` on the release 1.1 layout, from the flat timing of run 039, which the hand-off SDCs read back within 0.1 ps (ps)
   :header-rows: 1

   * - Port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``chan_valid``
     - 7.8
     - 190.9
     - 226.7
     - 108.2
   * - ``chan_r``
     - 113.2
     - 152.1
     - 291.5
     - 81.1
   * - ``chan_index``
     - 5.5
     - 182.0
     - 248.4
     - 86.9
   * - ``vec_valid``
     - 76.9
     - 279.6
     - 296.6
     - 117.6
   * - ``vec_y``
     - 156.2
     - 181.1
     - 328.6
     - 85.1
   * - ``prior_valid``
     - 12.6
     - 262.3
     - 214.0
     - 111.8
   * - ``prior_llr``
     - 69.9
     - 181.0
     - 242.1
     - 82.8
   * - ``prior_index``
     - 76.4
     - 193.5
     - 242.8
     - 87.3
   * - ``llr_ready``
     - 5.5
     - 200.5
     - 189.5
     - 106.2
   * - ``chan_ready``
     - 182.5
     - 105.0
     - 279.5
     - 58.3
   * - ``vec_ready``
     - 174.7
     - 107.5
     - 292.4
     - 44.7
   * - ``prior_ready``
     - 198.7
     - 107.1
     - 298.6
     - 47.0
   * - ``llr_valid``
     - 133.1
     - 136.1
     - 288.0
     - 48.9
   * - ``llr_data``
     - 126.7
     - 103.6
     - 290.7
     - 30.5

Under the budgets the hand-off now carries, on the release 1.0 layout, the
ring ports keep at least 1,144 ps of setup and 47.9 ps of hold (at FF), the scan inputs 16.8 ps of
hold at FF (the former files showed 38 ps), the resets over 620 ps against
their 889 ps bound, and the core ports 32.7 ps of setup at SS and 9.2 ps of
hold at FF against the reference pin.

The tile's hand-off SDCs are its committed constraints resolved on the
routed tile and written as plain SDC, so their port delays always kept the
reference pin. The helper chooses another pin at FF, though
(``u_pipeline.slice1[91]$_DFF_P_/CLK``, against
``u_operands.r33[8]$_DFF_P_/CLK`` at SS), and the one file that served both
corners was up to 0.7 ps off at FF. Each corner now has its own file
(``mdet_tile.func.ff.sdc`` and ``mdet_tile.shift.ff.sdc`` for FF), and read
back alone, each gives every one of the tile's 631 ports the slack written
at its corner.

Resets
------

Both resets are asynchronous at the pins and synchronized inside on both
edges. Each clock must run while its reset is asserted, for at least two
cycles of that clock, so that the reset takes effect. The two domains may be
reset apart; the interface document says what each reset alone does. The
core reset has three synchronized copies, each with its own two stages, and
a bench releases them a cycle apart in every order with traffic waiting.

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

.. list-table::
   :header-rows: 1

   * - Level
     - Power on the workload (TT)
     - IR drop, VDD / VSS
     - Limit
   * - ``mdet_tile``, each of 16
     - 8.71 mW
     - 0.40%
     - 1%
   * - ``mdet``, tiles and SRAMs included (release 1.1, run 042)
     - 174.1 mW
     - 1.68% / 1.47%
     - 2%

A package with a coarser bump pitch must be checked again.

Scan
----

In shift mode both clocks run at 100 MHz and ``scan_en`` is 1. The 88 chains
have their own ``scan_in`` and ``scan_out`` ports. Chains 0 to 79 run through
the tiles, five each of 1,153 to 1,157 flops; chains 80 to 86 run through the
top's core logic (835 to 841 flops) and chain 87 through the ring node
(67 flops, on ``ring_clk``). The longest chain takes 1,157 shift cycles,
11.6 us at 100 MHz.

Hand-off views
--------------

``make handoff`` writes both levels' views of release 1.1 into
``build/handoff``, with ``LISTING.tsv`` naming each file's level, corner,
release, source commit and checksum. The tile's files are release 1.0's,
since the ECO did not touch the tile. ``make handoff-1.0`` writes release
1.0's views into ``build/handoff-1.0``.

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

The SRAM views are typical-only, so timing, power and IR drop that rest on
them are estimates.

What to check again at the chip
-------------------------------

- A neighbour balanced above 595 ps at SS, or one whose tree does not scale
  with ours at FF: the core port setup margin is 5.5 ps.
- A bump pitch coarser than 50 um on M9, or feed points elsewhere.
- Crosstalk. The project bounds it with the extracted coupling capacitance
  (setup at SS with every coupling capacitance doubled, hold at FF with
  none). Release 1.1 meets the bound everywhere but at the core outputs:
  39 ``llr_data`` outputs miss hold by up to 17.7 ps against a neighbour
  held at its nominal latency while our tree runs without coupling, and
  64 miss setup under the bound against the SDC's budget by up to
  13.3 ps (against the neighbours' 595 ps they keep 44.5 ps). A chip's own
  noise analysis, with the neighbours' wires and the decoder's real clock
  arrival, should judge these.
- The SRAMs' timing and power with characterized views.
