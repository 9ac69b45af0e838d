First synthesis at LANES = 1, 2 and 3
=====================================

Run: ``make synth LANES=N`` (ORFS synthesis with our settings, ASAP7 LVT RVT
SLVT, corner WC), on the RTL of commits ``6685276`` to ``fe24609`` as it stood
between 20:37 and 21:15.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - area with SRAMs, um2
   * - 1
     - 128,596
     - 21,288
   * - 2
     - 160,418
     - 24,800
   * - 3
     - 160,159
     - 24,857

LANES = 3 is no larger than 2 because the engine's own passes take one SRAM
word a cycle, which feeds two lanes, so the third lane serves only the Ritz
step and the projector. The three RTL snapshots differ slightly, so the counts
are close but not strictly comparable.

Every value is far above the plan's 26,000 cells, which came from an estimate
of the units, not from RTL. We keep LANES = 1, the value nearest the plan. The
causes of the excess, from the unit syntheses (Yosys and ABC to ASAP7 RVT,
LANES = 2):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - main cost
   * - MAC lane
     - 9,653 each
     - four 18 x 18 products and the 40-bit complex accumulator
   * - ``w`` register file
     - 19,739
     - 2,560 flops with hold logic and two 32:1 read ports of 80 bits
   * - Ritz step
     - 20,500
     - A, S and Q storage with reset and hold logic on every bit, and wide
       read ports
   * - Lanczos run
     - 14,552
     - sequencing and pipeline copies of 80-bit values
   * - projector and output stage
     - 14,700
     - word registers and the output stage's own multipliers
   * - reciprocal square root
     - 9,700
     - five 19 x 19 multipliers, fully pipelined
   * - vector file
     - 9,313
     - two 32:1 read ports
   * - covariance
     - 4,456
     -

About 16,900 of the cells are flops and about 40,000 are multiplexers. The
next step is to cut storage and port logic without changing the function: no
reset on data registers that are written before they are read, clock gates in
place of hold multiplexers, fewer read ports, and an iterative reciprocal
square root. The specification's size check allows 1.5 times its 52,000 cells
in the synthesized netlist.
