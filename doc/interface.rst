Molokai-MDET interface
======================

Molokai-MDET takes channels and received vectors from the channel preprocessor
and priors from the LDPC decoder, and returns 24 soft bits (LLRs) for every
vector. This document gives what is seen at the ports of ``mdet`` and at the
ring registers, with enough detail to verify the block from. The arithmetic
behind the LLRs is defined in the specification, section "Arithmetic".

Ports
-----

All ports except the ring, the resets and scan are synchronous to the rising
edge of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - detector clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous reset of the ``core_clk`` domain, active low
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous reset of the ``ring_clk`` domain, active low
   * - ``chan_valid``, ``chan_ready``
     - in, out
     - 1, 1
     - channel handshake
   * - ``chan_r``
     - in
     - 256
     - upper-triangular R of one channel
   * - ``chan_index``
     - in
     - 6
     - channel index, 0 to 63
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - 1, 1
     - vector handshake
   * - ``vec_y``
     - in
     - 128
     - rotated received vector
   * - ``prior_valid``, ``prior_ready``
     - in, out
     - 1, 1
     - prior handshake
   * - ``prior_llr``
     - in
     - 120
     - 24 prior LLRs of 5 bits
   * - ``prior_index``
     - in
     - 6
     - channel index of the vector that the prior belongs to
   * - ``llr_valid``, ``llr_ready``
     - out, in
     - 1, 1
     - LLR handshake
   * - ``llr_data``
     - out
     - 192
     - 24 LLRs of 8 bits
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring word to the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 88
     - scan chains (80 from the tiles, 7 of the core, 1 of the ring node)

Streams
-------

Every stream uses a valid/ready handshake. A word moves at a rising edge of
``core_clk`` at which both ``valid`` and ``ready`` are high. ``valid`` must
not depend on ``ready``, and a source keeps its word unchanged while ``valid``
is high and the word has not moved. Every ``ready`` output comes from a
register, so it never depends on an input in the same cycle.

Each input word goes first into a port register beside the pins, and the
logic behind sees it one cycle later. A ``ready`` that is high promises
room for a word moving in that cycle, counted with the word that may already
wait in the port register. ``chan_ready`` is never high in two cycles
running, because the QR update learns of a transfer only in the next cycle;
while the update is free it is high in every other cycle. ``vec_ready`` and
``prior_ready`` may be low in any cycle. While the detector is idle they are
high in every other cycle.

Channels
  A channel word is accepted when the QR update is free, which is at most
  once every 128 cycles. With ``chan_valid`` held high, a channel is
  accepted every 128 cycles. The channel is scaled by the noise scale in
  force in the cycle of acceptance (see "Ring registers"), rotated for the
  four tree orientations and written to the channel stores at
  ``chan_index``.

Vectors and priors
  The n-th vector accepted after a core reset pairs with the n-th prior. The
  prior's ``prior_index`` selects the channel for both. Either stream may run
  ahead of the other by up to 256 words, and those words wait in the
  detector. The word that completes a pair (usually the prior) is accepted
  only when the pair can be issued to the tiles within 6 cycles of its
  transfer at the pins and the output has room for its LLRs. A vector and its prior may also arrive in the same
  cycle. If both move, that cycle completes the pair, and both were accepted
  under this rule. If only one moves, it waits as an unpaired word and the
  other completes the pair later. The latency bound of 64 cycles below is
  therefore counted from the transfer that completes a pair.

LLRs
  One LLR word leaves for every pair, in pair order. ``llr_ready`` low holds
  the word on the port and, once the output buffer of 4 words is full, stops
  the admission of further pairs. It never stops a vector that has already
  been issued. ``llr_valid`` and ``llr_data`` come from the port register,
  which reloads at the edge at which its word moves: a waiting word is on
  the port in the next cycle, whatever ``llr_ready`` does then, so words may
  leave in consecutive cycles. ``llr_valid`` never falls and ``llr_data``
  never changes before the word on the port has moved, and no word is shown
  twice.

