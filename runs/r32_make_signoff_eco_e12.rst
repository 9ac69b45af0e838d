Release 1.0, and the ECO in make signoff (e12, e13)
====================================================

Release 1.0 is commit ``8c967b1``, made with the clock window missed (the
README's release section). Its ``make signoff`` (m11) did not build the
ECO, although the specification's ``make signoff`` rebuilds every level
"ECOs included", and the ECO's signed-off layout (e11) had come from ``make
eco-layout`` with two recheck rounds run by hand and ``make eco-pair`` after
them (``runs/r20_partition_eco_layout.rst``). This record covers the change
that puts the ECO into ``make signoff`` and the runs that tried it.

The change (``217b82b``, ``92eebfe``, ``5e6bcfb``)
--------------------------------------------------

* The ECO's layout carries a content stamp, ``layout-HASH`` in its work
  folder: its patches, its scripts, the fix scripts that it shares with the
  levels, its settings and the frozen partition's fix stamp. A layout that
  ``make eco-finish`` or ``make eco-pair`` touched by hand loses it. The
  stamp names the frozen work folder relative to the checkout: with the
  absolute folder each clone had a stamp of its own (found before any run
  had written one).
* The ECO's views follow that stamp, and the ECO top stands when its work
  folder holds the final stamp that the top's own stages give with the
  ECO's views (``make top-final-stamp``); otherwise it starts again from a
  copy of the finished frozen top.
* ``make signoff`` builds the ECO's layout beside the top's flow, its
  sign-offs under the ECO's and the partition's configurations beside its
  views and top, then the ECO top's sign-off and flat timing. ``make
  signoff-eco`` runs the ECO part alone on a finished frozen design.
* The ECO runs at 8 threads (``ECO_CORES``, pinned).
* Release 1.0's ECO work folders were renamed so that the defaults are
  built by make alone: ``partition_eco_m2`` (e11, unchanged name),
  ``views_eco_m2``, ``top_eco_eco4t`` and ``checks/eco_eco4f``.

Run e12: ``make signoff`` from a clean clone of ``92eebfe``
------------------------------------------------------------

Started 02:46 beside nothing else. The frozen stages were all reused.

* Partition: ``SIGNOFF PASS precoder_partition: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record``; its
  recorded rows equal m11's.
* ECO layout, from nothing, at 8 threads: ``ECO layout: 1627 cells removed,
  1931 cells added (58 by repair), 2277 nets rerouted with 21378 guides``,
  as e10. Rounds: 115, 28, 8, 7, 6, 8, 1 and 1 markers on changed nets (e10
  read 115, 30, 8, 7, 6, 8, 1 and 1); the pair round: ``1 nets chosen by the check, 2 nets
  at its markers in all``, ``Changed-net routing: 2 changed nets, 0
  unrouted, 0 violations``; ``Recheck 5_eco_last: 0 markers on changed nets
  in 14 boxes``. So make alone now gives a layout whose last check is clean.
* Then the flow's report and GDS: ``ERROR: RuntimeError: Unable to open
  file: .../6_final.def (errno=2) in Layout.read``, ``make[2]: ***
  [Makefile:694: do-gds] Error 2``. The ECO's layout was a goal of make
  signoff's ``-j3`` make, and its one call of the flow's ``do-6_report
  do-gds`` ran both targets side by side. Every stage of the levels' own
  flows is called at ``-j1``. Fix (``5e6bcfb``): the layout runs in a make
  of its own at ``-j1``, and every call of the flow by the ECO passes
  ``-j1``. No stamp was written, so the layout is built again from nothing.
* ``FAIL the ECO's layout did not finish, so the ECO was not signed off``;
  the frozen top's sign-off and the scripts went on.
* Top: ``SIGNOFF PASS precoder_top: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record`` (DRC 3,914 s); setup, hold, port skew
  (54.7 ps at SS, mean 777.2 ps over 428 port registers) and the recorded
  rows equal m11's, since the databases are m11's.
* Flat timing passes in all four mode-corner pairs, with m11's figures
  (func SS setup +27.47 ps, hold +15.47 ps; FF hold +2.70 ps). Scan shift
  and the four-state simulation pass; the cell check passes (summed IR
  2.098% and 1.910%).
* Clock check: fails as in m11 (SS 689.5 to 945.1 ps, skew 255.7 ps; FF
  464.1 to 639.2 ps, 175.1 ps). ``make signoff`` ended ``Error 1`` (the
  clock check and the ECO's layout).

Probe: where the skew lies
--------------------------

A copy of the clock check (``scripts/checks/clock_tree.tcl``) with a dump
of every spine register's latest arrival, on e12's databases at SS
(``build/dbg/spine``, not committed):

* Partition pins 522.3 to 534.0 ps; partition flops 740.2 to 825.5 ps and
  SRAMs 787.5 to 816.5 ps, so each partition's tree adds 218 to 292 ps.
* The 6,349 spine registers: 689.5 to 945.1 ps, median 826.3 ps; 16 at 680
  to 700 ps, 3,066 at 820 to 840 ps, 137 at 920 to 945 ps.
* The 137 latest are the data registers of one egress column,
  ``u_egress.column[2].u_slice.main_data[*]``, at 933.3 to 945.1 ps; the
  same registers of column 3 start at 736.7 ps.
* The 16 earliest are scan lockup latches, ``chain_entry[*]`` and
  ``chain_exit[*].u_lockup.u_cell``, at 689.5 to 689.7 ps; the other 24
  lockups lie at 751.8 to 861.4 ps.
* Without those 153 registers the spine spans 736.7 to 884.9 ps
  (``u_weight_ingress.port_data[124]``), so the top's own tree alone spreads
  by 148 ps, against 100 ps of skew for both levels.

The README's release section and the integration notes give these as the
clock window's cause.

A dry run that removed a work folder
------------------------------------

Before e12, the new ``eco-top`` recipe was tried with ``make -n eco-top``
in the checkout. Its one shell line both asked a sub-make for the ECO
top's final stamp and, the stamp missing, removed the ECO top's work folder
and copied the frozen top into it. make runs a line that calls ``$(MAKE)``
even under ``-n``, so the line ran: eco4t's ECO top (``build/flow/top_eco``,
signed off as release 1.0's ECO top) was replaced by a copy of the frozen
top, which the renaming that followed moved to ``top_eco_eco4t``; that copy
was then removed. Release 1.0's ECO top survives in its hand-off,
``build/handoff/eco`` (collected at ``a87170d`` in eco4's clone: database,
GDS, netlist, SPEF and flat timing with SHA-256 in its MANIFEST). The
recipe now asks the sub-make on a line of its own, decides and copies on a
line that calls no make, and runs the top's stages on a third; a dry run on
a scratch checkout with a marker file in the ECO top's folder left the
marker in place.

Run e13: ``make signoff-eco`` from a clean clone of ``5e6bcfb``
----------------------------------------------------------------

Started 04:15 beside e12's top sign-off and scripts. Its layout was built
again from nothing, at ``-j1``:

* The same lines as e12 at every step, rounds and pair round included
  (``Recheck 5_eco_last: 0 markers on changed nets in 14 boxes``), then the
  report, GDS and frozen check: the stamp ``layout-ef6bf7978fc5e2d2`` was
  written at 05:45. The ECO's layout is so built by make alone, in 1 hour
  30 minutes at 8 threads, and repeats exactly.
* Its views (``make eco-views``): the abstract equals the frozen
  partition's (the target's ``cmp``). The three Liberty views and the
  netlist equal byte for byte those of e11's layout (``views_eco_m2``),
  whose last rounds had run by hand; the GDS and SPEF differ.
* ``make eco-signoff`` (e13s): ``SIGNOFF PASS precoder_partition_eco: 28
  passed; not applicable: lock, antenna, rebuilt, levels, faults, record``;
  its 13 figures equal e11s's (setup +25.856 ps, hold +2.853 ps, power
  48.80 mW, wire length 505,198 um).
