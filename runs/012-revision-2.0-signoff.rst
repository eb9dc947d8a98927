Run record 012: sign-off and release 2.0
========================================

Runs 053 to 058 in ``runs.csv``. The layout of run 052 (run record
011) went to sign-off first. Two findings changed the top's ECO (run 055),
and that layout was then signed off at both levels, once by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit d7d5dde with an
empty build folder, and once under the sign-off command's release bars.

What the first sign-off found (runs 053 and 054)
------------------------------------------------

The tile passed, with its whole run and under the release bars: setup
+21.7 ps, hold +15.3 ps, 8.97 mW (28 checks in 20 minutes). The top's run
limited to the recorded checks passed them, but its hold came to +5.9 ps
against release 1.1's +9.3 ps::

    Startpoint: vec_y[37] (input port clocked by core_clk)
    Endpoint: u_input.u_vector_queue.u_port.u_word.q[37]$_DFF_P_
    ... u_transit[0].out_valid$_DFF_P_/CLK   0.3069 (reference pin)
    hold45448, input20952, hold47226, hold49137
    0.0059   slack (MET)

The ECO had taken spare hold buffers out behind the inputs until 15 ps of
hold at FF were left, judged from the chip's mean clock arrival, while
sign-off counts the budgets from its own pick among the top's registers, a
few picoseconds later at FF. The whole run from a clean checkout also
failed one pin of the scan enable tree::

    fail slew/func/SS: 1 pins over; worst rebuffer4/A 0.367 ns (at most 0.32)

The ECO's slew rounds had put one buffer half-way between two loads 520 um
apart, three times, and stopped with the net still near its limit. The ECO
now judges the hold buffers against the SDC's own reference (929 of 3,329
go, against 2,092), and gives loads more than 100 um apart a slew buffer
each (run 055). Flat timing on the new layout: port setup +54.4 ps
(``prior_llr``), port hold +39.7 ps, the crosstalk bound met.

The whole sign-off from a clean checkout (run 056)
----------------------------------------------------------

The parts that do not wait on each other ran side by side, as
``scripts/signoff.sh`` orders them. The verdict lines::

    mdet_tile: SIGNOFF PASS mdet_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    mdet: SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
        whole sign-off: 146 min
        every part passed

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - Top synthesis, tile placement, top placement
     - 0.2, 0.5, 1.4
   * - Tile clock tree, routing, ECO, GDS and views, with the bound views
     - 1.5
   * - Top clock tree, routing, bound round, ECO, GDS and hand-off views
     - 10.3
   * - Tile sign-off, beside the top's back end
     - 17.5
   * - Own checks, one after another, beside the top's sign-off
     - 11.2 (flat timing 4.8, bad inputs of the back-end checks 4.0,
       equivalence 1.3)
   * - Top sign-off
     - 127.2

The layout that the clean checkout built is byte for byte the one of the
working build, on which the own checks, the hand-off and the release ran
(checksums of both levels' ECO DEF, netlist and GDS, the top's SPEF
and its synthesized netlist).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mdet_tile``
     - ``mdet``
   * - Setup at SS (sign-off)
     - +21.7 ps
     - +31.8 ps
   * - Hold at FF (sign-off)
     - +15.3 ps
     - +10.1 ps
   * - IR drop, VDD / VSS
     - 0.35% / 0.40%
     - 1.73% / 1.51%
   * - Power on the workload
     - 8.97 mW
     - 179.2 mW

Against release 1.1
-------------------

Release 1.1's figures are from runs 032, 039, 042 and 044 and from run
record 010's sessions on its layout; revision 2.0's from run 055 and the
sign-off runs above. Cells are counted at synthesis, cell area and power by
the sign-off command.

.. list-table:: Cells at synthesis by unit, top
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Revision 2.0
   * - ``u_rotator``
     - 8,768
     - 9,058
   * - four ``u_cluster``
     - 6,554
     - 6,229
   * - ``u_qr``
     - 5,300
     - 5,418
   * - ``u_issue``
     - 4,126
     - 4,114
   * - ``u_reduce``
     - 2,876
     - 2,864
   * - top-level cells
     - 1,830
     - 1,788
   * - ``u_output``
     - 1,586
     - 1,772
   * - ``u_input``
     - 1,271
     - 1,299
   * - other units
     - 2,299
     - 2,338
   * - Top, all cells
     - 34,610
     - 34,881

