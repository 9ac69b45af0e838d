Mutants of the top's bench
==========================

Runs: ``signoff run signoff/precoder_top.toml --only mutants``, first at
commit ``5aaea47`` (after the fix of :doc:`r03_mutants_yosys_read`), then on
that RTL with the improved bench of the following commit.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - first
     - passed
     - passed
     - 11, 19, 22, 98, 99, 100, 108
   * - improved bench
     - 29 of 30
     - 19 of 20
     - 19, 108
   * - after the timing pass (commit ``e65c67b``)
     - passed
     - passed
     - 0, 10, 19, 109
   * - bench with the ``near_subspace`` extension
     - passed
     - passed
     - 10, 19, 109

Each survivor got a better test:

* 11, 22 and 98 (partition ingress slot claim and frame queue): the bench now
  fills every partition's queue with two frames of each PRG, first frames of
  8 layers, while the output is held, and holds a third frame back.
* 99 (Ritz sweep count): ``full_rank`` runs all eight partitions with K up to
  8 and checks PART_STATUS and the projected frames against the model.
* 100 (snapshot ingress counter bit 4): ``malformed`` ends 20 empty windows
  first. It is caught by the watchdog.

Still surviving:

* 19 is bit 8 of partition 2's snapshot count on its way to PART_STATUS. It
  needs 256 snapshots in one window, about 137,000 cycles, which does not fit
  the bench's time budget. The bits that the runs reach (0 to 4) are checked
  on every partition.
* 108 makes the Lanczos run capture LANCZOS_STEPS in every phase, not only
  when idle. The engine starts a run only while the Lanczos unit is idle, so
  we believe that no input sequence shows it. The tool's proof did not finish
  in its time, so it stays a survivor, and we list it as a weakness rather
  than as proved.

After the timing pass the draw moved, and three new survivors appeared:

* 0 (the engine's w-file read select after a run) is caught by an extended
  ``near_subspace`` run, which projects on partition 7 before its first
  window, after the run and after a second window.
* 10 makes partition 5's input queue count one entry too many, so its
  ``in_ready`` is more cautious and the link runs at half rate. No beat is
  lost or reordered. The interface gives no beat rate for the input link, so
  the bench has nothing to check it against. This is a gap in the
  specification, and it is listed as a weakness.
* 109 adds a redundant term to the covariance row-end condition. At
  ``LANES`` = 1 the column index is 31 only while a pair is issued, so the
  mutant changes nothing. The proof did not finish in time, so it stays a
  survivor.
