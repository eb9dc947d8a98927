Run record 010: the core interface's worst paths on release 1.1
================================================================

Run 046 in ``runs.csv``. Revision 2.0 puts registers at the core pins
because the core interface is release 1.1's weakest part. Before the new
layout, we read where the time goes on the worst interface paths of release
1.1. Nothing was built or changed. The layout read is release 1.1's: the
top after its crosstalk ECO (``eco.v``, ``parasitics/eco.spef`` and
``eco.odb`` of ``build/mdet_xtalk``, the layout signed off in run 042 and
recorded in commit 4ca3c46), the tile's ``eco.v`` and ``eco.spef``, and
the SRAM views of ``build/mdet/views``, all read from the release build.
The scripts ran from commit 15fd684.

How it was run
--------------

``scripts/path_detail.tcl`` runs a session of ``scripts/flat_timing.tcl``
unchanged, with the same environment as ``make flat-timing``, and then
writes the detail: every endpoint that each input reaches with its slack,
the worst input path by port against the neighbours, and each
``llr_data`` output's register, clock arrival, register-to-pin delay and
slack. The insertion table of a nominal session is written without
derates, so the script applies the SDC's derate lines again first. Four
sessions ran, one after the other, through the runners of
``tools/tools.mk`` at 4 threads: functional at SS and FF, SS with the
coupling doubled and FF without coupling. Each took 16 to 21 s and
2.8 GB. ``scripts/net_wires.tcl`` then read ``eco.odb`` and wrote each
path net's routed length by layer, the places of the path cells, and the
chain of cells from each ``llr_data`` pin back to its register.

The sessions give release 1.1's figures exactly (run 039)::

    PASS port setup against neighbour_clk at ss: worst slack 5.5 ps
    PASS port hold against neighbour_clk at ff: worst slack 30.5 ps
    BOUND MISSED setup in func at ss with coupling x2: worst slack -13.3 ps
    CROSSTALK BOUND in func_ss_cc2: 64 endpoints below zero
    BOUND MISSED port hold against neighbour_clk at ff with coupling x0: worst slack -17.7 ps
    CROSSTALK BOUND in func_ff_cc0: 39 endpoints below zero

In the tables below a delay of the form "a + b" is the cell's delay and
the wire's delay to the next pin. The load is the net's capacitance with
the pins, and the net length is the routed length from the layout
database, with the layers that carry 1 um or more. Time 0 is the clock
edge, so the neighbours launch the inputs at 595 ps plus the port budget
(356 ps for ``chan_valid`` and ``chan_index``, 445 ps for ``prior_valid``
and ``llr_ready``). The SDC's derates are applied.

Inputs at SS against the neighbours
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Endpoints reached
     - Below 50 ps
     - Worst three endpoints (slack)
   * - ``chan_index``
     - 70
     - 55
     - ``u_qr.pending[61]`` (5.5 ps), ``u_qr.pending[3]`` (6.0 ps),
       ``u_qr.pending[56]`` (8.4 ps)
   * - ``chan_valid``
     - 357
     - 106
     - ``u_qr.u_scaled.q[156]`` (7.8 ps), ``u_qr.u_scaled.q[225]``
       (13.1 ps), ``u_qr.u_scaled.q[243]`` (13.7 ps)
   * - ``prior_valid``
     - 2
     - 2
     - ``u_input.u_prior_queue.port_valid`` (12.6 ps),
       ``u_input.u_prior_queue.arrived`` (22.6 ps)
   * - ``llr_ready``
     - 12
     - 11
     - clock gate enable of ``u_output.gen_buffer[1]`` (5.5 ps), of
       ``gen_buffer[2]`` (12.5 ps), ``u_output.read_pointer[0]`` (14.1 ps)

