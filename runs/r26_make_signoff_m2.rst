make signoff m2, and the partition's first SIGNOFF PASS (p6, t8, s8)
=====================================================================

m2 is ``make signoff CORES=8 SIGNOFF_PARTITION_JOBS=4 SIGNOFF_TOP_JOBS=8``
from a clean clone of ``4aab976``, started at 19:57. The partition's stages
up to its fix stage were pfix5's (:doc:`r24_recheck_convergence`), reused by
their content stamps; the views, the top's fix stage, both sign-off runs and
the own scripts ran in m2. The top's placement and routing are m1's: their
keys (the top's sources and the partition's LEF) had not changed.

Partition
---------

* m2's partition sign-off (3,185 s at four jobs): ``SIGNOFF FAIL
  precoder_partition (not signed off): 26 passed; failed: routing, drc``.
  Both failures were the pending rows alone: ``nothing fails under the
  pending row precoder_partition:routing: remove the row``, and the same for
  drc. The router's check found 0 markers, the deck 0 markers beyond the
  rules that stock blocks break (26,222 of those, in 14 rules, on 69 of the
  die's 342 windows).
* The two rows were removed (``f55234a``) and p6 is ``make signoff-partition
  SIGNOFF_PARTITION_JOBS=6`` from the clean clone at that commit:
  ``SIGNOFF PASS precoder_partition: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - figure (p6)
     - value
   * - setup at SS, hold at FF, hold at SS
     - +27.5 ps, +2.7 ps, +13.8 ps
   * - router markers, DRC beyond stock rules
     - 0, 0
   * - clock latency at SS, skew, worst clock slew
     - 271 ps, 68 ps, 39.8 ps
   * - port skew
     - 15.9 ps
   * - power, IR drop
     - 48.8 mW, 0.43%
   * - placed cells, utilization
     - 78,965, 58.9%
   * - signal wire, vias
     - 504,190 um, 804,588
   * - lines, branches, mutants killed
     - 99.5%, 98.9%, 86.7%

Top
---

* The top's fix stage ran in m2 on m1's routed top with the views from
  pfix5: ``Repair: 171 cells added, 2 cells resized``, as f3; ``Changed-net
  routing: 504 changed nets, 0 unrouted, 9 violations, ... 799 s, peak memory
  8.4 GB`` (the router stops after its sixth pass now); recheck rounds 147,
  37, 22, 16, 7, 5 and 0 markers on changed nets (82, 27, 14, 7, 3, 2 nets
  routed again). Final report: setup +42.63 ps, 0 slew violations.
* m2's top sign-off was stopped after 11 minutes: its pending list still
  held the routing, DRC and levels rows, which the converged rounds and the
  partition's sign-off of the same GDS (p6, then running) would leave with
  nothing under them. The rows were removed (``4d24b88``), and t8 is ``make
  signoff-top SIGNOFF_TOP_JOBS=8`` from the clean clone at that commit,
  started once p6 had passed.
* t8 (4,602 s at eight jobs beside the ECO): ``SIGNOFF OPEN precoder_top
  (not signed off): 28 passed; open: clocks``. Routing (0 markers), DRC (no
  rule beyond the stock ones; 632 of the die's 3,159 windows) and levels
  (``build/signoff/precoder_partition/report.json says PASS``) pass.

  .. list-table::
     :header-rows: 1

     * - figure (t8)
       - value
     * - setup at SS, hold at FF, hold at SS
       - +42.6 ps, +4.7 ps, +30.2 ps (``scan_in[7]`` to
         ``u_weight_ingress.port_data[23]/SI``)
     * - port skew, SS, TT, FF
       - 81.9 ps (137 of 427 over), 63.4 ps (9), 64.6 ps (2); limit 62.5 ps
     * - clock slew, TT
       - 121.3 ps at ``u_egress.column[3].u_slice.main_data[128]/CLK``, 23
         of 6,441 pins over 60 ps
     * - clock latency and skew, SS (sign-off's figures)
       - 809 ps, 176 ps
     * - power of both levels, IR drop of the top
       - 393.9 mW, 1.66%
     * - placed cells, signal wire, vias
       - 34,361, 619,188 um, 354,369
     * - lines, branches, mutants killed
       - 99.6%, 99.1%, 100%

* c8: ``make cell-check`` after t8 (m2's own run of it had failed, since
  t8's report did not exist yet): SLVT 13.23% of 666,081 cells; IR drop VDD
  0.435% + 1.663% = 2.098%, VSS 0.303% + 1.607% = 1.910%; partition
  utilization 58.55%; pass.

Own scripts (s8)
----------------

m2's chain ran ``make flat-timing clock-check sims`` on pfix5's partition and
m2's top.

* Flat timing (666,121 leaf cells, extracted, 0 unannotated loaded
  drivers): func SS setup +27.47 ps (+47.58 ps across partition edges);
  hold at FF +2.63 ps (func) and +3.34 ps (shift); hold at SS **-12.92 ps**
  (func) and **-8.46 ps** (shift), both at ``scan_in[7]`` to
  ``u_weight_ingress.port_data[23]/SI``. The top alone reads +30.2 ps on
  that path (t8): the port budgets count from the mean clock arrival at the
  registers, which lies 40 ps earlier once the partitions' registers count,
  and this register is clocked 204 ps after the flat mean (s7 read -10.1
  ps there).
* Clock check: SS 729.5 to 978.3 ps, skew 248.8 ps; FF 487.0 to 666.6 ps,
  skew 179.5 ps; fail against 595 ps and 100 ps, as s7.
* ``SCAN-SHIFT PASS`` (30,976 cycles through every chain of the routed
  netlists) and ``FOUR-STATE PASS`` at both levels (800 cycles, 0 unknown
  control outputs).
