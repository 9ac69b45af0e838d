Bench: link rate, a long window, ingress latency, coverage and the partition's mutants
======================================================================================

We added the checks that the mutant run of :doc:`r06_mutants` asked for, ran
coverage at both levels and the partition's own mutant draw for the first
time, and answered the survivors that a test can reach. The RTL is unchanged
apart from the scan lockup latches that the top gained at the same time.

Commands, each with its own ``--out`` folder under ``build/tests``:

* ``signoff run signoff/precoder_top.toml --only lock,design,bench`` and the
  same for ``signoff/precoder_partition.toml``
* ``signoff run signoff/precoder_top.toml --only coverage`` and the same for
  the partition
* ``signoff run signoff/precoder_partition.toml --only mutants``, before and
  after the new tests
* ``signoff run signoff/precoder_top.toml --only mutants`` with the new bench
* ``tests/unit/top/run.sh``

Link rate
---------

The interface gave no beat rate for the partition's input link, so mutant 10
of r06, which makes partition 5's link run at half rate, survived. The
specification now states it in its partition ports section: the spine moves a
beat in every cycle in which it has one and ``in_ready`` is high, the
partition keeps ``in_ready`` high while its input queue is not full, and an
idle partition takes a frame at one beat per cycle. At the top an input port
then accepts a beat in every cycle while the partitions keep up.

The bench checks this at the ports, where it can see it:

* ``backpressure`` opens each of its two fill phases with four frames of 8
  layers to four idle partitions, 256 beats back to back. The fill phases no
  longer put gaps into ``tvalid``. The later phases still do.
* ``workload`` opens with one snapshot to each partition, 64 beats.

A cycle with ``tvalid`` high and ``tready`` low within those beats fails the
run. We applied mutant 10 by hand to partition 5 in a copy of the RTL (its
``occupied`` count with bit 1 held at 1). Both runs fail::

   BENCH FAIL backpressure: weight port held in a burst to idle partitions, 184 beats before its end (cycle 3888, 4860625)
   BENCH FAIL workload: snapshot port held in a burst to idle partitions, 16 beats before its end (cycle 373, 466875)

The top's mutant run with the new bench catches it in ``backpressure``.

A window of 256 snapshots
-------------------------

Survivor 19 of r06 is bit 8 of partition 2's snapshot count on its way to
``PART_STATUS``. The new run ``long_window`` sends 256 to 259 snapshots to
every partition in one window, with ``LANCZOS_STEPS`` at 1 to keep the runs
short, and checks every ``PART_STATUS``, ``WINDOW_COUNT`` and a projected frame
of each partition against the model. It simulates 184 us and takes 38.5 s of
CPU, as long as the other twelve runs together, so it is not one of the bench's
twelve runs. The bench holds it as ``+test=long_window``, and the sign-off's
mutant and coverage checks can take it as an extra bench of the top.

With survivor 19 applied by hand (bit 17 of station 2's status register held
at 0) the run fails::

   BENCH FAIL long_window: PART_STATUS[2] never showed 258 snapshots of the last window and not busy (cycle 156260, 195325000)
   BENCH FAIL long_window: register 048: expected 01020011 (mask fffffeff), read 00020011 (cycle 157364, 196705000)

Ingress latency
---------------

The specification bounds the path from the ingress port to the farthest
partition's input register at 5 cycles. The sign-off bench cannot measure it,
because the design check rejects any reference into the design::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/precoder_top_tb.sv:110 dut.u_partition_7

The check is therefore in the top's unit test, which already reaches the
partition links. It times every beat from its transfer at the port to its
transfer into the partition's input register, on all eight partitions, and
fails above 5 cycles. A beat is judged only when nothing held its stream while
it was in flight or in the 5 cycles before (a stalled link, a frame of the
other stream or a window end on any link, a held port, a full order queue),
because the spine's registered ready carries a stall upstream one slice a
cycle.

