Run record 016: release 2.2, a new layout run of the top
=========================================================

Runs 069 to 074 in ``runs.csv``.

Three defects of release 2.1 were reproduced from the ports and written as
runs of the top's bench before the RTL changed (commit c9ce6a9). On release
2.1's RTL (run 069)::

    FAIL +test=llr_limits: cycle 266: pair 1 (index 41): LLR mismatch: B18 got -41 expected 41
    FAIL +test=channel_rate: cycle 264: channel 2 (index 47) accepted 129 cycles after the previous channel, expected 128
    FAIL +test=ring_reset_short: cycle 3290: pair 99 (index 61): LLR word of NOISE_SCALE 0x1000 on its
         channel, 64-QAM and clip 127, the reset values before the ring node's first apply after its reset

The causes were a 19-bit rounding sum in the LLR forming, where ``d + 1 =
2**18`` set the bit read as the sign; the QR update's hold-off of 127
counted from ``accept``, which comes a cycle after the transfer; and the
core's synchronizer of the ring reset pin, which rose again before the node,
taking its reset at its third edge, reset the apply toggle. The mends
(commit 179cea2) widen the sums to 20 bits, set the hold-off to 126, and
feed the core's synchronizer with the node's own synchronized reset. The
RTL was read for the same causes elsewhere: no other signal holds a
difference of two metrics (the minima, the cluster minima and the choices
compare metrics of equal width with relational operators), and no other
capture is qualified by a copy of an asynchronous event that another
domain also synchronizes (``core_rst_n`` has the core's synchronizer only,
the core's request and the apply toggle one synchronizer each). All
three runs pass on release 2.2's RTL, and ``make check-faults-mends`` puts
each defect back by a patch and sees its run fail with its own line (run
070). The top's deadline check after a core reset now needs all three
ready outputs; a bad copy whose ``prior_ready`` stays closed fails it at
cycle 893, where the old check saw only a stall 4,000 cycles later.

The LLR forming's change is logic in 24 units, more than a metal-only
change can carry, so release 2.2 is a new layout run of the top from
``rtl/``, which now holds release 2.1's reset synchronizer too. The tile's
RTL and flow did not change, and the tile rebuilt byte for byte. The scan
stitching's rule that keeps chains off a synchronizer's first stage was
taught the new stage names (``first_stage``) before the run.

The bound stage
---------------

The first run of the top (run 071) closed every nominal figure, but its
bound stage left one feed path short under the crosstalk bound, after both
repair rounds::

    Startpoint: u_center.u_operands.q[280]$_DFF_P_
    Endpoint: gen_orient[3].gen_part[3].u_tile (feed_prior[88])
       14.1  224.4  181.7  776.9 ^ u_center.u_operands.q[280]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        60.4  116.2   48.6  825.5 v _09535_/Y (CKINVDCx8_ASAP7_75t_SL)
                              -6.2   slack (VIOLATED)

The RVT scan flop drives a large inverter on a bus across the die, and
repair keeps scan flops as they are (``SDF*`` is kept out of it). Its LVT
twin, of the same footprint and pins, gains 46 ps there with no wire
changed (a probe session: +40.1 ps slack). With only that flop swapped,
flat timing read a store's write data path (``u_qr.u_scaled.q[54]`` to
``u_rstore3``) at -0.0 ps, 0.1 ps worse than the stage's own session. The
stage now swaps the launching flop of every path still within the repair's
5 ps setup aim: 22 flops, in the feed center's operand register, the QR
update's scaled and channel registers and the reduction's slot words
(``reports/bound_flop_swaps.txt``).

.. list-table::
   :header-rows: 1

   * - Figure (flat timing, SS setup, FF hold)
     - Release 2.0/2.1 (run 055)
     - Release 2.2, first run (071)
     - Release 2.2 (runs 072, 073)
   * - Crosstalk bound: setup / hold, top
     - +1.3 / +10.2 ps
     - -6.2 / +5.5 ps
     - +1.3 / +5.5 ps
   * - Outputs' hold against the neighbours under the bound
     - +17.8 ps
     - +16.4 ps
     - +16.4 ps
   * - Nominal setup / hold (with every tile)
     - +4.9 / +10.2 ps
     - +4.9 / +11.5 ps
     - +4.9 / +7.3 ps
   * - Ports: setup at SS / hold at FF
     - +54.4 / +39.7 ps
     - +59.9 / +34.6 ps
     - +59.9 / +34.6 ps
   * - Insertion and skew (clock report over every flop)
     - 519.7 to 571.9 ps, 52.2 ps
     - 517.0 to 580.6 ps, 63.6 ps
     - 517.0 to 580.6 ps, 63.6 ps

The faster flops cost 4.2 ps of flat hold at FF, which stays positive.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit 54b4165 with an empty build folder (run 073, 96 min). It
rebuilt both levels from the committed sources, byte for byte the working
build's (the top's DEF, netlist, parasitics and GDS, the tile's DEF and
GDS), ran the sign-off command with the release bars on the tile and the
top, and every own check beside the top's run. The release bars compare
the run's figures with ``runs/signoff.csv``, which the working build's
runs recorded (run 072).

Verdicts::

    mdet_tile: SIGNOFF PASS mdet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    mdet: SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  drc          3 of 3 items passed, 5127 s
    PASS  record       17 of 17 items passed, 0 s
    whole sign-off: 96 min
    every part passed

The own checks, every one passing: equivalence of the top's routed netlist
and the tile's routed netlist with the RTL, scan shift through every chain
of both levels, the clock report (517.0 to 580.6 ps, skew 63.6 ps), both
floorplan checks, the targets (SLVT 12.9%), flat timing with the port check
and the bound, the backend checks' and spare checks' bad inputs, the
reset-order bench on the RTL with its bad copy and on the routed netlist,
the three new runs with their bad copies, and the mutant proofs. ``make
ci`` passed in a clean clone with an empty HOME at commits c017733 (1,586 s)
and 5e62ae5 (1,328 s, run 075).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 066)
     - Release 2.2 (run 073)
   * - Top sign-off setup at SS / hold at FF
     - +31.8 / +10.1 ps
     - +62.0 / +7.0 ps
   * - Tile sign-off setup / hold (unchanged)
     - +21.7 / +15.3 ps
     - +21.7 / +15.3 ps
   * - IR drop VDD / VSS, top
     - 1.73% / 1.51%
     - 1.73% / 1.52%
   * - Power on the workload, top (typical-only SRAM views)
     - 179.0 mW
     - 178.6 mW
   * - Cells at synthesis, top
     - 34,856 (spliced netlist)
     - 35,741
   * - Top cell area, its own cells
     - 8,058 um2
     - 7,889 um2

The top's hold at FF fell by 3.1 ps: its worst path in both modes is the
scan path from ``u_qr.u_scaled.q[28]``, one of the 22 flops that the bound
stage gave their LVT twins, to the scan input of ``u_qr.u_scaled.q[34]``.

What was not run: a ring reset pulse that the node samples low at one
edge only, in which the core may take the reset values up to one
``ring_clk`` cycle before the node's first apply (the specification's
Asynchronous events); release 2.1's own sign-off configuration
(``eco/reset/signoff.toml``), which runs at its commit; the tile was
signed off again, unchanged.
