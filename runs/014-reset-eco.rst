Run record 014: the reset ECO on release 2.0's routed top
=========================================================

Runs 061 to 065 in ``runs.csv``. Release 2.1 fixes the failure of run
record 013 as a metal-only change of release 2.0's routed top. The tile is
not touched.

The change
----------

Release 2.0's core reset has three synchronizers side by side at the
spine's middle (the first stages at 392.5, 392.6 and 432.5 um across), whose
second stages stand at the core's reset tree root, at the west ports (38.9
um) and at the east port (746.6 um). Each first stage drives its second
stage through an inverter, since the flops have an inverted output only,
and the west and east inverters drive buffered routes of about 350 um.

The RTL change (``eco/reset/rtl.patch``) keeps one synchronizer and
registers all three copies from its second stage. It maps onto the layout
without a new cell:

.. list-table::
   :header-rows: 1

   * - Pin
     - Before
     - After
     - Why
   * - ``u_core_reset.g_copy[1].meta`` D
     - the pin's buffer (``net863``)
     - the first stage's inverter (``u_core_reset._04_``)
     - the west copy's first stage becomes the second stage, 6 um from the
       first
   * - ``u_core_reset.rst_n_out[0]`` D
     - ``u_core_reset._04_``
     - the second stage's inverter (``u_core_reset._05_``)
     - the core copy is registered from the second stage
   * - ``rebuffer10492`` A (the east route's first buffer)
     - the east first stage's inverter (``u_core_reset._06_``)
     - the west route's first buffer, a BUFx8 beside the second stage
       (``net10489``)
     - the east copy is registered from the second stage
   * - ``u_core_reset.g_copy[2].meta`` D
     - ``net863``
     - the high tie of spare group ``spare_08_02``, 10.5 um away
     - the freed first stage samples the pin no longer

The west copy's route already started at the second stage's inverter, so
it is kept. Every cell is found by query (the first stages by name, each
inverter as the one inverter on its first stage's output, the west route's
buffer as the one buffer on the second stage's inverter output, the tie as
the nearest spare group's), and the ECO stops if any is not found as
expected. The freed first stage and its inverter stay in place, clocked,
with no functional load; the first stage stays in its scan chain.

``eco/reset/eco.tcl`` makes the change in one session from release 2.0's
``eco.odb``, after ``sha256sum -c`` has held that database, its DEF,
netlist, parasitics and GDS, and the tile's views and GDS to release 2.0's
checksums (run 056, ``eco/reset/release-2.0.sha256``). It destroys the
wires of the six nets whose pins changed and routes them again with the
incremental global router and the detailed router, which found no
violation. No cell is moved, resized, added or removed: the DEF's
components, special nets and pins are byte for byte release 2.0's, and the
other 66,481 nets' wiring too.

.. list-table::
   :header-rows: 1

   * - Net
     - Routed before (um)
     - Routed after (um)
   * - ``net863`` (pin buffer)
     - 55 on M2 to M4
     - 37 on M2 to M6
   * - ``u_core_reset._04_``
     - 0.5 on M2, M3
     - 7 on M2, M3
   * - ``u_core_reset._05_``
     - 0.4 on M2
     - 7.5 on M2 to M4
   * - ``u_core_reset._06_``
     - 38 on M2 to M5
     - none (no load)
   * - ``net10489`` (west route, now also east)
     - 121 on M3 to M5
     - 227 on M3 to M7
   * - ``spare_08_02_high``
     - 3.3 on M2, M3
     - 12.5 on M2, M3

The first mapping drove the east copy's inverter from the second stage,
53 um away. Nominal timing met with 136 ps of setup into the east copy, but
the flat timing's crosstalk bound missed it by 36.6 ps: the SDFHx1 second
stage and the INVx1 took 160 and 152 ps with every coupling doubled. A
second mapping fed the east route straight from the second stage's
inverter, 91 um from it; its nominal setup into the east copy fell to
128.6 ps, and it was stopped before its bound session. The third, above,
drives the east route from the west route's BUFx8.

Figures
-------

Release 2.0's routed top before the change (``eco/reset/start.tcl``, run
061). The spread is each first stage's data arrival from the pin less its
clock arrival::

    ss u_core_reset.g_copy[0].meta pin_to_d_ps 141.0 clock_ps 561.8 offset_ps -420.8
    ss u_core_reset.g_copy[1].meta pin_to_d_ps 140.7 clock_ps 561.8 offset_ps -421.1
    ss u_core_reset.g_copy[2].meta pin_to_d_ps 137.8 clock_ps 560.2 offset_ps -422.4
    ss spread_ps 1.6
    ff spread_ps 1.1

A pin edge that falls in a window of 1.6 ps at SS (1.1 ps at FF) around a
clock edge is taken at different edges by release 2.0's copies, besides
any metastable first stage. Release 2.1 has one first stage, so its
copies cannot differ.

The reset nets after the change (``eco/reset/reset_paths.tcl``, setup at
SS and hold at FF, in each mode; run 062):

.. list-table::
   :header-rows: 1

   * - Into
     - Setup func (ps)
     - Hold func (ps)
     - Setup shift (ps)
     - Hold shift (ps)
   * - second stage ``g_copy[1].meta``
     - 686.5
     - 44.9
     - 9797.5
     - 44.9
   * - core copy ``rst_n_out[0]``
     - 667.7
     - 52.4
     - 9732.2
     - 52.4
   * - west copy ``rst_n_out[1]``
     - 239.5
     - 180.8
     - 9319.9
     - 180.8
   * - east copy ``rst_n_out[2]``
     - 164.2
     - 200.9
     - 9247.1
     - 200.9

The project's checks on the ECO layout (run 062, each into
``build/mdet_reset/checks``) give release 2.0's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 055)
     - Release 2.1 (run 062)
   * - Flat setup at SS / hold at FF
     - +4.9 / +10.2 ps
     - +4.9 / +10.2 ps
   * - Port setup at SS / hold at FF against the neighbours
     - +54.4 (``prior_llr``) / +39.7 ps (``llr_data``)
     - +54.4 / +39.7 ps
   * - Bound: top setup, hold, outputs' hold
     - +1.3, +10.2, +17.8 ps
     - +1.3, +10.2, +17.8 ps
   * - Bound: tile setup, hold
     - +0.0, +3.4 ps
     - +0.0, +3.4 ps
   * - Clock insertion and skew (clock report)
     - 519.7 to 571.9 ps, 52.2 ps
     - 519.7 to 571.9 ps, 52.2 ps
   * - Scan shift
     - 88 chains
     - 88 chains, longest 1,157 flops
   * - Equivalence with the RTL
     - 2.0
     - 2.1's, equivalent

