Partition placement p1: the reset tree and long select paths
============================================================

Run: ``make place PARTITION_WORK=build/flow/p1 CORES=8`` at commit
``5aaea47`` (LANES = 1), 8 threads. Synthesis gave 65,540 cells and
14,800 um2 with the SRAMs. The floorplan hook sized the core at 52% to
182.1 x 163.9 um (die 186.4 x 168.2 um), against the plan's estimate of
139 x 125 um.

After detailed placement, before timing repair, the slow corner read::

   worst slack max -647.11
   tns max -544078.69

The timing repair step was stopped after 25 minutes at its first iteration.
Grouped by start and end (our own report on ``3_5_place_dp.odb``), the
failures were:

.. list-table::
   :header-rows: 1

   * - start -> end
     - endpoints
     - worst, ps
   * - engine owner select -> projector rounding (``u_round_xr``)
     - 36
     - -647
   * - Ritz step internal, and into its A storage
     - 762
     - -504
   * - engine -> Lanczos run
     - 272
     - -419
   * - pin reset register -> rsqrt
     - 35
     - -377
   * - engine -> projector, covariance, lane
     - 333
     - -313
   * - pin reset register -> nearly every other block
     - about 1,400
     - -184
   * - shell ingress -> input link
     - 113
     - -182

Diagnosis: the worst path is one cycle from the engine's owner register
through a buffer tree of about 350 ps, the w-file read index, a 32:1 read
of 80 bits, a 40-bit rounding carry and a clamp. The Ritz step writes its A
storage through a decoder and a shared write bus in the same cycle as the
lane result arrives. The registered reset drives about 17,000 flops from one
flop.

Fixes, in the RTL: a reset tree of three registered stages, with one copy
for each unit, so that every flop still leaves reset on the same edge;
registered selects and read data ahead of the rounding; and the Ritz and
Lanczos paths split. The next run records the result.

What was not checked: hold, and the clock tree, because the run stopped
before either.