Throughput and latency
  With both streams ahead of the detector and ``llr_ready`` high, one LLR word
  leaves every 16 cycles. A pair's LLR word has ``llr_valid`` high at most 64
  cycles after the transfer that completes the pair. Cycles in which an
  earlier word is held on the port (``llr_valid`` high, ``llr_ready`` low) are
  not counted. For a pair whose channel was accepted less than 150 cycles
  before that transfer, the count starts 150 cycles after the channel's
  acceptance (see "Channel index rules").

Channel index rules
-------------------

The QR update takes 128 cycles, plus up to 16 cycles while the stores are
busy with vector reads. A channel index is *pending* from the acceptance of
its channel until its store write. A pair whose prior names a pending index
waits for the write, so it never reads a half-updated channel. It then takes
longer than the latency bound. For the bound to hold, the preprocessor must
send a channel at least 150 cycles before the first prior that uses it.

A channel must not be reloaded while a stored vector still uses the index.
If it is, the vector is detected with whichever channel the stores hold when
the vector is issued: the new one once it is written, and the pair waits
while the new one is pending.

The channel stores are not cleared by a reset. After a core reset the
preprocessor reloads every channel before it sends vectors that use it. A
vector that names a channel that was never loaded gives LLRs of no meaning,
with no other effect.

Numeric formats
---------------

``chan_r`` holds 16 signed 16-bit values in Q7.8 (value = integer / 256).
Value ``e`` lies at bits ``[16e+15:16e]``:

.. list-table::
   :header-rows: 1

   * - ``e``
     - Element
   * - 0 to 3
     - diagonal ``r00``, ``r11``, ``r22``, ``r33`` (real, not negative)
   * - 4, 5
     - ``r01`` real, imaginary
   * - 6, 7
     - ``r02``
   * - 8, 9
     - ``r03``
   * - 10, 11
     - ``r12``
   * - 12, 13
     - ``r13``
   * - 14, 15
     - ``r23``

``vec_y`` holds 8 signed 16-bit values in Q7.8: value ``2l`` is the real and
``2l+1`` the imaginary part of layer ``l``, at bits ``[16e+15:16e]``.

The vector is taken as ``y = R s + n``, where ``s`` holds one QAM symbol per
layer with the constellation's odd integer levels (-7 to 7 for 64-QAM, -3 to
3 for 16-QAM) in each real dimension. The preprocessor scales ``R`` and ``y``
to these levels.

Bits and labels. Layer ``l`` carries the bits ``b0`` to ``b5`` of 3GPP TS
38.211 section 5.1.4 (64-QAM) or ``b0`` to ``b3`` of section 5.1.3
(16-QAM), without the normalizing factor. Bit ``k`` of layer ``l`` is LLR
number ``B = 6l + k``. The real level carries ``b0``, ``b2``, ``b4`` and the
imaginary level ``b1``, ``b3``, ``b5``:

.. list-table::
   :header-rows: 1

   * - Level
     - 64-QAM (b0 b2 b4)
     - 16-QAM (b0 b2)
   * - 7
     - 0 1 1
     -
   * - 5
     - 0 1 0
     -
   * - 3
     - 0 0 0
     - 0 1
   * - 1
     - 0 0 1
     - 0 0
   * - -1
     - 1 0 1
     - 1 0
   * - -3
     - 1 0 0
     - 1 1
   * - -5
     - 1 1 0
     -
   * - -7
     - 1 1 1
     -

``prior_llr`` holds 24 signed 5-bit LLRs, LLR ``B`` at bits ``[5B+4:5B]``.
``llr_data`` holds 24 signed 8-bit LLRs, LLR ``B`` at bits ``[8B+7:8B]``.
Both use one sign convention: a positive LLR favours the bit being 0. In
16-QAM the priors ``B`` with ``B mod 6`` of 4 or 5 are ignored, and those
output LLRs are plus the clip (see below).

The LLR of a bit is the smallest metric of the candidates that have the bit
at 1, minus the smallest of those that have it at 0, divided by 4, rounded
half away from zero and limited to plus or minus the clip. A saturated metric
counts like any other, so a bit whose candidates all saturate gives 0. Every
used bit has candidates on both sides. Only the unused bits of 16-QAM have
none at 1, and they take plus the clip. The metric and the candidates are
defined in the specification.