* ``make eco-top``: a fresh copy of the frozen top, whose stages then ran on
  with the ECO's views. Fix stage: ``Routed database: 16 slew, 0
  capacitance violations, setup 54.8 ps, hold -11.2 ps``; ``Fix stage: 389
  cells added, 8 resized, 1159 nets to route``; rounds 183, 63, 32, 9, 4,
  4, 8 and 5 markers on changed nets, the same figures as the fix stage of the
  ECO top of run m7's session, on which eco4t's top was built.
* ``make eco-signoff-partition`` (e13p), the same layout under the
  partition's own configuration in the patched copy: ``SIGNOFF PASS
  precoder_partition: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record``; its rows in ``runs/signoff_eco.csv``
  equal eco4's.
* The ECO top's post-fix stage: setup recovery (``after hold repair: setup
  59.6 ps, hold 8.1 ps``), clock trim ``nothing to trim``, and rounds 38,
  14, 4, 5, 1 and 0 markers on changed nets, as eco4t's top read (38, 14,
  4, 5, 1, 0); 4 clock-sink buffers. The last rounds and the route repair
  had nothing to do, and the ECO top's final stamp (``repair-dd03035a...``)
  was written by 08:20: the ECO top is so built by make alone from the
  frozen top and the ECO's views.
* Its sign-off (``make eco-signoff-top``) and flat timing (``make eco-flat``,
  started beside it by hand at 08:22) were still running when the session
  ended, so neither has a verdict for this layout. A later ``make
  signoff-eco`` reuses every stamp and runs the sign-offs again.

