Top clock tree and routing
==========================

Run 010 in ``runs.csv``. The placed top (run 007) with the routed tile's
views, through its clock tree, global and detailed routing. All figures are
the flow's own, with extracted parasitics after detailed routing, from runs
of the top's clock and routing scripts in an experiment folder just before
commit 6642921; no sign-off run has been made on the top yet.

The stock tree was no starting point: 379 to 860 ps of latency and 481 ps of
skew. The tree is therefore designed from the floorplan: a trunk from the
clock pin in the south channel to the spine, repeaters every half cluster
along the spine, a register tap per region and two tile taps per cluster,
leaf trees built on the tap nets alone, and delay buffers added pass by pass
at the input of each branch whose registers are all early. Four faults were
found on the way:

- The placement regions keep out every cell that is not a member, and clock
  buffers are members of none, so leaf buffers were legalized up to 180 um
  from their flops. The clock stage removes the regions, whose work is done,
  and moves each clock gate to the middle of its registers first.
- Gated registers came 140 to 180 ps after ungated ones on the same tap, and
  the tree builder balances each tap net alone. The balancing step closes it.
- With scan enable free, its 800 um tree missed 4,923 ends by up to 493 ps
  and setup repair broke the rotator chasing them. Scan enable is static in
  both modes, so functional repair holds it at 0, and a separate hold repair
  holds it at 1 for shift.
- SRAMs left out of the balancing came up to 157 ps early. Each SRAM now has
  a clock buffer of its own beside its pin, balanced with the registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Routed, extracted
   * - Setup SS / FF
     - +12.2 ps / +210.7 ps
     - +21.1 ps / +217.5 ps
   * - Hold SS / FF
     - +26.6 ps / +10.0 ps
     - +27.9 ps / +10.6 ps
   * - Late insertion at a tile's registers
     - 594.6 ps
     - 566.3 ps
   * - Skew (mid arrivals, SS / FF)
     - 28.0 ps / 51.7 ps
     - 40.4 ps / 55.2 ps

Global routing had no overflow after seven rounds (tightest gcell 122%),
and detailed routing ended with no violation. A first global-route stage that
ran repair_design after placement inserted 34,040 buffers and took setup to
-663 ps; repair_design is not run after placement any more. Not yet run on
the top: the ECO stage, the GDS, flat timing, IR drop and the whole sign-off.