.. list-table::
   :header-rows: 1

   * - partitions
     - worst weight beat, cycles
     - worst snapshot beat, cycles
   * - 0, 4 (west column)
     - 5
     - 4
   * - 1, 5
     - 4
     - 4
   * - 2, 6
     - 4
     - 5
   * - 3, 7 (east column, farthest from the snapshot port)
     - 5
     - 5

It judged 1,819 weight and 619 snapshot beats, of which 1,216 and 568 were in a
new phase that sends frames back to back with nothing held. With one more
spine slice ahead of the east weight slices, in a copy of the top, the test
fails 421 times::

   FAIL 4715625 ps cycle 3772: port to partition input register above 5 cycles
     weight beat to partition 3: 6 cycles, from cycle 3766

The top's scan chains now pass lockup latches, so the unit test models the
latch cell and compares ``scan_out`` before the shift edge.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - top
     - 98.868 % (2,795 of 2,827)
     - 99.576 % (2,815 of 2,827)
     - 97.813 % (1,297 of 1,326)
     - 99.095 % (1,314 of 1,326)
   * - partition
     - 98.850 % (2,406 of 2,434)
     - 99.507 % (2,422 of 2,434)
     - 97.591 % (1,094 of 1,121)
     - 98.930 % (1,109 of 1,121)

The gaps came from register values and data ranges that no run used. We
filled them from the specification:

* ``empty_window`` ends a fourth window with ``COV_SHIFT`` 0,
  ``LANCZOS_STEPS`` 0 (acts as 1) and ``BREAKDOWN_LEVEL`` 0x7000. Partition 0
  has a tiny covariance whose start breaks down at that level, partition 1
  full-scale snapshots whose sums saturate in both directions, partition 2
  two all-zero snapshots (a run with ``K`` = 0), partition 3 one LSB on one
  antenna and partition 4 a small dense snapshot. The frames after it include
  a lone full-scale element and a column whose regularizer gain sits next to
  a rounding step.
* ``dft_beam`` adds partition 2 with three DFT beams of unequal strength, so
  that a Lanczos residual stays large beside the first vector. Its first slot
  grew from 2,800 to 3,600 cycles to take the six snapshots.
* ``full_rank`` sets ``LANCZOS_STEPS`` to 15 (acts as 8) before its window.
* ``reset_min`` reads ``NULL_LEVEL`` with the setup phase 1 and 2 ``pclk``
  cycles after ``rst_n`` falls and expects ``apb_pslverr``.

With the core-reset test of the APB slave's link state removed in a copy of
the RTL, ``reset_min`` fails::

   BENCH FAIL reset_min: read set up 2 pclk cycles after rst_n fell: pslverr 0 prdata 00000800, expected 1 and 0 (cycle 6620, 8275000)

Twelve branch points are left at each level. We believe that none can be
reached. The first is true by construction, the others are argued from the
number ranges and were not proved:

* the default arms of the state cases in the engine (two), the Lanczos unit,
  the projector and the Ritz step (two), whose registers take only their named
  codes;
* the output stage's guard for a gain shift above 34, which needs ``|x'|^2``
  to exceed ``|x|^2`` by 2^30;
* the projector's wait for the rsqrt unit at the gain step, which at
  ``LANES`` = 1 finishes the column norm long before;
* the Ritz step's load window for exponents of 32 and more and its exponent
  of 0, since its inputs lie between 2^14 and 2^40 (15 to 38 bits in every
  case the model builds);
