Run record 009: crosstalk ECO and release 1.1
==============================================

Runs 035 to 045 in ``runs.csv``. Release 1.0 met the flat timing's nominal
checks but not its crosstalk bound at the top (run 032). Release 1.1 is one
ECO round on release 1.0's routed top, built by ``eco/xtalk`` on top of the
unchanged 1.0 flow, with its own sign-off configuration
(``signoff/mdet_xtalk.toml``). The tile is not changed.

The bound's misses on release 1.0
---------------------------------

The bound times setup at SS with every coupling capacitance counted twice
and hold at FF with none, in flat timing of the top with every tile. On the
layout of run 032 it showed four classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
   * - Feed paths (``prior_word``, ``y_word``) into the tiles of
       orientations 1 and 3, setup at SS
     - 59
     - -45.9 ps
   * - Minima from the tiles into the cluster registers, setup at SS
     - 8
     - -4.7 ps
   * - ``chan_r`` inputs into ``u_qr.u_scaled``, hold at FF
     - 6
     - -3.8 ps
   * - Core outputs against the neighbours at their nominal latency, hold
       at FF (``llr_data``, ``vec_ready``, ``prior_ready``)
     - 59
     - -17.8 ps

Feed paths
----------

The worst path runs from ``u_center.u_operands.q[245]`` to
``prior_word[53]`` in tile 1 of orientation 3::

    launch clock 586.8 ps, capture clock 523.0 ps, data 824.3 ps in 10 cells
    top:  QN 673.7 ps -> tile pin 1165.3 ps   491.6 ps in 7 cells, drivers INVx2 to BUFx5, slews up to 162 ps
    tile: tile pin -> D 1411.0 ps             245.8 ps: input BUFx2 118.9 ps into 23.6 fF, two hold buffers 111.0 ps

Three cures were weighed. In the tile, a stronger input buffer would take
tens of picoseconds off every copy, but the tile meets the bound alone
(+9.5 ps against its own budgets), its hold buffers behind the input are
there for its input hold budget, and any change there needs a new tile,
new views for all sixteen copies and the tile's sign-off again. In the
top's bus, the drivers are small for nets of 40 to 60 fF at twice the
coupling, and sizing them has room. What decided it was what the top's
repair reads for the tile. Release 1.0's ECO repaired these paths against
the tile's nominal timing view and saw them met (-0.1 ps). A tile view
written the same way but from the tile's parasitics with the coupling
doubled at SS (and removed at FF), one corner a session, makes the top's
ECO session show the flat timing's figure exactly::

    xtalk_before ss setup_wns_ps -45.9 setup_tns_ps -993.1

So the cure went into the top's bus, with the tile read through its bound
views. One setup repair sized 105 cells (79 up, 10 down, 16 to another
threshold voltage) and took the session's worst slack to +1.8 ps; after
routing it was +0.3 ps, and the flat timing shows every feed path met.

Minima paths and ``chan_r`` hold
--------------------------------

The eight minima paths start in a tile's ``u_minima.min_data`` and end in a
cluster register, so the bound view of the tile shows their inside part as
well, and the same setup repair closed them.

The six ``chan_r`` inputs missed by 3.8 ps in the flat timing but showed
+4.2 ps in the layout tool. The SDC counts the port budgets from the
register nearest the mean clock arrival (``at_mean_arrival``). Over the
whole chip that register lies in a tile, 273.2 ps into the clock at FF
without coupling, while the top's session, which sees the tiles as views,
takes a top register at 285.0 ps. The ECO moves the core inputs' hold
budgets by the difference (-11.8 ps) for its repair, and hold repair then
mended the six ends: the flat timing's hold under the bound went from
-3.8 ps to +1.2 ps, in both modes.

Core outputs
------------

