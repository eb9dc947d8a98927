Verification
============

The reference model in ``model/`` defines every output bit, and the
testbenches compare the RTL with it. This document says what has been run,
with which result, and what has not been run yet. Figures name the commit or
run that gave them.

Reference model
---------------

``python3 model/test_model.py`` checks the model against the specification
and against floating point. It ends in ``MODEL PASS`` (commit df342c8):

- Design review DR-4: over 2,000 random channels at five noise scales every
  stored diagonal is non-negative and the dropped imaginary part is at most
  1 LSB. The same check run on a determinant-one rotation fails on 200 of
  200 channels, so it can see the fault.
- The reciprocal square root over every input: worst relative error
  -3.4e-4, always below the true value.
- The QR update against a floating-point unitary transform, within 3.7 LSB
  for channels whose smallest singular value is at least 64 LSB.
- Noiseless detection in 64-QAM and 16-QAM gives every LLR its transmitted
  bit's sign; 16-QAM positions 4 and 5 give 0.
- The LLR rule's special cases, the prior penalty's sign convention, and the
  candidate enumeration with three and with four tiles per orientation.

Testbenches
-----------

The top's bench (``tb/mdet_tb.sv``) drives the cases that
``model/gen_cases.py`` writes and checks every LLR word in pair order. Its
eleven runs are listed in ``design.json``: ``workload`` (priors held high
with vectors ahead; prints 16 cycles per vector and a worst latency of 58),
two seeds of ``stalls`` on every stream, ``qam16``, ``ring`` (writes while
channels are stored and pairs are in flight, DR-3), ``core_reset`` and
``ring_reset`` (each alone in mid-traffic after one and two ring writes,
DR-6, with the assertion of DR-7), ``back_to_back`` (DR-2), ``reload``,
``prior_burst`` (DR-1) and ``limits``. It also checks that ready and valid
outputs come from registers, that a held LLR word does not change, and that
ring words leave one ring cycle after they enter. The tile's bench
(``tb/mdet_tile_tb.sv``) checks every slice and the exact readout timing,
back to back and with gaps, with resets in mid-vector.

All runs pass in Verilator under the sign-off command (commit 537a050 and
later) and in the simulator in four states. Faults planted at the ports in a
scratch wrapper (an LLR bit, ready high in reset, a late ring response, an
extra ring word, a stalled output) each failed the expected check.

Coverage and mutants
--------------------

By the sign-off command's coverage check, both levels' benches cover 100% of
lines and branches (top 730 lines and 297 branches, tile 181 and 65,
commit 9f7aa31). The mutant check passes at both levels (commit 5b36430):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``mdet``
     - 29 of 30
     - 20 of 20
     - ``mdet.sv:420`` (one tile's reset stuck at 1); before the reset runs
       held the ring node in reset, also ``mdet_config_sync.sv:70``
   * - ``mdet_tile``
     - 29 of 30
     - 20 of 20
     - ``mdet_tile_penalty.sv:16`` (a prior of +1 no longer counted)

The reset runs now hold the ring node in reset across the core's release,
which catches the first top survivor. The tile's records now put priors of
exactly +1 and -1 on every bit; the model's version of the penalty mutant
fails 37 of them, but the mutated RTL still passes them and thousands of
random records, and the proof that it changes no output ended undecided, so
it stays a listed survivor. No stimulus at the top's ports can show the
stuck tile reset: after a core reset the next pair reaches the tiles at
least about 35 cycles after the release (the ring handshake, the completing
transfer and 17 cycles of feed), by which time the un-reset tile has ended
the vector it held, and its minima restart at their maximum for every
vector. With a second draw (``--seed 2``) the top catches 26 of 30 and 17 of
20 once the ``stalls`` run fills the output buffer.

Other checks
------------

- Four-state reset check (``make xcheck``): no control output of either
  level is unknown after reset. It passes at both levels.
- Equivalence: the tile's netlists after global placement and after
  placement are proved equal to the RTL with scan held off. The proof lets
  the netlist take any value where the RTL leaves an x, which the tile's
  reads of packed arrays by a computed index give in 13 places. The top's
  placed netlist has not been checked.
- The floorplan and scan checks (``scripts/``) pass on the placed tile and
  on the top's floorplan, and each fails on the bad copies that
  ``tests/faults/`` makes.

The tile's whole sign-off runs
------------------------------

The first whole run of the sign-off command on the routed tile (run record
004) passed gate-level simulation from random and all-ones starts, both
equivalence checks, structure, crossings, LVS, routing, power and every
timing check. It failed IR drop (1.09% against 1%) and one DRC rule (13
V1.S.3 markers), both from the first power grid. With M2 rails added, the
second whole run (run 011) passed every check, IR drop at 0.33%; it failed
only on the open-item rows for those checks, which had nothing left under
them and were removed. The confirming run on the same layout (run 012)
gave SIGNOFF PASS. The scan shift simulation flushes all five of the
tile's chains and all 88 of the top's.

Not run yet
-----------

At the top: the whole sign-off run (so gate-level simulation, crossings,
structure and equivalence at the top), flat timing across the hierarchy on
routed netlists, IR drop, DRC and LVS. None of these has a result yet, and
none is claimed.

Known weaknesses
----------------

- The core reset synchronizer builds its second stage three times (for the
  core and for the west and east port gates) from one first stage. A
  crossing check that wants each synchronizer stage to feed exactly one flop
  may reject this; it has not been run.
- The tie rule of the choice (``cost(lo) <= cost(lo+2)``) cannot show at the
  top's LLRs, since every layer is enumerated at the root in some
  orientation. Only the tile's cases can check it, and they hold few exact
  ties.
- The configuration with three tiles per orientation is checked only by the
  RTL engineers' harnesses and a scratch copy of the package, not by the
  committed benches.
- The SRAMs have typical-only views, so every timing figure that rests on
  them is an estimate, derated by 10%.