.. list-table:: Where the time goes, from the pin to the capturing pin
   :header-rows: 1

   * - Port
     - Pin to capture (available)
     - Pin drive and wire
     - Input buffer
     - Logic
     - Hold buffers
     - Other buffers
   * - ``chan_index[1]``
     - 375.0 of 380.5 ps
     - 23.7 ps
     - none
     - 176.0 ps, 6 gates
     - 175.3 ps, 5 cells
     - none
   * - ``chan_valid``
     - 361.0 of 368.8 ps
     - 27.8 ps
     - 50.0 ps
     - 87.5 ps, 3 gates
     - 108.1 ps, 4 cells
     - 87.5 ps, 3 of the fanout tree
   * - ``prior_valid``
     - 275.1 of 287.8 ps
     - 5.3 ps
     - 45.9 ps
     - 83.9 ps, 2 gates
     - 140.0 ps, 4 cells
     - none
   * - ``llr_ready``
     - 114.8 of 120.3 ps
     - 10.8 ps
     - 56.2 ps
     - 47.8 ps, 2 gates
     - none
     - none

``chan_valid`` and ``chan_index`` do go straight into the QR update's
acceptance, as the plan says. ``chan_valid`` forms ``accept``, which
selects ``chan_r`` into all 256 bits of the work register ``u_scaled``
(80 of the 106 endpoints below 50 ps) and feeds ``pending``, ``entry``,
``step`` and the scale counter. ``chan_index`` is decoded into the 64-bit
pending mask. What the plan leaves out is that hold buffers take as much
time as the logic. On ``chan_index[1]`` the pin has no input buffer, drives
51 um of M6 and M7 to a chain of four hold buffers 41 um from the west
edge, and a fifth sits before the flop: 175 ps of hold buffers against
176 ps of decode. On ``chan_valid`` three hold buffers follow the
acceptance gate and one precedes the flop (108 ps), and a three-level buffer tree carries ``accept`` about 75 um east, over nets of
60 um (mostly M6) and 56 um (M2 to M6), to the 28-load net that reaches the work register's multiplexers (88 ps).
In the nominal FF session these inputs keep 86.9 ps (``chan_index``) and
108.2 ps (``chan_valid``) of hold against the neighbours, so the
neighbours' clock does not need all of these buffers. Which hold check
each one was inserted for was not traced.

.. list-table:: ``chan_index[1]`` to ``u_qr.pending[61]``, SS, slack 5.5 ps
   :header-rows: 1

   * - Cell
     - Delay (ps)
     - Slew (ps)
     - Fanout
     - Load (fF)
     - Net length (um), layers
   * - chan_index[1] (pin, driving cell BUFx2_R)
     - 19.9 + 2.6
     - 43.7
     - 1
     - 6.84
     - 50.8 (M5 1.3, M6 41.2, M7 8.3)
   * - hold54154 (BUFx2_R)
     - 40.4
     - 11.7
     - 1
     - 0.63
     - 0.5
   * - hold53286 (BUFx2_R)
     - 31.0
     - 14.2
     - 2
     - 1.32
     - 1.2
   * - hold49616 (BUFx4_R)
     - 40.5
     - 15.2
     - 1
     - 0.68
     - 0.6
   * - hold49617 (BUFx2_R)
     - 32.7
     - 14.7
     - 2
     - 1.42
     - 1.6 (M2 1.0)
   * - u_qr._1546_ (INVx1_R)
     - 20.7
     - 29.2
     - 2
     - 1.70
     - 3.6 (M2 2.7)
   * - remap28462 (AND3x1_L)
     - 28.1
     - 14.4
     - 1
     - 0.51
     - 0.1
   * - remap28463 (AND2x2_R)
     - 40.6 + 0.5
     - 33.8
     - 6
     - 3.51
     - 5.6 (M2 1.4, M3 4.2)
   * - u_qr._1790_ (AO221x1_SL)
     - 31.3
     - 18.9
     - 1
     - 0.62
     - 0.1
   * - u_qr._1791_ (INVx1_L)
     - 9.5
     - 10.6
     - 1
     - 0.58
     - 1.0 (M3 1.0)
   * - u_qr._1792_ (AO32x1_R)
     - 45.8
     - 17.3
     - 1
     - 0.59
     - 0.5
   * - hold56440 (BUFx2_R)
     - 30.6
     - 10.6
     - 1
     - 0.57
     - 0.3