CI ci15
-------

``.ci/run`` from a clean clone of ``92eebfe`` with an empty HOME, beside
e12: ``ci: 14 passed, 0 failed``, 1,098 s.
ci16, the same from a clean clone of ``23c728e`` beside e13's ECO top:
``ci: 14 passed, 0 failed``, 1,018 s.

Probe: which stage lays the router's non-default spacing markers
-----------------------------------------------------------------

m11's top reads 423 markers in the router's own check that sign-off does
not judge (``runs/r31_route_repair_m11.rst``). A probe script
(``build/dbg/ndr``, not committed) read a kept result of each stage of the
frozen top in the flow's environment, removed the fillers and ran the
flow's ``detailed_route`` with nothing unrouted and ``-droute_end_iter 0``,
so that its pass 0 only counts, at 4 threads beside e13. The top has 92
nets with a non-default rule.

.. list-table::
   :header-rows: 1

   * - kept result
     - markers
     - kinds
     - with a clock net
     - with a rail
     - layers
   * - ``5_route.odb`` (route stage, fillers in)
     - 246
     - Metal Spacing
     - 175
     - 174
     - M1 90, M2 156
   * - ``5_fix_final.odb`` (fix stage and its rounds)
     - 413
     - Metal Spacing 404, Short 4, end-of-line keep-out 3, cut spacing 2
     - 325
     - 174
     - M1 54, M2 158, M3 37, M4 146, M5 11, M6 5, V3 2
   * - ``5_sink_final_fill.odb`` (post-fix stage)
     - 425
     - Metal Spacing 422, end-of-line keep-out 3
     - 340
     - 173
     - M1 54, M2 159, M3 37, M4 156, M5 14, M6 5

The route stage's last pass had counted 0 (``[INFO DRT-0199] Number of
violations = 0`` in its log), so 246 markers come from reading the routed
database into a new router session, between clock nets with the double
spacing rule and the rails; the fix stage adds about 170 on M3 to M6,
mostly between such clock nets and their neighbours, and its Shorts and
cut spacing markers are gone after its later rounds. The nets named most
are the roots of clock gates' trees, such as
``clknet_0_u_egress.column[2].u_slice.main_clock`` (23 markers), the
branch of the egress column whose registers are clocked last. Sign-off's
routing and DRC pass on these wires. Not mended.