Ring registers
--------------

The ring is a chain of nodes on ``ring_clk``. Every word that enters with
``ring_in_valid`` high leaves, changed or not, one cycle later with
``ring_out_valid`` high, unless the node is in reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - kind: 0 write, 1 read request, 2 read response, 3 write acknowledge
   * - 29:24
     - hop count
   * - 23:20
     - register address
   * - 19:16
     - reserved, written as 0
   * - 15:0
     - data

A request (kind 0 or 1) with a hop count of 0 is for this node. A write is
taken and leaves as a write acknowledge, with the other fields unchanged, so
the controller sees that it was taken. A read leaves as a read response with
the register's value in the data field and the other fields unchanged. A
request with a hop count above 0 leaves with the hop count less one.
Responses and acknowledges leave unchanged. A write to an address not in the
table is taken, acknowledged and ignored, and a read of one returns 0.

A word that arrives while the node is in reset is lost and nothing leaves
for it (see "Resets"). A write whose acknowledge does not come back was
therefore not taken, and the controller sends it again until the
acknowledge returns. Sending a write twice has the effect of sending it once.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``QAM_MODE``
     - 0
     - 1
     - 1 for 64-QAM, 0 for 16-QAM
   * - 1
     - ``NOISE_SCALE``
     - 15:0
     - 0x1000
     - unsigned Q4.12 scale for R and y
   * - 2
     - ``LLR_CLIP``
     - 6:0
     - 127
     - largest LLR magnitude

Unused bits read as 0. A read returns the value last written, which the
core may not yet have taken.

When ring values take effect. Every write to a register in the table,
except one that a ring reset undoes (see "Resets"), is passed to the core,
which takes all three values together within 8 ``core_clk`` cycles of the
``ring_clk`` edge that took the write. Writes to one node must be at least
one ``ring_clk`` cycle apart, which the ring gives.
A new ``NOISE_SCALE`` applies to channels accepted after the core has taken
it, and channels already accepted keep the scale they were accepted with,
for every later vector. ``QAM_MODE`` and ``LLR_CLIP`` apply to pairs issued
after the core has taken them, and never change a pair already issued. The
order of a ring write against a pair that completes within those 8 cycles is
free: the pair may be detected with either setting.

Resets
------

Each reset is asynchronous at its port and synchronized inside, on both
edges, by two flops. The core reset's synchronizer feeds three copy
registers, one for the core and one beside each port group, which all
change at the same edge. The clock must run during reset. Counted in rising
edges of the domain's clock after the port changes, each synchronized reset
changes at the edge below. Registers act on it from the next edge, and the
core's port gates at once.

.. list-table::
   :header-rows: 1

   * - Logic
     - Reset
     - Asserts at edge
     - Releases at edge
   * - Core, the west ports' gates (``vec_ready``, ``prior_ready``,
       ``chan_ready``) and the east port's gate (``llr_valid``)
     - ``core_rst_n``
     - 3
     - 3
   * - Tiles, through a register of the top and one of their own
     - ``core_rst_n``
     - 5
     - 5
   * - Ring node
     - ``ring_rst_n``
     - 2 (``ring_clk``)
     - 2 (``ring_clk``)

An edge of the pin that falls too close to a clock edge is taken one edge
later, and then by every copy alike.

Core reset (``core_rst_n``). Stored vectors and priors, words in the port
registers, pairs in flight, the output buffer with its port and skid
registers, channels in the QR update and all pending marks are
discarded. ``chan_ready``, ``vec_ready``, ``prior_ready`` and ``llr_valid``
are low while the core is in reset. A word that moves after the port
asserts but before the synchronized reset does is discarded too, and so is
a pair whose LLR word has not left by then. After the core leaves reset
it takes the ring node's current register values, and only then raises its
``ready`` outputs, within 32 ``ring_clk`` cycles. If the ring node is in
reset then, they rise within 32 ``ring_clk`` cycles of the node's first
``ring_clk`` edge out of reset. The first transfer after that is handled
like any other.