Each port's worst slack moved by 0.4 ps or less (the table in run record
015); the re-extraction changes the coupling beside the six nets only.
The equivalence proof of the ECO netlist with release 2.1's RTL, guided by
release 2.1's synthesis, had not ended after 10 minutes of its hour; guided
by release 2.0's synthesis, whose cell names the ECO netlist keeps, it
ended equivalent in a minute. A first RTL patch named the synchronizer's
stages ``meta`` and ``synced``, and the proof found no relation between
the registers (inconclusive), so the patch keeps release 2.0's names.

The spare check, given the ECO's list of used cells, passes with one cell
used (``spare_08_02_tiehi``) and 539 still free; without the list it fails
on that group's ties.

Sign-off checks before the whole run
------------------------------------

On the working build (run 063) the sign-off command passed lock,
structure, design, bench (16 items, the patched bench), crossings (6),
frozen (7 of 7), gatesim (24) and rtl (7; 424 of 27,962 compare points of
``u_issue.u_scale`` rest on 20,000 random cycles, as in release 2.0). Its
equivalence check, comparing the ECO's netlist with the whole resynthesis
of release 2.1's RTL, was stopped; in the first whole run from a clean
checkout (run 064, at commit f3f726f) it ended in error after 2,640 s::

    ERROR equiv        5 of 6 items passed, 2640 s
            error registers: 130 of 5948 registers' next states are undecided:
            u_qr.u_vectoring.partial1_low[10], ... and 125 more

The whole resynthesis had restructured units whose RTL did not change
(cells by unit against release 2.0's synthesis: the rotator 9,058 to
8,910, the issue unit 4,114 to 4,185, the clusters by up to 30), while the
ECO's netlist keeps release 2.0's cells, and the check could not decide the
vectoring unit's products between the two. ``eco/reset/splice_unit.py``
now writes the netlist that the check reads: release 2.0's synthesized
netlist with the reset unit's cells (7 for 9) from release 2.1's
synthesis, joined to the rest by instance and pin. The project's
equivalence checker proves it, and the whole resynthesis, equal to release
2.1's RTL in under a minute each (``make reset-equiv-synth``), and the
sign-off command's check then passed in 81 s (run 065). Run 064 was
stopped there; the tile's sign-off and the own checks in it had passed.