.. list-table:: ``chan_valid`` to ``u_qr.u_scaled.q[156]``, SS, slack 7.8 ps
   :header-rows: 1

   * - Cell
     - Delay (ps)
     - Slew (ps)
     - Fanout
     - Load (fF)
     - Net length (um), layers
   * - chan_valid (pin, driving cell BUFx2_R)
     - 7.1
     - 18.4
     - 1
     - 2.11
     - 12.9 (M7 12.2)
   * - port_buffer51642 (BUFx4_R)
     - 50.0 + 2.0
     - 27.3
     - 2
     - 4.95
     - 27.6 (M4 27.4)
   * - remap24671 (AND2x4_SL)
     - 23.3
     - 11.3
     - 2
     - 2.38
     - 0.4
   * - u_qr._1080_ (INVx2_L)
     - 11.3
     - 15.5
     - 1
     - 2.06
     - 4.7 (M2 4.5)
   * - hold49402 (BUFx6f_L)
     - 17.7
     - 7.1
     - 1
     - 0.62
     - 0.4
   * - hold55392 (BUFx2_R)
     - 23.5
     - 11.3
     - 1
     - 0.67
     - 0.4
   * - hold49403 (BUFx3_R)
     - 27.5
     - 17.8
     - 1
     - 2.34
     - 0.3
   * - rebuffer24545 (BUFx12f_L)
     - 22.9 + 6.5
     - 21.3
     - 4
     - 13.20
     - 59.8 (M5 2.3, M6 55.2, M7 1.4)
   * - rebuffer15468 (BUFx6f_L)
     - 26.5 + 0.7
     - 18.0
     - 4
     - 6.20
     - 4.5 (M2 1.4, M3 3.1)
   * - rebuffer24606 (BUFx6f_L)
     - 38.0 + 10.4
     - 60.3
     - 28
     - 25.61
     - 56.4 (M2 4.8, M3 8.6, M4 14.7, M5 11.8, M6 16.4)
   * - u_qr.u_scaled._0518_ (AO32x1_R)
     - 53.0
     - 29.3
     - 1
     - 0.86
     - 1.3
   * - hold54563 (BUFx4_R)
     - 39.5
     - 13.4
     - 1
     - 0.57
     - 0.2