* the rsqrt unit's byte window for inputs of 2^40 and more (the largest input
  is a column norm below 2^37), and the clamp of its last Newton step, which
  cannot exceed 2^17 - 1 because the step never overshoots 1/sqrt(m) (the
  model's largest result is 131,071 at m = 2^30).

Toggles are not reported: the coverage check holds hand-written RTL to lines
and branches only.

The partition's mutant draw
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - first draw, bench of r06
     - 23 of 30 (76.7 %, below 85)
     - 18 of 20
     - 1, 2, 14, 19, 23, 24, 27, 98, 111
   * - with the new runs
     - 26 of 30 (86.7 %)
     - 18 of 20 (90 %)
     - 2, 19, 23, 27, 98, 111

The draw mutates ``u_partition_0``, so only stimulus on partition 0 counts.
Three survivors got a test, and ``empty_window`` catches all three:

* 1 holds bit 14 of the sampled ``BREAKDOWN_LEVEL`` at 0, and 24 bit 4 of the
  reference diagonal that the threshold scales with. No run wrote the level.
  Partition 0's tiny covariance (reference 20) breaks down at its start at
  0x7000 and would not at 0x3000 or with a reference of 4, which the
  generator asserts with the model.
* 14 adds 8 to the first partial sum of the regularizer's serial multiplier.
  It shows only when the low bits of the gain product carry. The generator
  picks a column, with the model's rsqrt, whose first product lies within 8 of
  such a carry. Its gain with an empty subspace is 16383 and the mutant's
  16384.

The rest change nothing that a port can see:

* 2 loads the covariance's shift register one cycle after the start of a
  snapshot instead of at it. The first shifted term is formed several cycles
  later, and the engine's copy that it loads from does not change in between.
* 19 holds bit 7 of the tag of the projector's first rounding stage. That
  stage takes only ``d`` and ``e`` results, whose kinds have bit 7 clear.
* 23 conjugates the first operand of the diagonal products of the
  matrix-vector product. Diagonal entries are real.
* 27 inverts a bit of a lane operand in cycles in which the lane is not
  issued.
* 111 keeps one beat of the snapshot register out of its reset. Every
  snapshot writes all eight beats before it is used.
* 98 updates the vector count in ``PART_STATUS`` during a Lanczos run, and
  clears the kept count at its start, instead of at its end. The final values
  and the projected frames are unchanged, and every run passes. The interface
  does not say when bits 7:0 change while ``busy`` is set, so a test of it
  would rest on our own reading. We leave it open until the specification
  states it.

Top mutants with the new bench
------------------------------

The top's draw has the places of r06 (mutants 0, 10, 19 and 109 are the
same), because the draw follows each expression's own text. We ran it with
``long_window`` given as an extra bench of the top, in a copy of the
configuration. It took 1,403 s.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - r06, bench with the ``near_subspace`` extension
     - passed
     - passed
     - 10, 19, 109
   * - new bench and ``long_window``
     - 30 of 30
     - 19 of 20
     - 109

``backpressure`` catches 10 and ``long_window`` catches 19. The tool's own
note gives the bench alone 96.7 % and 95.0 %, which is what binds at a
release, because 19 then survives again. 109 is the redundant row-end term of
r06.

Run time
--------

Under Verilator, from the tool's run logs. The machine carried other work in
both runs, so the simulated time is the better measure.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before, us
     - simulated after, us
     - CPU after, s
   * - ``empty_window``
     - 18
     - 26
     - 4.8
   * - ``dft_beam``
     - 11
     - 16
     - 2.4
   * - ``full_rank``
     - 41
     - 42
     - 7.1
   * - other nine runs
     - 219
     - 219
     - 33.7
   * - twelve runs
     - 289
     - 303
     - 48.0
   * - ``long_window``, outside the twelve
     - 
     - 184
     - 38.5

The twelve runs took 50.6 s of CPU before and 48.0 s after. The tool notes
"the runs took 48 s in all; over 40 s makes gatesim and mutants slow". The new
stimulus costs about 5 % of simulated time.

What failed or was not checked
------------------------------

* The lock check fails here on both configurations ("2 of 2 locked files are
  missing or changed"), because the locked copies could not be read. Design
  and bench pass at both levels.
* Coverage and the partition's mutants now pass, so their rows in
  ``signoff/pending`` fail the check as stale until they are removed.
* The twelve runs stay above 40 s of CPU, as before.
* ``long_window`` runs only when named. The bench's twelve runs do not reach
  bit 8 of a snapshot count.
* The ingress latency is checked in the unit test with stand-in partitions,
  not in the sign-off bench, and not on a netlist.
* The link rate is checked only for bursts to idle partitions.
* Survivor 98 rests on a statement the specification does not make, and 109
  of r06 remains a redundant term.
* Gate-level runs of the extended bench were not made.
