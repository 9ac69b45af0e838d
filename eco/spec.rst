Partition ECO: gain cap 2 and output saturation
===============================================

System simulation after sign-off showed that a column near the leakage
subspace still overdrives the power amplifier. The regularizer restores such a
column's norm with a large gain, and the wrap to 16 bits can then turn a large
positive element into a large negative one. The ECO lowers the gain cap from 4
to 2 and saturates every projected element at the limits of the 16-bit element
format instead of wrapping it.

The change is confined to the regularizer's output stage
(``prc_output_stage``, instance ``u_engine.u_projector.u_output_stage``). Its
ports, the partition's ports, outline, pins and SRAM placement stay as they are,
and so does every other rule of :doc:`arithmetic`. The reference model and the
RTL agree bit for bit at the new cap, as they did at the old one.

Arithmetic
----------

The notation is that of :doc:`arithmetic`. Only the last step of the
regularizer changes.

* The cap is ``2 · 2^14`` = 32768 in the gain's 14 fraction bits. The gain
  ``g`` is the cap when ``np < 16``, when ``nx = 0`` and when ``t <= 0``, and
  ``min((p1 · yb) >> t, 32768)`` otherwise, with ``p1``, ``yb`` and ``t`` as
  before.
* Each part of an output element is ``v = rnd(xr_n · g, 14)``, as before, and
  leaves as ``clamp(v, 16)``. A part saturates when ``v > 32767``, and then
  leaves as 32767 (``0x7FFF``), or when ``v < -32768``, and then leaves as
  -32768 (``0x8000``). The values 32767 and -32768 themselves pass unchanged.
* The real and imaginary parts saturate independently, so a saturated
  element can leave with a changed phase. A column with a saturated part no
  longer has its leakage removed exactly.

With ``|xr_n| <= 2^17 - 1`` and ``g <= 2^15``, every ``v`` lies within
``±2^18``. The RTL rounds and compares all 40 bits of the lane result, so the
rule holds for any value that the lane can deliver.

Registers
---------

Only the registers below change their next-state logic. Their names are those
of the frozen netlist, so the ECO can replace their fan-in cones in the routed
database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - register
     - change
   * - ``gain[17:0]``
     - The cap constant in the limit compare and the floor case is 32768, and
       so is the reset value. Bit 16 is then constant zero, and synthesis drops
       the flop ``gain[16]`` that the frozen netlist has. Bit 15 resets to 1.
   * - ``out_real[15:0]``, ``out_imag[15:0]``
     - Saturation in place of the wrap. Their cones now read bits 39:30 of
       the lane result as well, which the frozen output stage left unused.

``gain_state``, ``gain_shift``, ``gain_done``, ``out_valid`` and the registers of
``u_multiplier`` are unchanged.

Verification
------------

The ECO's sources are a copy of the frozen sources with the patches of
``eco/`` applied. ``make eco-src`` builds the copy, regenerates every case of
``tb/gen_cases.py`` in it with the patched model, and adds the ECO's own case.
``make eco-bench`` runs ``signoff`` on the copy with the ECO's configuration,
and ``make eco-bench-frozen`` runs the ECO's case on the frozen output stage,
where it must fail.

The case ``output_limits`` (``eco/gen_cases.py``) has one window with leakage
on antennas 0 to 15 of partitions 2 and 5. The basis vectors are then zero on
antennas 16 to 31, so ``xr_n = x_n`` there and each element of those antennas
reaches a chosen value of ``v``. The generator checks every value below against
the model before it writes the case.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - partition
     - column
     - shows
   * - 5
     - gain 32767, 32768, 32769
     - just under the cap, at it, and one step over it, which the cap
       reduces to 32768. Elements of at least 8192 in both rails make the
       last step visible at the output.
   * - 5
     - gain 3.0 and 5.5
     - between the old and the new cap, and over both
   * - 5
     - ``0 < np < 16``
     - the floor, where the gain is the cap
   * - 5
     - gain 1.3
     - a column that the ECO leaves unchanged
   * - 2
     - gain 32768, then 32767
     - ``v`` of 32766, 32767, 32768, 32769 and -32766, -32767, -32768,
       -32769, -32770 in both rails: just below, at and above each limit
   * - 2
     - gains 1.5, 1.9 and 3.0
     - full-scale elements far beyond both limits, under the cap and over it

Three frozen cases change their expected values, because their columns reach
the cap or the wrap. The other frozen cases are the same at both caps.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - case
     - what changes
   * - ``dft_beam``
     - Columns aligned with a beam keep only a small residue after the
       projection. Their gain is at the cap, so those outputs halve.
   * - ``dual_pol``
     - Likewise for the two aligned columns, one of them at the floor.
   * - ``near_subspace``
     - The columns with 88% of their energy in the subspace have a gain of
       2.887 before the cap, which the new cap limits to 2. At the old cap two
       parts of each column wrapped. At the new one a single part of the
       second column still leaves the range, and it saturates.

The design file holds twelve bench runs at most. ``output_limits`` takes the
place of ``reset_apb`` in the ECO's copy of it, and ``reset_apb``, which drives
``presetn`` alone and no partition port, becomes an extra bench of the ECO's
configuration.
