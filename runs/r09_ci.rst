CI side by side: 75 to 21 minutes
=================================

Run ci1 took 75 minutes from a clean checkout because every part ran after
the one before it, and because the partition flow went on through resizing
and detailed placement, which CI does not judge. We split ``make
ci`` into parts that run side by side, each with its own log and time in
``build/ci``, and stopped the flow at global placement.

Where the time went
-------------------

The times of ci1 come from that run's stage logs and the file times of its
build folder. The times after come from ``build/ci/times`` of a trial run of
``HOME=$(mktemp -d) .ci/run`` in a fresh clone of commit ``02f7fc8`` with the
new ``.ci/run`` and ``mk/ci.mk`` copied in.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - part
     - ci1, s
     - after, starts at, s
     - after, s
   * - unit tests (engine, partition, ritzproj, sram, top)
     - 1,096 in a row
     - 1 to 1,040
     - 125, 878, 404, 22, 26
   * - ``signoff --only lock,design,bench``, top
     - 75
     - 405
     - 242
   * - the same, partition
     - 73
     - 647
     - 246
   * - coverage, both levels
     - not in CI
     - 879
     - 388
   * - mutants (``make mutants``)
     - 768
     - 1
     - 1,270
   * - synthesis, floorplan, global placement (``make gp``)
     - 817
     - 1
     - 1,038
   * - resizing and detailed placement
     - 1,303
     - dropped
     -
   * - floorplan and scan check
     - 8
     - 1,040
     - 3
   * - supply and SRAM check with its self-test
     - not in CI
     - 1,040
     - 22
   * - ``signoff --early``, partition
     - 119
     - 1,040
     - 149
   * - early views, top synthesis, ``signoff --early``, top
     - 237
     - 1,040
     - 195
   * - total
     - 4,497
     - 
     - 1,271

The machine was not ours alone during the trial: the load average over the
run was 14.3 on 15 CPUs, of which the run's own threads were 8.0. Global
placement suffers most from that, because its eight threads wait for each
other whenever one of their CPUs is busy with another job. Its
``global_placement`` command took 760 s, 491 s, 435 s and 458 s in the four
trials (commits ``541381d``, ``7097586``, ``4f191c2`` and ``02f7fc8``), at
mean loads of 25.7, 16.7, 14.3 and 14.3. The time on a machine that runs CI alone was not measured.

How the parts share the machine
-------------------------------

The 15 CPUs are split in three groups, so that CI never keeps more than 15
busy:

* CPUs 0 to 7: the partition flow at ``CORES = 8``, and after global
  placement the checks on it, four at a time.
* CPUs 8 to 12: the mutant check. signoff runs one job for each CPU it is
  given.
* CPUs 13 and 14: the unit tests, the benches at ``-j 1`` and coverage, two
  parts at a time.

Verilator's builds (``-j 4`` in the unit tests) and Yosys's ABC start more
threads than their group has CPUs, and those wait for the group's CPUs. In
the first trial the mutants shared seven CPUs with the other simulations and
took 1,826 s, the longest part. With five of their own they took 1,415 s,
1,255 s and 1,270 s in the next three. The loads differed, so the trials do not separate
the effect of the split from that of the load.

The flow without its metrics reports (``SKIP_REPORT_METRICS = 1``) gave the
same floorplan and global placement databases as with them (the flow's own
``sha1sum`` of each ``.odb`` matched at every stage from 2_1 to 3_3, on one
netlist in one folder). Stage 2_1 took 50 s without the reports and 111 s
with them, and 3_3 took 278 s and 395 s, though the two runs did not share the
same load.

The mutant check is now the longest part. Of its 1,270 s, reading and
mutating the RTL took 111 s, the bench build 246 s, the mutant runs 522 s and
the proof of survivor 109, the only one left, the last 289 s alone. A bench
that catches it would shorten CI by most of that tail.

What the flow part checks
-------------------------

``signoff --early`` judges constraints and taps only ("This runs lock, sdc,
constrained, exceptions and the tap rule"). Unconstrained endpoints and
constraints that match nothing are its checks. The rest is covered as
follows:

* The supply and SRAM check (``make gp-check``) applies the block's own
  supply connection rules to the placed partition and fails on a supply pin
  that is on no net of its type, and on an SRAM that is not fixed, outside
  the core, off the site grid or overlapping another. The flow itself
  connects the supplies of the port buffers that global placement adds (349
  in the trial) only at its last stage. The check passed on the trial's
  placement (133,808 supply pins, 5 SRAMs) and failed on its damaged copy on
  all three counts::

     FAIL supply pin _49623_/VSS is not on a GROUND net
     Supply pins: 133808, 350 unconnected
     FAIL u_basis/u_ram is PLACED, not fixed
     FAIL u_cov_0/u_ram overlaps u_basis/u_ram
     Supply and macro check: 13 failures

* The grid and the SRAM supply pins are checked by the flow's own
  ``check_power_grid -floorplanning`` after the grid is built.
* The top's early check now reads the partition's Liberty from its global
  placement (``-D views=``), with a typical view written beside the slow and
  fast ones. Without them signoff said "there is no Liberty yet for
  precoder_partition ... so its paths, unconstrained endpoints and unclocked
  registers were not judged".

A failing part fails CI
-----------------------

A scratch copy of the second trial's clone (commit ``7097586``, with its
build kept) with one expected beat of ``tests/cases/workload.exp.hex`` changed
(last digit 5 to 4) failed both benches and the mutant check, beside the
floorplan check below, and ``.ci/run`` exited 2::

   FAIL  bench        15 of 16 items passed, 180 s
         fail run/test=workload,seed=1: BENCH FAIL workload: frame 0 beat 0: expected last 0
         tuser e0 data 1c201350f730f7b709a2fc9bfa26f984, seen ... f985
   ci: 9 passed, 4 failed

What failed or was not checked
------------------------------

* The floorplan check fails on commit ``02f7fc8``: "basis SRAM 0.0, 72.5 um
  from the core centre". The basis SRAM moved to the south edge in commit
  ``541381d``, and the check still expects it near the centre. The trial
  therefore ended with exit 2 and ``ci: 13 passed, 1 failed``, after
  1,271 s.
* The physical supply connection of the standard cells is not checked before
  detailed placement, because globally placed cells are not on their rows.
  The removed detailed placement also ran the flow's ``check_placement``.
* The lock check was not applicable in the trial, which had no locked
  limits beside the clone.
* ``.ci/run`` installs Debian's packages that are missing, but the EDA tools
  (signoff, OpenROAD with the flow scripts, Yosys, Verilator, Icarus) come
  with the machine and are only checked for.
