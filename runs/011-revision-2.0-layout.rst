Run record 011: the first placed and routed layout of revision 2.0
==================================================================

Runs 047 to 052 in ``runs.csv``. Revision 2.0 puts a port register behind
every core input pin and a port stage with a skid before the LLR pins
(specification, section "Changes after the freeze"), adds spare cells to
both levels, and moves the crosstalk bound of release 1.1's ECO into the
main flow. The top was laid out afresh from the new RTL; the tile changed
only by its spares. Each run below is a layout of the top from synthesis
(from the clock tree in run 052) to its ECO, with the tile as it then
stood, followed by ``make flat-timing``. A top layout took about 7 minutes
on 6 threads.

Runs and what each changed
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Change
     - Flat timing
   * - 047
     - First layout: port regions by query, port buffers in their regions,
       the bound round reading the tile's bound views, the chip's mean
       clock arrival as the port budgets' reference.
     - Port setup at SS +43.6 ps (``llr_ready``), +49.4 ps
       (``prior_llr``). Bound: setup -1.3 ps at one minima end, output
       hold against the neighbours -0.8 ps at 3 ends.
   * - 048
     - Chained hold buffers behind the core inputs taken out where hold at
       FF keeps 15 ps; the bound round aims 5 ps past zero for setup and
       2 ps for hold.
     - Port setup +53.7 ps. Bound met (setup +1.8 ps, hold +10.7 ps, output
       hold +4.6 ps).
   * - 049
     - LLR port register behind eight clock gates of 24 bits in place of a
       data select on 192 bits.
     - Port setup +67.9 ps. Bound missed: setup -15.0 ps at 150 ends.
   * - 050
     - Scaling register back in the west region; two bound rounds; spare
       cells at both levels.
     - Bound round stuck at -26.6 ps setup and -6.9 ps hold on the LLR
       outputs.
   * - 051
     - The inverters between the LLR port registers and their output
       buffers join the port region.
     - Port setup +56.9 ps, every port's hold met; bound met at every end
       and port; flat setup +4.9 ps, hold +10.1 ps.
   * - 052
     - Every hold repair of the top keeps the nets from the output buffers
       to the core output pins untouched.
     - Port setup +55.4 ps, hold +39.6 ps at FF; bound met (setup +1.3 ps,
       hold +9.2 ps, outputs' hold against the neighbours +17.8 ps); flat
       setup +4.9 ps, hold +10.2 ps. Its sign-off (run record 012) led to
       two more fixes, in run 055.

Where the time went
-------------------

Hold buffers, not logic, had limited the inputs. In run 047 ``prior_llr[113]``
reached its port register through six hold buffers (180 ps at SS) and still
kept 46 ps of hold at FF. The top's hold repair before the route had seen
the port registers clocked up to 44 ps later against the reference than
the extracted wires showed. The ECO now takes out a hold buffer of a chain
behind a core input wherever every path through it keeps 15 ps of hold at
FF plus the 25 ps that such a buffer takes (1,409 to 2,107 of about 3,400
buffers in these runs). A first version that also took buffers that spread
a net left one buffer driving 32 loads of ``llr_ready``, and dropped its
setup to 23.9 ps, so only buffers with one load go.

``llr_ready`` then was the worst input. With the port register loaded
through a data select, it drove 192 selects through a chain of five
BUFx12f and an OA331, 221 ps from the pin. With eight clock gates of
24 bits it drives eight enables. Each gate's clock pin still stands about
128 ps ahead of its registers (the gate and four clock buffers behind it,
against 160 ps for release 1.1's single gate of 192 bits, run record 010),
but the path to the enables is short enough that they keep 56.9 ps of
setup; ``llr_ready``'s worst path now ends at the skid's valid flop
(55.4 ps in run 052).

The bound at the top first missed on three classes. The channel's scaling
register, held in the row gaps beside ROT as the chan_r port register, had
70 um more to its write bus into R store 3 (-15.0 ps), so it went back to
the west region, 50 to 100 um from its pins; chan_r keeps 95.6 ps of port
setup. The LLR outputs then missed both ways: the inverter that synthesis
left between each port register's QN and its output buffer stood outside
the output stage, up to 100 um from its register::

    u_output.u_port.gen_port[0].u_port.q[2] (SDFHx1)    91.8 ps
    load_slew31576 (BUFx3)                               67.4 ps
    _08832_ (INVx2), 26.5 fF                            101.9 ps
    output20680 (BUFx2)                                 105.7 ps
    slack at SS under the bound                         -19.0 ps

With those inverters in the port region the bound round met every class in
its first pass. Its hold repair, though, put the hold delay after the
output buffer on 137 of the 192 LLR outputs, where it drives the pin's
load. Every hold repair of the top now keeps the nets from the output
buffers to the core output pins untouched (run 052), so the delay stands
between each output's register and its output buffer, and all 192 pins are
driven by their output buffers, with three to six hold buffers between
each output's inverter and its buffer.

The tile
--------

The tile's spare groups stand on a grid. On a 50 um grid (2 x 2 cells) the
routed tile kept 12.5 ps of sign-off setup, against release 1.1's 20.6 ps;
on a 45 um grid (2 x 3 cells) it kept 21.7 ps, with hold at 15.3 ps once the
tile's hold margin went from 15 to 16 ps. The flat timing of the tile alone
shows +4.5 ps on ``min_valid``, whose register is clocked 40 ps after the
reference register (derates included), and +4.9 ps on the tile's
cancellation path from ``u_operands.r11`` to ``u_pipeline.slice1``, which
is also the worst path of the whole chip's flat timing. Release 1.1 had
+11.8 ps there. A setup margin of 12 ps in the tile's ECO repair, and the
layout tool's area price raised to 20% of area for 1% of the period, left
both paths unchanged, and bounds of 20 and 12 ps on the tile's clock skew
gave the same tree. The miss against release 1.1's flat margin stands in
``signoff/pending`` (``flat_setup``).

Not run here
------------

The runs before 051 were not signed off. Shift mode was timed in the flat
sessions only. The choice of the 45 um tile grid rests on two grids tried.