The outputs' hold is judged against a neighbour clocked at its nominal
latency at FF (368.7 ps), while our own tree runs without coupling and
launches about 27 ps earlier than nominal (port registers' mean 297.3 ps
against 324.2 ps). The ECO times the outputs' hold budgets against such a
clock. Every attempt ran into the same outputs' setup at SS under the bound,
where the SDC's budget leaves ``llr_data`` 0 to 25 ps, while an output's
register-to-port delay is about 380 ps at SS and 84 ps at FF.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Output hold at FF, no coupling
     - Output setup at SS, coupling doubled, SDC budget
   * - 1. Hold repair guarded by setup as the layout tool counts it
       (run 035)
     - -17.7 ps, 40 outputs
     - met; the flat timing's worst setup under the bound was -0.6 ps at
       two other ends, before the setup repair aimed 2 ps past zero
   * - 2. The outputs' setup counted as the flat timing counted it on
       release 1.0 (9.0 ps more room) (run 036)
     - -17.7 ps, 31 outputs
     - -21.5 ps, 70 outputs
   * - 3. Hold repair allowed to break setup (run 037, layout tool only)
     - +0.1 ps, 39 buffers
     - -33.7 ps
   * - 4. Setup repair of the outputs against a budget 40 ps tighter, then
       hold repair (run 038, layout tool only)
     - -19.0 ps
     - 7 ps gained before hold repair, -32.8 ps against the tight budget

Release 1.1 keeps attempt 1's rule with the ``chan_r`` change above. It
mends hold at ``vec_ready``, ``prior_ready`` and 20 of the ``llr_data``
outputs, and 39 ``llr_data`` outputs still miss by up to 17.7 ps. The class
stays in ``signoff/pending`` as ``crosstalk_output_hold``.

The flat timing of release 1.1 then shows 64 ``llr_data`` outputs below
zero in setup under the bound, worst -13.3 ps, which release 1.0 did not.
Their data paths are release 1.0's but for 19 outputs that the hold repair
slowed by up to 24.6 ps. The rest of the change is the reference register:
the flat session's ``at_mean_arrival`` now takes a tile register whose
common clock path with the output registers is 23 ps shorter, so every
output's required time is 22.5 ps earlier. Against the neighbours' clock at
595 ps the same outputs keep 44.5 ps. This stays in ``signoff/pending`` as
``crosstalk_output_setup``.

The ECO round
-------------

``eco/xtalk/eco.tcl`` reads release 1.0's routed top and its extracted
parasitics with the coupling doubled at SS and removed at FF, and the
tile's bound views. It repairs setup, then hold in both modes at the ends
that miss (each aimed 2 ps past its miss), with no cell moves, no buffer
removal, no logic rebuilt and no clock cell touched. Every unchanged cell
is locked through the legalization. The round then routes incrementally,
fills the rows, and extracts.

.. list-table::
   :header-rows: 1

   * - Frozen check (sign-off, against release 1.0's database)
     - Figure
   * - Logic, ports, pins, outline, clock tree
     - unchanged
   * - Cells added
     - 9 (hold buffers)
   * - Cells resized
     - 120
   * - Cells moved
     - 24, all listed under ``except``: 23 resized cells that grew past
       the free sites beside them (most moved one or two sites, none more
       than 2.1 um), and ``output19835``, which keeps its size but was
       moved during the repair
   * - Cells removed
     - 0
   * - Nets rerouted
     - 792

The round takes under a minute and rebuilds byte for byte.

Before and after
----------------

Release 1.0's figures are those of run 032; release 1.1's are from its own
runs, named in each row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 032)
     - Release 1.1
   * - Sign-off setup at SS / hold at FF (top)
     - +23.8 / +9.3 ps
     - +23.8 / +9.3 ps (run 044)
   * - Flat timing setup at SS / hold at FF
     - +11.3 / +9.2 ps
     - +11.3 / +9.7 ps (run 039)
   * - Core ports against the neighbours: setup at SS / hold at FF
     - +5.5 / +19.1 ps
     - +5.5 / +30.5 ps (run 039)
   * - Insertion over every flop, skew
     - 512.3 to 566.4 ps, 54.1 ps
     - the same (run 039)
   * - Power on the workload (TT)
     - 174.1 mW
     - 174.1 mW (run 044)
   * - IR drop VDD / VSS
     - 1.68% / 1.47%
     - 1.68% / 1.47% (run 042)
   * - SLVT share of the top's cells / of all cells
     - 9.1% / 11.2%
     - 9.1% / 11.2% (run 039)
   * - Top cells (without fill and taps) / cell area
     - 56,335 / 7,378.9 um2
     - 56,344 / 7,381.9 um2
   * - Bound: setup at SS, coupling doubled
     - -45.9 ps, 67 ends
     - -13.3 ps, 64 ends, all ``llr_data`` (run 039)
   * - Bound: hold at FF, no coupling
     - -3.8 ps, 6 ends
     - +1.2 ps (run 039)
   * - Bound: outputs' hold against the neighbours
     - -17.8 ps, 59 outputs
     - -17.7 ps, 39 outputs (run 039)