Pairing restarts at a core reset. The first vector accepted after it pairs
with the first prior accepted after it, whatever either stream held before.
Both sources must withdraw any word they offer when ``core_rst_n`` is
asserted, at the latest while the core is in reset. This is the one case in
which ``valid`` may fall before the word has moved. After the reset both
must restart from the same vector, normally the first whose LLR word has not
left. For example, with vectors 100 to 104 stored and prior 100 held with
``prior_ready`` low, the reset discards the stored vectors, and both sources
resend from vector 100 and prior 100. A decoder that kept offering prior 100
while the preprocessor went on with vector 105 would shift every later pair
by one.

The specification (section "Asynchronous events") says how each
asynchronous event is synchronized and what happens when two samples of it
change a cycle apart.

Ring reset (``ring_rst_n``). The ring registers take their reset values at
the third ``ring_clk`` edge after the pin falls. A word sampled at the
second ``ring_clk`` edge after the pin falls is still taken and answered,
and ``ring_out_valid`` falls at the third edge. From then on, while the
node is in reset, a word on ``ring_in`` is lost, with no acknowledge or
response. A write taken after the pin falls is undone by the reset, and the
core need not take it. The core keeps the values it has while the node is
in reset. After the node leaves reset the core takes the reset values, as
for a write, within 8 ``core_clk`` cycles of the node's first ``ring_clk``
edge out of reset, and the rules above apply. A pulse that the node
samples low at one edge only resets its registers at the edge at which it
leaves reset, and the core may take the reset values from then on, up to
one ``ring_clk`` cycle before that first edge (specification, section
"Asynchronous events"). The core keeps running throughout, with the words
in its port registers, and its ``ready`` outputs keep to their rules.

The node stays in reset for two ``ring_clk`` edges after the pin rises, so a
word sampled at either of them is lost as well. The first word taken is the
one sampled at the third edge (the fourth, if the pin rises too close to an
edge for the synchronizer). A controller that writes at once after a ring
reset therefore repeats each write until it is acknowledged, and the core
then takes the written value as for any write. For example, a
``NOISE_SCALE`` write in the first ring cycle after the pin rises is lost,
a repeat sampled at the third edge or later is acknowledged, and channels
accepted after the core has taken it use the new scale.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A channel and a pair on the same index in one cycle
     - The pair is issued with the stored channel if the index was not
       pending before; otherwise it waits for the new channel.
   * - A channel store write and a vector's store reads
     - The write waits until no issued vector is between its first and last
       store read, so a vector sees one channel whole.
   * - The rotator, wanted by a vector and by the QR update
     - The vector goes first; the QR update waits.
   * - A read and a write on a vector or prior store
     - The read goes first; the write side's ``ready`` is low for that
       cycle.
   * - A ring write and a pair that completes within 8 cycles of it
     - Order free, as stated above.
   * - A vector and its prior in one cycle, as many of each stored
     - They move together only when the pair can be issued within 6 cycles
       and the output has room. Otherwise one of them may move alone, and
       the other completes the pair later. Latency counts from the cycle
       that completes the pair.
   * - A ring write and a reset of either domain
     - A write sampled at the first or second ``ring_clk`` edge after
       ``ring_rst_n`` falls is acknowledged, then undone by the reset, and
       the core need not take it. A write sampled later while the node is in reset is
       lost and not acknowledged. After either reset the node or the core
       takes the values as stated under "Resets".

Scan
----

In functional mode ``scan_en`` is 0. With ``scan_en`` at 1 (mode ``shift``)
both clocks run at 100 MHz and every flop shifts from ``scan_in[i]`` to
``scan_out[i]`` on its chain. Spare flops are on no chain, since
their clock pins are tied (integration notes, section Spare cells). Chains 0 to 79 are the tiles' (tile ``t`` brings
chains ``5t`` to ``5t+4``), chains 80 to 86 are the core's, and chain 87 holds
the ring node's flops. No chain is longer than 1,500 flops.