``prior_valid`` already ends in the port register of
``rtl/mdet_word_queue.sv``: its two endpoints are the ``port_valid`` and
``arrived`` flops. Between the pin and ``port_valid`` stand the input
buffer, two gates (an AND3 and an AO21 of the port's load condition) and
four hold buffers. The input buffer sits at the pin on the west edge and
drives 31 um, mostly on M6, to the first hold buffer at x = 28.5 um. The
gates, the other hold buffers and the flop stand within 11 um of it. The
hold buffers take 140 ps of the 275 ps, the gates 84 ps, the input buffer
46 ps, and the pin and the wires 5 ps. The path is short,
and the port is tight only because of the hold buffers.

.. list-table:: ``prior_valid`` to ``u_input.u_prior_queue.port_valid``, SS, slack 12.6 ps
   :header-rows: 1

   * - Cell
     - Delay (ps)
     - Slew (ps)
     - Fanout
     - Load (fF)
     - Net length (um), layers
   * - prior_valid (pin, driving cell BUFx2_R)
     - 2.8
     - 11.8
     - 1
     - 0.83
     - 4.1 (M5 3.5)
   * - port_buffer51644 (BUFx4_R)
     - 45.9 + 1.4
     - 24.2
     - 1
     - 3.99
     - 31.0 (M3 1.5, M6 27.5, M7 1.8)
   * - hold54041 (BUFx2_L)
     - 25.8
     - 9.4
     - 1
     - 0.59
     - 0.3
   * - u_input.u_prior_queue._0534_ (AND3x2_R)
     - 35.7 + 0.5
     - 29.4
     - 2
     - 4.06
     - 22.8 (M3 11.2, M4 2.2, M6 9.2)
   * - u_input.u_prior_queue._0535_ (AO21x2_R)
     - 48.3
     - 22.4
     - 1
     - 1.88
     - 8.4 (M4 8.3)
   * - hold49669 (BUFx4_R)
     - 43.7
     - 15.3
     - 1
     - 0.72
     - 1.0
   * - hold49670 (BUFx4_R)
     - 40.7
     - 14.9
     - 1
     - 0.56
     - 0.3
   * - hold55175 (BUFx2_R)
     - 29.9
     - 10.9
     - 1
     - 0.63
     - 0.6

``llr_ready`` is not a long or deep path. It passes its input buffer and
two gates (``port_free`` and then ``push``) in 115 ps, and reaches no
register bit directly: the 192 port-register bits and the three buffer
words each load through one clock gate, so ``llr_ready`` ends at four
clock-gate enables, the pointers, the count, ``port_full`` and
``credit_return`` (12 endpoints). Its worst end is the buffer words'
``push``, not the port's pop. What makes the port tight is where it ends. A
clock gate's enable is checked at the gate's own clock pin, which stands
before the leaf buffers, at 362 ps at SS against about 523 ps at the port
registers, and the gate's setup time is 63.6 ps. The neighbours launch at
595 ps, so only 120 ps are left from the pin. The input buffer drives
74 um of M6 and M7 from the pin at x = 799.6 um to the two gates at
x = 740 um, 60 um west of the pin.

.. list-table:: ``llr_ready`` to the enable of ``u_output.gen_buffer[1]``'s clock gate, SS, slack 5.5 ps
   :header-rows: 1

   * - Cell
     - Delay (ps)
     - Slew (ps)
     - Fanout
     - Load (fF)
     - Net length (um), layers
   * - llr_ready (pin, driving cell BUFx2_R)
     - 2.2
     - 11.0
     - 1
     - 0.66
     - 1.0
   * - port_buffer51643 (BUFx4_R)
     - 56.2 + 7.2
     - 46.2
     - 3
     - 11.68
     - 74.0 (M6 59.9, M7 13.1)
   * - remap47983 (OAI21x1_SL)
     - 23.6
     - 41.3
     - 3
     - 2.31
     - 0.9
   * - remap31119 (AND2x4_SL)
     - 24.2 + 1.2
     - 20.9
     - 2
     - 5.47
     - 25.5 (M2 1.4, M6 23.0)

The ``llr_data`` outputs
------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Register to pin, min / median / max
     - Worst slack (ends below zero)
   * - SS, nominal
     - 267.0 / 306.6 / 331.7 ps
     - +34.0 ps against the SDC, +126.7 ps against the neighbours
   * - SS, coupling x2
     - 278.0 / 354.7 / 379.5 ps
     - -13.3 ps (64) against the SDC, +44.5 ps against the neighbours
   * - FF, nominal
     - 109.5 / 126.9 / 137.3 ps
     - +30.5 ps against the neighbours
   * - FF, coupling x0
     - 83.9 / 106.8 / 124.0 ps
     - -17.7 ps (39) against the neighbours

The plan's 380 ps at SS under the bound and 84 ps at FF are the longest
setup and the shortest hold path of these. Each output is its port
register (an ``SDFHx1`` scan flop), an inverter, an output buffer (178 of
192 are ``BUFx2``) and zero to three hold buffers. The registers do lie
spread over the east region, 15 to 63 um west of the pins (median 35 um).
The delay, though, does not come from that distance. Every one of the 192
output buffers stands west of its own register, at x = 724 to 756 um
(median 739 um), 43 to 76 um from the pins. Each path therefore runs west
from the register to its inverter and output buffer and then back east to
the pin, 64 to 108 um from cell to cell (median 85 um), and the output
buffer, mostly a ``BUFx2``, drives 50 to 68 um of M6 to the pin or to a
hold buffer beside it. Under the bound that net is about 20 fF and the
buffer's slew 160 ps. The registers nearest the pins tend to have the
longest paths (about 370 ps at 16 um from the pin against about 320 ps at
68 um), because they go farthest back west.

.. list-table:: Worst three ``llr_data`` paths of each bound session
   :header-rows: 1

   * - Session
     - Port
     - Register clock
     - Register to pin
     - Slack
   * - SS, coupling x2, setup
     - ``llr_data[37]``
     - 588.6 ps
     - 378.8 ps
     - -13.3 ps
   * -
     - ``llr_data[170]``
     - 587.5 ps
     - 379.5 ps
     - -12.8 ps
   * -
     - ``llr_data[28]``
     - 587.5 ps
     - 378.0 ps
     - -11.4 ps
   * - FF, coupling x0, hold against the neighbours
     - ``llr_data[108]``
     - 275.1 ps
     - 83.9 ps
     - -17.7 ps
   * -
     - ``llr_data[0]``
     - 275.0 ps
     - 87.2 ps
     - -14.3 ps
   * -
     - ``llr_data[162]``
     - 275.5 ps
     - 86.9 ps
     - -14.2 ps

Of the 379 ps on ``llr_data[37]`` at SS with the coupling doubled, the
flop's clock to output is 149 ps (an x1 flop into 24 um of M4 and two
loads), the output buffer 98 ps into its 62 um of M6, the hold buffer at
the pin 88 ps, the inverter 31 ps and the wires 14 ps. The clock reaches
the register at 588.6 ps. The required time comes from the reference
register in a tile, whose clock shares 23 ps less path with the output
registers (run record 009). Of the 84 ps on ``llr_data[108]`` at FF
without coupling, the flop takes 43 ps, the inverter 13 ps, the output
buffer 20 ps into 63 um of M4 and M6 straight to the pin, and the wires
8 ps. This output has no hold buffer. Outputs with no or one hold buffer
hold 31 of the 39 hold misses at FF, while those with two or three hold
buffers hold 48 of the 64 setup misses at SS.

