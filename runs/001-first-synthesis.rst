First synthesis and sizing
==========================

Runs 001, 002 and 004 in ``runs.csv``. Synthesis at SS with RVT, LVT and SLVT
cells, registers kept under their RTL names, the tile synthesized alone and
the top with the tile as a black box.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Tile candidate pipeline (``u_pipeline``)
     - 16,001
     - 11,500
   * - Tile operands and precompute (``u_operands``)
     - 5,289
     - 5,000
   * - Tile minima and readout (``u_minima``)
     - 4,434
     - 5,000
   * - Tile control and input registers
     - 713
     - 2,300
   * - **Tile**
     - **26,437**
     - 24,000
   * - Rotator (``u_rotator``)
     - 7,787
     - 4,500
   * - QR update with vectoring unit (``u_qr``)
     - 5,036
     - 3,800
   * - Issue with vector scaling (``u_issue``)
     - 4,018
     - 1,800
   * - Reduction, first levels and transit (``u_cluster``, ``u_transit``)
     - 6,757
     - 6,000 with the final level
   * - Final reduction and LLR forming (``u_reduce``)
     - 2,813
     -
   * - Output buffer (``u_output``)
     - 1,585
     - 1,000
   * - Input stage and stores' control (``u_input``)
     - 1,274
     - 1,800 with issue
   * - Center feed register (``u_center``)
     - 476
     - 1,000
   * - Ring node, crossing, resets, SRAM muxes and glue
     - 2,779
     - 500
   * - **Top**
     - **32,525**
     - 20,700

The top's count is from commit 0cf676e, after the rotator and vectoring unit
were restaged (run 006). The first top synthesis (run 004) gave 31,766.

The rotator is the largest surprise. ASAP7's flops have an inverted output
only and its full adders invert too, which costs about 3,400 inverters in the
QR update and rotator together, and even at a 3 ns clock the rotator needs
4,434 cells. The tile's pipeline carries the precomputed multiples and
penalty tables that keep each stage within the period.

Tiles per orientation
---------------------

With the first synthesis counts, four tiles per orientation give
16 x 26,437 + 32,525 = 455,517 cells and three give 12 x 26,437 + about
32,000 = 349,200. They lie 55,500 and 50,800 cells from the specification's
400,000, so three is nearer by about 1% of the total. The tile's own count
moved by more than that between synthesis settings (25,307 to 29,008), so
the counts do not separate the two choices. We keep four: it is the planned
value, the only one that gives 16 cycles per vector (the throughput that the
specification's hand-off run and the sign-off goals ask for), and the only
one that fills the floorplan's two rows of eight tiles at about 3:1.

Both levels are over the specification's estimates (tile 26,437 against
24,000, top 32,525 against 20,000), so the planned size is corrected to about
455,000 cells at synthesis and about 500,000 placed. Nothing was padded or
cut.
