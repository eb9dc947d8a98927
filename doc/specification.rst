Molokai-MDET specification
==========================

Molokai-MDET is a soft-input 4x4 MIMO detector for the iterative uplink
receiver of a 5G base station. It detects one received vector every 16
cycles of a 1.125 GHz clock and hands 24 LLRs per vector to the LDPC decoder.
For every vector it evaluates all 64 root candidates of 64-QAM in each of
four tree orientations (subspace marginalization): orientation ``k`` brings
layer ``k`` to the root of the tree, the other three layers are found by
successive interference cancellation with a prior-weighted choice between
the two nearest levels in each real dimension, and every candidate's metric
updates the per-bit minima. A bit's LLR is the difference of its two minima
over all 256 candidates.

The block is built in ASAP7 at 889 ps (SS, 0.63 V, 100 C) in two levels. The
tile ``mdet_tile`` evaluates one root candidate per cycle and is hardened
once and placed 16 times. The top ``mdet`` holds the QR update, seven SRAMs,
the vector issue, the reduction network, the register ring node and all
ports. What is seen at the ports is defined in the interface document; this
document defines the arithmetic, the units and their timing, and the
physical plan.

Rotations follow the multiplier-based approach rather than CORDIC, and one
rotator serves successive channels, as in the article on MIMO sphere
detection on FPGAs (sections "Channel matrix preprocessing" and "System
Considerations").

Arithmetic
----------

The reference model in ``model/`` is the definition of every output bit.
This section states the same rules in words. Integers are two's complement.
``rnd(x, n)`` is ``(x + 2**(n-1)) >> n`` with an arithmetic shift (round half
up), ``sat16(x)`` limits ``x`` to -32768 .. 32767.

Noise scaling
~~~~~~~~~~~~~

The noise scale ``c`` is unsigned Q4.12. A value ``v`` of R or y is scaled
as ``sat16(rnd(v * c, 12))``. R is scaled when its channel is accepted, with
the scale in force then, and that scale is stored with the channel. A vector
is scaled at issue with its channel's stored scale, so R and y always share
one scale. All later values are Q7.8 like the inputs.

Tree orientations
~~~~~~~~~~~~~~~~~

Orientation ``k`` uses the column order ``perm_k``: the layers other than
``k`` in rising order, then ``k``. So ``perm_0 = (1,2,3,0)``, ``perm_1 =
(0,2,3,1)``, ``perm_2 = (0,1,3,2)`` and ``perm_3 = (0,1,2,3)``. Tree position
``t`` holds layer ``perm_k[t]``; position 3 is the root.

The working matrix of orientation ``k`` is ``W[i][j] = R'[i][perm_k[j]]``,
where ``R'`` is the scaled R (zero below the diagonal, diagonal real).
Orientation 3 needs no rotation. For ``k`` of 0 to 2, ``W`` has a nonzero
element below the diagonal in each of rows ``k+1`` to 3, and these are
removed by Givens rotations on rows ``(i, i+1)`` for ``i = k, k+1, .., 2`` in
that order. The six rotations of a channel are numbered ``rho`` = 0 to 5 in
the order ``(k,i)`` = (0,0), (0,1), (0,2), (1,1), (1,2), (2,2).

Rotation
~~~~~~~~

For rows ``(i, i+1)``, let ``a = W[i][i]`` (complex) and ``b = W[i+1][i]``,
which is always an untouched diagonal of ``R'`` and so real. The rotation is
the unitary reflection::

    G = [ conj(a)/r   b/r ]        r = sqrt(|a|^2 + b^2)
        [   b/r      -a/r ]

not the determinant-one form, which leaves the last diagonal negative after
an odd number of rotations. With it every diagonal stays real and positive.

The vectoring step computes ``s = a_re^2 + a_im^2 + b^2`` (32-bit unsigned)
and ``x1 = RSQRT(s)`` with its exponent ``q`` (below), then three 13-bit
coefficients in Q1.11::

    ca_re = clamp13(rnd(a_re * x1, 19 - q))
    ca_im = clamp13(rnd(a_im * x1, 19 - q))
    cb    = clamp13(rnd(b    * x1, 19 - q))

where ``clamp13`` limits to -4096 .. 4095. For ``s = 0`` all three are 0.

The rotator applies the coefficients to a pair of complex values ``(x, y)``,
one pair per cycle, with one rounding for each output::

    x'_re = sat16(rnd(ca_re*x_re + ca_im*x_im + cb*y_re, 11))
    x'_im = sat16(rnd(ca_re*x_im - ca_im*x_re + cb*y_im, 11))
    y'_re = sat16(rnd(cb*x_re - ca_re*y_re + ca_im*y_im, 11))
    y'_im = sat16(rnd(cb*x_im - ca_re*y_im - ca_im*y_re, 11))

A rotation of ``W`` applies this to the column pairs ``(W[i][j], W[i+1][j])``
for ``j = i .. 3``, then sets ``W[i+1][i]`` to 0. The new ``W[i][i]`` is
``r`` up to rounding. The stored diagonal is the real part of ``W[t][t]``;
the imaginary parts of diagonals are dropped. A vector ``y`` (scaled) is
rotated for orientation ``k`` by applying the same rotations, in the same
order, to the pairs ``(y_i, y_{i+1})``. Rows are not permuted.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``RSQRT(s)`` for ``s > 0`` normalizes ``s`` by an even shift: ``q`` is the
largest integer with ``m = s * 4**q < 2**32``, so that ``m`` lies in
``[2**30, 2**32)``. With ``idx = m >> 26`` (16 to 63)::

    x0   = TABLE[idx]                     Q2.14, 16 bits
    sq   = (x0 * x0) >> 14                Q2.14
    mt   = ((m >> 16) * sq) >> 16         Q2.14, close to 1.0
    corr = 3 * 16384 - mt
    x1   = (x0 * corr) >> 15              Q2.14

``TABLE[idx]`` is ``floor(16384 / sqrt((idx + 0.5) / 64) + 0.5)``, which in
integers is ``(isqrt(2**37 // (2*idx + 1)) + 1) >> 1`` (32268 at 16 down to
16448 at 63). ``x1 * 2**(q-30)`` approximates ``1/sqrt(s)``; ``q`` is 0 to 15,
``x1`` lies in 16384 .. 32757, and the relative error over all inputs is at
most 3.42e-4 in magnitude. The coefficients never reach the clamp.

Stores
~~~~~~

An R word of orientation ``k`` has the layout of ``chan_r`` in tree order:
the diagonal of position ``t`` at value ``t``, and element ``(t, u)`` with
``t < u`` at the place that ``chan_r`` gives element ``(t, u)``. A ROT word
holds rotation ``rho`` at bits ``[39*rho+38 : 39*rho]`` as ``ca_re`` (bits
12:0), ``ca_im`` (25:13) and ``cb`` (38:26), the channel's noise scale at
bits 249:234, and zeros at 255:250.

Candidates
~~~~~~~~~~

A tile works in tree order. Its operands are the R word of its orientation,
the scaled and rotated vector ``y`` (rows not permuted), and the priors of
position ``t`` taken from layer ``perm_k[t]``. Root candidate ``n`` (0 to 63
in 64-QAM, 0 to 15 in 16-QAM) has real level index ``n >> 3`` and imaginary
index ``n & 7`` (16-QAM: ``n >> 2`` and ``n & 3``), and index ``i`` means the
level ``2i - 7`` (16-QAM: ``2i - 3``). With ``T`` tiles per orientation, each
of ``P`` points (64 or 16), and ``C = ceil(P / T)``, the tile with
``tie_part = p`` takes the candidates ``n = p*C + j`` for ``j = 0 .. C-1``
that are below ``P``. The order of candidates within a tile is free, since
only minima leave it.

For each real dimension of each position the cost of a level ``a`` is::

    cost(a) = (min(|z - R_tt*a|, 32767)^2 >> 14) + 4 * pen(a)

where ``z`` is the real or imaginary part of ``y_t - sum over u > t of
R_tu * s_u`` (exact, with ``s_u`` the levels already chosen for the positions
below the root) and ``pen(a)`` is the sum of the magnitudes of the dimension's
priors that disagree with ``a``'s bits: a prior above 0 disagrees with a bit
of 1, one below 0 with a bit of 0. A prior of -16 has a magnitude of 16. In
16-QAM only the priors of bits 0 to 3 count. ``z`` needs 22 bits signed; it
may be limited to plus or minus ``2**18`` without changing any output, since
every threshold comparison and every distance then saturates alike. A cost
fits 17 bits and the sum of eight needs 20 before its saturation.

At the root ``a`` is the candidate's level. At positions 2, 1 and 0, in that
order, each real dimension takes one of the two nearest levels ``lo`` and
``lo + 2``. ``lo = -7 + 2*c`` (16-QAM: ``-3 + 2*c``) where ``c`` counts the
thresholds ``tau`` of (-5, -3, -1, 1, 3, 5) (16-QAM: (-1, 1)) with ``z >=
tau * R_tt``. The dimension takes ``lo`` if ``cost(lo) <= cost(lo+2)``, else
``lo + 2``. The candidate's metric is the sum of the eight chosen costs,
saturated at ``2**18 - 1``.

Minima and LLRs
~~~~~~~~~~~~~~~

Each tile keeps two minima per bit, for the bit at 0 and at 1, in channel bit
order ``B = 6*perm_k[t] + k'``, so all tiles agree. Minima start at
``2**18 - 1``, which is also the saturated metric, and a minimum at that value
is treated as an ordinary metric. In 16-QAM the bits ``k'`` of 4 and 5 are
labelled 0. After the last candidate of a vector the 48 minima leave as 8
slices: slice ``j`` carries bits ``3j .. 3j+2``, bit ``3j+m`` with its minimum
for 0 at ``[36m+17 : 36m]`` and for 1 at ``[36m+35 : 36m+18]``.

The reduction takes the minimum of each over all tiles (``m0``, ``m1``) and
forms the LLR with the vector's clip ``L``::

    16-QAM and B mod 6 in (4, 5)    +L
    otherwise                       d = m1 - m0,
                                    sign(d) * min((|d| + 2) >> 2, L)

After the reduction every used bit has candidates on both sides. Orientation
``k`` brings layer ``k`` to the root and tries every level of it there, and
each bit of a layer is 0 on some levels and 1 on others. Only the unused bits
of 16-QAM have no candidate at 1, since they are labelled 0 everywhere, and
they take plus the clip like any bit with no candidate on one side. A minimum
of ``2**18 - 1`` is therefore a candidate whose metric saturated. Two
saturated minima give 0, and one saturated minimum against another a few
units below it gives a small LLR, not the clip.

The fixed fraction of the metric is 2 bits, so an LLR unit is 4 metric units
and a prior's magnitude counts 4 metric units per LLR unit.

``d`` lies within plus or minus ``2**18 - 1``. Its rounding sums ``d + 2`` and
``d + 1`` run from ``-(2**18 - 2)`` to ``2**18 + 1``, so they are formed in 20
bits, two more than a metric. A bit whose ``m0`` is 0 and whose ``m1`` is
saturated therefore gives plus the clip.

Architecture
------------

Levels and names
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``mdet`` (top), ``mdet_tile`` (tile)
   * - Clocks
     - ``core_clk`` 889 ps, ``ring_clk`` 5 ns, asynchronous
   * - Modes
     - ``func``, and ``shift`` (both clocks at 10 ns, ``scan_en`` = 1)
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``; tile ``rst_n`` (synchronous)
   * - Sizing
     - ``TILES_PER_ORIENTATION`` = 4 (16 tiles); 3 is accepted (12 tiles,
       22 cycles per vector)

Data flow
~~~~~~~~~

Every data and valid input goes from its input buffer straight into a port
register, whose only gate is the load enable from the stream's own ``ready``
flop. The vector and prior port registers belong to their word queues, and
the channel's are the QR update's index and scaling registers with a
transfer flop. Vectors and priors wait in two 256x128 SRAMs used as FIFOs
with a prefetched head register; a word that arrives at an empty store goes
straight to the head. The word that completes a pair is admitted only when
the pair can be issued within 6 cycles of its transfer at the pins and an
output credit is free, which holds every admitted pair to the latency bound.

The QR update takes one channel every 128 cycles. It sees a transfer one
cycle after it happened at the pins, so ``chan_ready`` is never high in two
cycles running, and the update starts in the cycle after the transfer. Its
hold-off counts from that cycle, so ``chan_ready`` rises again 127 cycles
after a transfer, and with ``chan_valid`` held high the next channel moves
128 cycles after the last. It scales R, forms the working matrices of
orientations 0 to 2 in their own registers, runs the six vectoring steps on
one shared vectoring unit (two multipliers) and the ten column-pair
rotations on the shared rotator, then writes the four R words and the ROT
word in one cycle. A 64-bit pending mask marks the index from acceptance to
that write.

The issue unit starts a pair at most once per 16 cycles, when the head
vector and prior are present, the prior's index is not pending and an output
credit is free. It reads ROT at the prior's index, scales the vector with the
stored scale, rotates it for orientations 0 to 2 on the rotator (which
vectors take first), reads R0 to R3 so that each R word arrives at its tiles
straight from the SRAM output together with the vector, and sends each
orientation its operand word with ``feed_start``. QAM mode and clip are taken
at issue and travel with the pair.

Four tiles per orientation each take a quarter of the root candidates. The
first reduction level beside each orientation's tiles takes the minimum over
its four tiles; the final level at the center aligns the orientations,
takes the minimum over the four and forms three LLRs per cycle. An output
buffer of four LLR words, sized for every pair in flight, returns credits to
the issue unit, so ``llr_ready`` never stops a tile. Two of its places are
the port register, which drives ``llr_data`` beside the LLR pins, and a skid
register behind it that holds the next word while the port is stalled. The
port register reloads at the edge at which its word moves, from the skid
when it is full, so no word is shown twice or lost. ``llr_ready`` reaches
only the port register's load enable, the port's and the skid's valid flops
and the credit flop, all beside the east pins. The other two places and
their pointers see only registered state, and the credit returns one cycle
after the word leaves the port. Between each port register and its output
buffer stand hold delay cells, sized at FF under the crosstalk bound: the
path from a register beside its pin is short, and at FF the neighbours'
registers are clocked later than ours.

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``feed_start``
     - in
     - 1
     - operands are valid in this cycle and a vector starts
   * - ``feed_r``, ``feed_y``, ``feed_prior``
     - in
     - 256, 128, 120
     - R word, rotated vector, priors in tree order
   * - ``cfg_qam64``
     - in
     - 1
     - 64-QAM when 1, 16-QAM when 0, valid with ``feed_start``
   * - ``tie_orient``, ``tie_part``
     - in
     - 2, 2
     - orientation and candidate part, tied at the top
   * - ``min_valid``, ``min_data``
     - out
     - 1, 108
     - minima readout, one slice per cycle for 8 cycles
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - scan

``feed_prior`` holds position ``t``'s six priors at bits ``[30t+5k'+4 :
30t+5k']``. ``feed_start`` comes at least 16 cycles apart (22 with three
tiles per orientation). Every input goes straight into a flop and every
output comes straight from a flop.

The tile captures its operands at ``feed_start`` and feeds one root
candidate per cycle into its pipeline: root distance, then cancellation,
slicing and the prior-weighted choice for positions 2, 1 and 0, then the
metric sum. The minima update (24 compare-selects, one cycle) comes last.
``min_valid`` is first sampled high by the top 28 edges after the edge that
samples ``feed_start`` (34 with three tiles per orientation), that is the
slot length plus 12, and stays high for 8 cycles. Outside a readout
``min_data`` is zero. It clears at the edge at which ``min_valid`` falls,
and a reset of two cycles or more clears it too, so from the second edge
after the first one that samples ``rst_n`` low, ``min_data`` is zero in
every cycle in which ``min_valid`` is low. A readout that a reset cuts
short can leave its slice on ``min_data`` for one cycle after ``min_valid``
has fallen.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step, from the transfer that completes the pair
     - Cycles
   * - Admission and store reads at the prior's index
     - 3
   * - Scaling of the vector by its channel's noise scale
     - 2
   * - Rotation, three chained passes of 3 cycles for orientation 0
     - 9
   * - Feed (issue register, center register, tile input)
     - 3
   * - 16 candidates into the tile pipeline
     - 16
   * - Tile pipeline after the last candidate, with the readout register
     - 12
   * - Minima readout, 8 slices
     - 8
   * - First level, transit, final level, LLR forming, output register
     - 5
   * - Total, against the bound of 64
     - 57

The admission rule issues a completing pair in the cycle after its transfer
whenever a slot is free, so the bench's workload run, which counts to the
first edge at which ``llr_valid`` is sampled high, measures 58 cycles. With
three tiles per orientation the tile takes 22 candidates, for 64 cycles
against a bound of 70.

The port registers of revision 2.0 add no cycle to this count. The vector
and prior words already entered through the port registers of their word
queues, whose transfer flop now takes nothing but ``valid`` gated by
``ready``, and the LLR port register already was the last step. The
channel's port registers delay the QR update by one cycle, so a channel is
written at most 145 cycles after its transfer, within the 150 cycles that
the interface asks between a channel and the first prior that uses it. The
issue loop is unchanged too: a credit is taken at issue and returns one
cycle after the word leaves the port, so four credits and four places still
close it at one word every 16 cycles.

Asynchronous events
-------------------

Each asynchronous event is taken by one synchronizer in each domain that
reads it, so no two registers of one domain can see it change a cycle
apart.

.. list-table::
   :header-rows: 1

   * - Event
     - Taken by
     - When the samples change apart
   * - ``core_rst_n``
     - One synchronizer in the core domain, whose second stage feeds the
       three copy registers
     - Cannot happen. The sixteen tile reset registers and the tiles' own
       stages are loaded from the core's copy, so they change together
       (design review, DR-23).
   * - ``ring_rst_n``
     - The ring node's synchronizer. The core takes the node's synchronized
       reset, a ring-domain register, through one synchronizer of its own
       and holds configuration captures while it is low.
     - The node's synchronized reset falls one ``ring_clk`` edge before the
       node's registers and apply toggle take their reset values, and rises
       one ``ring_clk`` cycle before the node's first apply. The core's copy
       follows each change within three ``core_clk`` edges (2.7 ns), well
       inside the 5 ns ring cycle. So the core stops capturing before the
       toggle returns to its reset value and captures again only for the
       node's first apply (interface, Resets), and no reset value is taken
       as an apply while the node is in reset. A pulse that the first
       stage samples low at one edge only resets the registers at the edge
       at which the synchronized reset rises again. The core may then take
       the reset values, which the node holds from that edge, up to one
       ``ring_clk`` cycle before the node's first apply, which gives the
       same values. A write that the node takes at the edge at which its
       synchronized reset falls changes the toggle at that edge too, and
       the core may or may not take it before the reset undoes it.
   * - Ring apply toggle
     - One synchronizer in the core domain
     - Cannot happen. The shadow registers it announces hold still from
       the toggle on, and the core captures all of them at one edge.
   * - Core request (``core_need``)
     - One synchronizer in the ring domain
     - Cannot happen. It only starts the node's repeat timer.

Sizes and margins
-----------------

The first synthesis gave 26,437 cells for the tile and 32,525 for the top
without its tiles, against the plan's 24,000 and 20,000. The run records
break both down by unit. Sixteen tiles and the top come to about 455,000
cells at synthesis. Four tiles per orientation stay, since three would miss
the 16 cycles per vector that the hand-off run must show, and the two counts
lie about equally far from the 400,000 of the first estimate.

Tile outline. The tile's cells cover 3,941 um2 after synthesis and 4,362
um2 once its 5,781 flops are replaced by scan flops. At 58% utilization the
core needs 7,521 um2. The die is 82.944 x 97.2 um, a multiple of 1.728 um
across and 2.16 um high, so that every copy, mirrored or not, has its pins
and M5 straps on the top's tracks. Taller than wide, it keeps the die near
3:1 with two rows of eight.

Top outline. Eight tiles with channels of 10 um take 733.6 um. The west end
is 55.7 um wide: the vector, prior and ROT stores stand in a column at the
west edge with their pins facing east, and the input stage, QR update,
rotator and issue unit sit east of them. ROT (33.25 um wide) with its gap,
halo and 16 um of rows sets this width; the area of those units at 50%
density would need only 46 um. The spine between the rows is 72.9 um high:
an R store of 46.8 um, its halos, and a strip of 10.8 um above and below for
the feed and minima buffers. With strips of 4.3 um global routing overflowed
around R store 0. The die is 799.632 x 267.84 um, a ratio of 2.99. The
output buffer sits in the spine's east end, so the 10 um east end needs only
the LLR pins.

Spare cells. A metal-only change needs spare cells at both levels, so each
level carries groups of them on a regular grid over its rows. The flow cuts
the core into equal grid cells of at most 45 um on a side in the tile and
50 um at the top, and every grid cell whose rows cover at least a tenth of
it gets one group, placed on the free sites nearest its middle. The tile's
2 x 3 cells of 40.6 x 31.7 um put every point of its rows within 25.8 um of
a group, and the top's 16 x 6 cells of 49.9 x 44.6 um within 34.4 um; grid
cells over the tiles and channels hold no rows and get none. A 50 um grid in
the tile (2 x 2 cells) also reaches every point, but its groups moved the
placement so that the routed tile kept 12.5 ps of sign-off setup against
21.7 ps on the 45 um grid. A group whose middle falls on a macro or in front
of an SRAM's pins moves to the nearest free sites.

The content follows the design's own netlist. ``scripts/spare_mix.py``
counts the synthesized netlist's cells by kind and picks for each kind the
cell it uses most, drive and threshold voltage together. The plan fixes one
buffer, one AOI, one OAI and two flops a group, and the netlist's counts
share eight places between two-input NANDs, NORs and inverters, at least two
each. Inverters outnumber the NANDs and NORs by about 15 to 1 (tile 5,771
against 324 and 364, top 9,078 against 618 and 356), mostly one behind each
flop since the kit's flops have only QN, so both levels get two NANDs, two
NORs and four inverters.

.. list-table::
   :header-rows: 1

   * - Kind
     - Tile cell
     - Top cell
     - Per group
     - Tied
   * - NAND2
     - NAND2x1 RVT (142 of 324)
     - NAND2x1 LVT (241 of 618)
     - 2
     - high
   * - NOR2
     - NOR2x1 RVT (167 of 364)
     - NOR2x1 LVT (152 of 356)
     - 2
     - low
   * - Inverter
     - INVx1 RVT (3,565 of 5,771)
     - INVx1 RVT (5,192 of 9,078)
     - 4
     - high
   * - Buffer
     - BUFx2 LVT (5 of 5)
     - BUFx2 LVT (8 of 8)
     - 1
     - low
   * - AOI
     - AOI22x1 RVT (81 of 301)
     - AOI22x1 RVT (177 of 523)
     - 1
     - high
   * - OAI
     - OAI22x1 RVT (167 of 321)
     - OAI22x1 RVT (128 of 484)
     - 1
     - low
   * - Flop
     - SDFHx1 RVT, the scan twin of DFFHQNx1 RVT (4,918 of 5,781)
     - the same (5,516 of 5,948)
     - 2
     - low (D, SI, SE, CLK)
   * - Ties
     - TIELOx1 and TIEHIx1 LVT
     - the same
     - 1 each
     -

Each input is tied through its group's TIELO or TIEHI, the two splitting the
group's 29 inputs as 12 high and 17 low, and every output is left open. The
tile's six groups hold 90 cells and about 10 um2, 0.2% of its cell area,
which keeps the utilization at 58% (58.4% of the rows with the spares, by
``scripts/check_targets.py`` on the tile after global placement). The top's
36 groups hold 540 cells and 61.4 um2, 1.0% of its own standard-cell area
after placement, which the spine's rows hold easily.

Boundary budgets. In the sign-off constraints port budgets count from the
block's own mean clock arrival at its registers. The preprocessor and decoder
are balanced to 595 ps, so the block's registers are brought as near that
figure as the cap allows, and flat timing checks the core ports against a
neighbour clock at 595 ps (integration notes, section Clocks). At the tile
boundary the feed paths give the top 55% of the
period (489 ps for the launch and the wire) and the tile 45% (400 ps into a
flop at the pin). The minima paths give the tile 20% (178 ps from a flop at
the pin) and the top 80% (711 ps for the wire and the four-way minimum). The
feed to clusters 2 and 3 and the minima from every cluster to the center are
registered at both ends.

Clock plan. The tile's own tree is planned at about 200 ps. The clock pin
sits on the south edge in the channel between the fourth and fifth south
tiles; a trunk rises through that channel to the spine's center and branches
east and west along the spine, with one tap per cluster for its four tiles
and its spine flops. The top delays its spine leaves to match the tile flops,
so that insertion stays at most 595 ps and skew within 100 ps at every flop,
tiles included. Buffers ahead of the root delay the whole tree, which moves
no path inside the block, as many as keep the latest register at or below
586 ps at the clock stage (about 20 ps each), so that the registers come as
near the neighbours' 595 ps as the cap allows.

Power and IR drop. The tile carries M1 rails and M5 straps, its power pins.
The top adds M5 straps in the spine and over the SRAMs, whose supply pins are
on M4, and a mesh on M8 and M9. The static drop limit of 3% per rail is
shared as 1% in the tile and 2% at the top, since the two drops add. The
top's drop is judged from feed points at the bump pitch that the integration
notes state, with each SRAM at its own Liberty power on the workload
(3.16 mW, which covers the specification's 3 mW) and each tile at its own
workload power (8.7 mW), drawn at its M5 pins. The tile's own drop is judged from the
landings of the top's stacks on its straps. The tile's straps are 0.408 um
wide, which gives the tiles' stacks more cuts across, since the top's
analysis draws a tile's current from the middle of each strap; the mesh
straps are 2.0 um, M8's widest.

RTL freeze
----------

The RTL is frozen at commit 180f524, after the first whole sign-off runs of
both levels. From then on an RTL change needs a reason from a report, a
review finding or a failing test. The frozen outlines are the top's die of
799.632 x 267.84 um (214,173 um2) and the tile's of 82.944 x 97.2 um
(8,062 um2).

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Reason
   * - 2.0
     - Channel port registers (transfer flop, index and scaling registers
       loaded under ``chan_ready``), a pure transfer flop in the vector and
       prior port registers, and the LLR port register with a skid behind
       it, so that ``llr_ready`` drives only the port stage. The tile is
       unchanged.
     - Release 1.1's port check in flat timing against the neighbours at
       595 ps (run 039) left 5.5 ps of setup at SS on ``chan_index`` and
       ``llr_ready``, 7.8 ps on ``chan_valid`` and 12.6 ps on
       ``prior_valid``. ``chan_valid`` drove the QR update's acceptance
       (256 work-register selects and the pending-mask decode), and
       ``llr_ready`` the output buffer's pop, bypass, pointers and the load
       of 192 port-register bits. Run record 009 (crosstalk ECO) showed the
       LLR outputs missing the crosstalk bound after four repair attempts,
       with port registers spread over the east region.
   * - 2.1
     - The core reset has one two-flop synchronizer, and its three copies
       (core, west ports, east port) are registered from the second stage,
       so every copy changes at the same edge, the third after the pin.
       Made as a metal-only change of release 2.0's routed top, which
       reuses the copies' first stages in place. The tile is unchanged.
     - The bench run in which one first stage takes the pin's assertion an
       edge after the others (run 059, run record 013) failed on release
       2.0: with a port's copy late, ``vec_ready``, ``prior_ready``,
       ``chan_ready`` or ``llr_valid`` was high for one cycle while the core
       was in reset, which lost a vector or a prior, or delivered an LLR
       word twice.
   * - 2.2
     - The LLR forming's sums are 20 bits, two wider than a metric, so that
       ``m1 - m0 = 2**18 - 1`` gives plus the clip. Channels offered back
       to back move every 128 cycles. The core's synchronizer of the ring
       reset takes the ring node's synchronized reset in place of the pin.
       The top's bench checks ``chan_ready``, ``vec_ready`` and
       ``prior_ready`` by the deadline after a core reset. Made as a new
       layout run of the top from ``rtl/``, which holds release 2.1's core
       reset. The tile is unchanged.
     - Three runs of the top's bench fail on release 2.1 (run 069) and
       pass on release 2.2 (run 070). In ``llr_limits`` a bit with ``m0``
       of 0 and ``m1`` saturated gave minus the clip, since the 19-bit sum
       ``d + 1 = 2**18`` read as negative. In ``channel_rate`` channels
       moved 129 cycles apart, against the requirement's 128. In
       ``ring_reset_short`` a ring reset of two ``ring_clk`` cycles let the
       core's copy of the pin rise before the node's registers took their
       reset values, so the core took them about two ``ring_clk`` cycles
       before the node's first apply. The deadline check left
       ``prior_ready`` out, and a bad copy whose ``prior_ready`` stays low
       fails it (run 070).