.. list-table:: ``u_output.u_port.q[37]`` to ``llr_data[37]``, SS, coupling x2, slack -13.3 ps
   :header-rows: 1

   * - Cell
     - Delay (ps)
     - Slew (ps)
     - Fanout
     - Load (fF)
     - Net length (um), layers
   * - u_output.u_port.q[37]$_DFF_P_ (SDFHx1_R)
     - 148.8 + 3.9
     - 131.9
     - 2
     - 10.18
     - 24.1 (M4 22.6)
   * - _08907_ (INVx1_R)
     - 31.0
     - 37.7
     - 1
     - 0.56
     - 0.2
   * - output19946 (BUFx2_R)
     - 98.0 + 9.1
     - 159.1
     - 1
     - 20.13
     - 62.3 (M6 59.7)
   * - hold53758 (BUFx4_R)
     - 87.5 + 0.5
     - 34.6
     - 1
     - 5.13
     - 1.0

.. list-table:: ``u_output.u_port.q[108]`` to ``llr_data[108]``, FF, coupling x0, slack -17.7 ps
   :header-rows: 1

   * - Cell
     - Delay (ps)
     - Slew (ps)
     - Fanout
     - Load (fF)
     - Net length (um), layers
   * - u_output.u_port.q[108]$_DFF_P_ (SDFHx1_R)
     - 43.3 + 0.7
     - 26.9
     - 2
     - 2.97
     - 19.0 (M4 17.4)
   * - _08978_ (INVx1_L)
     - 12.6 + 1.3
     - 21.7
     - 1
     - 3.30
     - 28.7 (M2 6.3, M4 16.9, M6 4.6)
   * - output19833 (BUFx2_L)
     - 20.1 + 5.9
     - 27.2
     - 1
     - 9.20
     - 62.6 (M4 12.4, M6 48.9)

Cause against the plan
----------------------

The plan's causes for ``chan_valid`` and ``chan_index`` hold: both go
straight into the acceptance, with the work register's 256 multiplexers
and the 64-bit mask decode. Hold buffers, though, take 108 ps and 175 ps
of those paths, as much as the logic, and the new input registers need
hold buffers sized against the neighbours' clock, not against our own mean
arrival, or they will eat the new margin too. ``prior_valid`` already ends
in its port register, and its tightness is four hold buffers (140 ps)
plus 31 um of wire from the pin past the prior store. ``llr_ready`` does
not load 192 register bits: it ends at four clock-gate enables, and its
limit is the gates' early clock (362 ps against the neighbours' 595 ps)
and their 64 ps setup time, not logic depth. A ``llr_ready`` that drives
clock gates in revision 2.0 would meet the same limit, whatever its logic.
For ``llr_data`` the plan's figures are right, but the reason is only
partly the registers' spread. Most of the delay comes from output
buffers placed 43 to 76 um west of the pins, behind their own registers,
and from x1 flops and x2 buffers driving those wires.

Not checked
-----------

Only the worst path of each input and three endpoints each were read cell
by cell, and the ``llr_data`` chains were read by cell and place, not by
timing arc, beyond the two tables. Why the output buffers stand where they
are, and which hold check each hold buffer was inserted for, were not
traced through the flow's logs. The shift mode was not run. Nothing here
analyses crosstalk beyond the bound.