Sign-off of release 1.1
-----------------------

The first whole run of ``signoff/mdet_xtalk.toml`` with ``--record`` (run
040) and the first release run (run 041) ran side by side with four DRC
draws. Memory ran out: the kernel stopped the release run after 16 minutes,
and the recording run was stopped by hand after 28 minutes so that the
release could run again. Two whole top runs and four DRC draws need more
than the machine's 47 GB.

The release bars then ran alone on the ECO layout (run 042, 115 minutes),
on the sources of commit d2c3304, beside a recording run limited to the
checks whose figures are recorded (run 044, ``--only bench,size,placement,
routing,power,slack,constrained,exceptions --record``, 89 minutes). The
release's record check read the figures that run 044 had written
(commit 4ca3c46)::

    SIGNOFF PASS mdet_xtalk: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (run 042)
     - Release 1.1
   * - Setup at SS / hold at FF
     - +23.8 ps (``u_rotator.ca_re[2]`` to ``u_rotator.low_y_im[15]``, as
       in release 1.0) / +9.3 ps
   * - IR drop VDD / VSS
     - 1.676% / 1.468%
   * - Power on the workload (TT)
     - 174.1 mW
   * - Clock skew (sign-off)
     - 58.0 ps
   * - Frozen: logic, ports, pins, outline, clock tree, placement
     - 0 changes outside the 24 listed cells; 9 added, 120 resized,
       0 removed
   * - DRC
     - 0 violations in 432 windows, 215,923 markers of the 15 rules that
       stock blocks break

From a clean clone of d2c3304 with an empty build folder, ``make
xtalk-gds xtalk-views`` rebuilt release 1.0's layout and the ECO in
12 minutes, byte for byte the ones signed off here, and ``make handoff``
then wrote release 1.1's 32 hand-off files in 5 minutes with the hand-off
SDCs read back (run 043).

Further DRC draws
-----------------

The sign-off command's DRC judges 432 of the die's 2,160 windows of 10 um
in each draw. Four more draws of the ECO layout ran with ``--only drc
--seed N``, each with its own folder (run 045; seed 2 at three cores beside
the sign-off runs, seeds 3 to 5 at four cores each, side by side, about
90 minutes a draw). ``scripts/drc_windows.py`` places each judged window on
the die from its clip and sums up the share of the die that the draws
cover.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Share of the die
     - Added by the draw
     - Violations
     - Markers of stock rules
   * - sign-off (run 042)
     - 432
     - 19.4%
     - 19.4%
     - 0
     - 215,923
   * - seed 2
     - 432
     - 19.2%
     - 9.3%
     - 0
     - 218,354
   * - seed 3
     - 432
     - 19.4%
     - 7.1%
     - 0
     - 219,752
   * - seed 4
     - 432
     - 19.4%
     - 5.6%
     - 0
     - 224,532
   * - seed 5
     - 432
     - 19.3%
     - 4.2%
     - 0
     - 218,164

The five draws judged 2,160 windows, of which 1,048 are distinct, and
together cover 45.5% of the die. About half of each draw's windows are
those of the sign-off draw (216 of seed 2's 432 lie within 2 um of one), so
each further draw adds less. No draw found a violation, so nothing needed
a fix. The markers are of the 15 rules that stock blocks break too, which
the command does not judge. The first attempt at the four draws ran out of
memory beside the sign-off runs (runs 040 and 041).

Not run
-------

The whole sign-off of release 1.1 with ``--record`` was not run to its
end (run 040); its figures were recorded by run 044 and its checks passed
in the release run 042. ``make signoff``, which now rebuilds both releases
and signs off each, was not run from a clean checkout this time. Its ECO
parts ran one by one (runs 039 and 042 to 044), and release 1.0's parts
last ran in run 032, whose layout the clean clone of run 043 rebuilt byte
for byte. The tile was not signed off again, since the ECO
does not change it. Nothing here analyses crosstalk beyond the bound, and
the SRAMs' typical-only views make every figure that rests on them an
estimate.