The counts are the synthesis report's; the sign-off command, which leaves a
few cells out, counts 34,587 and 34,858. The rotator and the clusters moved
by about 300 cells each in opposite
directions with no change to their RTL: synthesis alone. ``u_output`` gained
the skid's selects, ``u_qr`` the channel's transfer flop and the selects
that load the scaling register under ``chan_ready``. The top has 5,948
flops in both, the tile 5,781.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2.0
   * - Cell area, tile / top (sign-off)
     - 4,872 / 7,382 um2
     - 4,926 / 8,058 um2
   * - Spare cells, tile / top
     - none
     - 102 / 612 cells with their ties
   * - Power on the workload, tile / top
     - 8.71 / 174.1 mW
     - 8.97 / 179.2 mW
   * - Latency, four / three tiles per orientation
     - 58 / 64 cycles
     - 58 / 64 cycles
   * - Flat timing, setup at SS / hold at FF
     - +11.3 / +9.7 ps
     - +4.9 / +10.2 ps
   * - Sign-off, tile setup / hold
     - +20.6 / +14.6 ps
     - +21.7 / +15.3 ps
   * - Sign-off, top setup / hold
     - +23.8 / +9.3 ps
     - +31.8 / +10.1 ps

.. list-table:: Core ports against the neighbours' registers (flat timing; ps)
   :header-rows: 1

   * - Port
     - Setup at SS, 1.1
     - Setup at SS, 2.0
     - Hold at FF, 1.1
     - Hold at FF, 2.0
   * - ``chan_index``
     - 5.5
     - 75.7
     - 86.9
     - 116.9
   * - ``chan_r``
     - 113.2
     - 61.7
     - 81.1
     - 112.6
   * - ``chan_valid``
     - 7.8
     - 67.2
     - 108.2
     - 131.7
   * - ``llr_ready``
     - 5.5
     - 56.8
     - 106.2
     - 92.9
   * - ``prior_index``
     - 76.4
     - 59.6
     - 87.3
     - 97.6
   * - ``prior_llr``
     - 69.9
     - 54.4
     - 82.8
     - 99.1
   * - ``prior_valid``
     - 12.6
     - 55.8
     - 111.8
     - 102.9
   * - ``vec_valid``
     - 76.9
     - 101.3
     - 117.6
     - 116.7
   * - ``vec_y``
     - 156.2
     - 71.6
     - 85.1
     - 116.8
   * - ``chan_ready``
     - 182.5
     - 149.8
     - 58.3
     - 67.8
   * - ``llr_data``
     - 126.7
     - 103.0
     - 30.5
     - 39.7
   * - ``llr_valid``
     - 133.1
     - 110.7
     - 48.9
     - 57.5
   * - ``prior_ready``
     - 198.7
     - 107.3
     - 47.0
     - 64.0
   * - ``vec_ready``
     - 174.7
     - 107.6
     - 44.7
     - 68.6

.. list-table:: Crosstalk bound by class (flat timing)
   :header-rows: 1

   * - Class
     - Release 1.1 (run 039)
     - Revision 2.0 (run 055)
   * - Feed paths into the tiles, setup at SS with coupling doubled
     - met
     - met
   * - Minima paths, setup
     - met
     - met
   * - Core outputs, setup against the SDC's budget
     - -13.3 ps (64 ``llr_data``)
     - met
   * - Whole top, setup at SS (coupling doubled) / hold at FF (none)
     - -13.3 / +1.2 ps
     - +1.3 / +10.2 ps
   * - Core ports against the neighbours, setup / hold
     - +24.2 / -17.7 ps (39 ``llr_data``)
     - +30.7 / +17.8 ps
   * - Tile alone, setup / hold
     - +9.5 / +0.6 ps
     - +0.0 / +3.4 ps

The release bars (run 057)
------------------------------------

``signoff run --release`` ran at both levels on the working build, whose
layout is run 055's (the clean checkout rebuilt it byte for byte). Its
``runs/signoff.csv`` then held the tile's figures from the tile's whole run
(run 053) and the top's from run 053's recorded checks on run 052's layout,
since the clean run was still going. The tile gave SIGNOFF PASS with 28
checks in 20 minutes. The top gave SIGNOFF PASS with 30 checks in 128
minutes::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=8058.4 wire_length_um=1.561e+06 power_mw=179.21
      setup_slack_ns=0.031838 hold_slack_ns=0.0101 ...
    SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures lie within 2% of run 052's record (the hold moved from +5.9 to
+10.1 ps, 0.5% of the period), and the committed ``runs/signoff.csv`` is the
whole clean run's, written on the same layout as the release. Its DRC draw
found no violation; the 204,622 markers of rules that stock blocks break too
are not judged by the command.

Not run
-------

The sign-off command's DRC judged one draw of its windows at each level;
no further draws ran on this layout. The release ran on the working build,
whose layout the clean checkout reproduced.
