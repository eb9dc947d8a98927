Top routing closure and second whole sign-off
=============================================

Runs 022 to 029 in ``runs.csv``. The top with the frozen RTL through a clean
detailed route, the ECO round, the own checks and a whole run of the
sign-off command.

Why the route stalled (runs 019 to 022)
---------------------------------------

The last global route kept from commit b514576, that of run 021, held
10,165 cells in the window around R store 0 (x 100 to 150 um, y 90 to
180 um; run 019's record counted 10,040). By their names, 4,588 came from
the layout tool's buffering for timing and slew, 1,435 from hold repair and
89 from the clock stage; about 1,500 were buffers of BUFx8 to BUFx16f. The
record of runs 019 to 021 took the crowd for input hold buffers; it was
mostly the placement's buffers.

Without a timing aim the layout tool still buffers the nets that it judges
exposed to switching neighbours: resets, the tiles' inputs and the wires
over the tiles. No limit of the specification asks for these. They took the
repair inside global placement from +58% to +97% of the movable area. The
top's global placement now turns them off through the tool layer's
settings for that stage (``PNR_TOP_GPL_SETTINGS``); the setting is kept in
the design for every later stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit b514576
     - Run 022 (commit 5dc685b)
   * - Global placement: cells of the top, of them named as buffers for
       timing
     - 56,236, 14,528 (rebuilt for the picture of 499f3df)
     - 53,451, 12,162
   * - Window around R store 0 after global route: cells, BUFx8 to BUFx16f
     - 10,165, about 1,500 (run 021)
     - 6,185, 148
   * - Placement: worst slack at SS before the clock tree
     - not kept
     - -116.6 ps (rotator), met from global route on
   * - Global route: setup SS / hold FF
     - not kept
     - +19.4 ps / +10.6 ps
   * - Detailed route
     - 241 violations left after 30 min (run 019)
     - no violation, 83 s
   * - Extracted route: setup SS / hold FF
     - none
     - +20.8 ps / +10.8 ps

Core inputs against the neighbours' clock (runs 023 and 024)
------------------------------------------------------------

On the first clean layout the flat timing check failed one item: port setup
against the neighbours' registers at 595 ps, -5.7 ps from ``chan_valid``
into ``u_qr.u_scaled.q[12]``, through four hold buffers that global route's
repair had put there. The SDC counts the input budgets from the late
arrival at our register nearest the mean (568.5 ps on that layout), so the
flow saw 26.5 ps more room than the check. The ECO round now repairs setup
with the core inputs' budgets later by that gap plus 5 ps, and goes back to
the SDC's budgets before routing (``set_neighbour_inputs`` in
``flow/mdet/backend.tcl``): 13 cells were resized, and the check passed at
+5.3 ps (commit aa1980d).

First whole run on it, stopped (runs 026 and 027)
-------------------------------------------------

A whole run on the layout of commit aa1980d was stopped after about 47
minutes, once two checks had failed; its lines on these and on slack were::

    FAIL  crossings    5 of 6 items passed
        fail synchroniser/u_config.core_need: u_config.core_need to
        u_ring.u_need_sync.stage[0]: stage 1 of 2 (u_ring.u_need_sync.stage[0])
        must feed one flip-flop of its own clock and nothing else, and feeds
        scan_out[87], u_ring.u_need_sync.stage[1]
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst rebuffer521/A 0.3315 ns
        (at most 0.32), rebuffer575/A 0.3212 ns (at most 0.32)
    PASS  slack        36 of 36 items passed

Passed before it stopped: lock, size, structure, design, equivalence, bench
(16 runs), coverage, gate simulation, grid, the RTL check, placement, LVS,
mutants, power, parasitics, slack and corners.

- Crossings. The ring chain ended on the first stage of the ring node's
  need synchronizer, which then fed the ``scan_out[87]`` port too. The top's
  stitcher now ends a chain on the last flop before a first stage (commit
  3463152; the ring chain ends on ``u_ring.shadow_clip[6]``). The
  ring crossings were unlisted in run 015, which is why that run did not
  show this.
- Slew. With the chains mended, sign-off's slack, electrical and crossing
  checks alone (run 027) passed crossings and slack (setup +23.8 ps, hold
  +9.3 ps) and read 17 pins over the slew limit, all on the scan enable
  tree (worst 0.404 ns against 0.32 ns). Either mode holds scan enable at
  a constant, and the layout tool then shows no slew on that tree (0.225 ns
  at the worst pin). The ECO's slew repair now runs with scan enable free,
  where the same pin reads 0.442 ns, in up to three rounds (commit
  240224f): five buffers, and no pin above 80% of its limit.

Repeatability (run 025)
-----------------------

The top was rebuilt from synthesis in a second build folder at commit
c2ab931, at the pinned thread counts: the synthesized netlist, the placed
DEF, the ECO DEF, its netlist and its SPEF came out byte for byte the same.

Equivalence of the routed top
-----------------------------

The sign-off command's RTL check passes, with the note that 427 of its
27,964 compare points (in ``u_issue.u_scale``) rest on 20,000 random cycles,
not on a proof. ``make equiv-top`` proves the ECO netlist equal to the RTL
with the tile as a box and scan off, in 19 s with a full certificate; a
tile netlist with one AND2 drawn as OR2 fails the same runner
(``check-faults-backend``).

Whole sign-off of the top (run 029)
-----------------------------------

The run read the layout of commit 240224f with the tile's run of commit
5590d15 (run 017), took 2 h 20 min with four jobs beside other work, most
of it in DRC, and recorded its figures::

    PASS  crossings    6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
        (drop/VDD: 1.8636 % (at most 2), 13 mV at u_vecstore.u_macro;
         drop/VSS: 1.4769 % (at most 2), 10.3 mV at u_priorstore.u_macro)
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=195.08 period_ns=0.889 setup_slack_ns=0.023782
             hold_slack_ns=0.00929 ...
    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt,
             faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015 (layout of f808504)
     - Run 029 (layout of 240224f)
   * - Setup SS / hold FF, sign-off
     - +29.1 ps / +3.1 ps
     - +23.8 ps / +9.3 ps
   * - Flat setup SS / hold FF; port setup SS against 595 ps
     - +9.7 ps / +7.9 ps; +7.1 ps
     - +11.3 ps / +9.6 ps; +5.5 ps
   * - Insertion over every flop of the chip; skew (clock report)
     - 521.5 to 586.6 ps; 65.1 ps
     - 512.3 to 566.4 ps; 54.1 ps
   * - IR drop VDD / VSS, tiles at their own run's power
     - 2.92% / 2.53%
     - 1.86% / 1.48%
   * - Power (workload, TT)
     - 199.9 mW
     - 195.1 mW
   * - Verdict
     - SIGNOFF FAIL (crossings, ir, record)
     - SIGNOFF PASS

DRC ran its deck on 432 of the die's 2,160 windows, as the command does,
and leaves 215,740 markers of 15 rules that stock blocks break too
unjudged; the SRAMs are black boxes taken as their LEF pins. Power and IR
drop rest on the SRAMs' Liberty power plus the 3 mW per SRAM that the
locked limits of that time added (about 6.2 mW each, then listed as
``sram_power``; the corrected limits count each SRAM at its own 3.16 mW,
run record 008), so they are estimates; so are the paths through the
SRAMs' typical-only views.

Not run
-------

Flat timing, the clock report, the scan shift, the equivalence proof and
the target checks ran on the ECO database of 240224f (run 028). No second
whole run was made on the same layout, and the configuration with three
tiles per orientation is still not in the committed benches.
