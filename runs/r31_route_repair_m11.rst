Top route repair and the ECO's levels check (m10, m11, eco4)
=============================================================

Run m9's top failed sign-off on one corner-spacing marker on M2 at
(358.44, 191.83) um, between ``_14454_`` (2 pins) and ``net9470`` (68 pins).
The recheck rounds had handed it between the two nets from round 10 to 14,
since the router session of the changed nets holds every other wire as
special wiring and does not judge corner-spacing and end-of-line rules
against it. The ECO top failed the levels check alone: "no run of its own
has judged this GDS". This record covers the changes made for each, the runs
that tested them and what is still open.

Probe: the router on the whole routed top
-----------------------------------------

On a copy of m9's final ``6_1_fill.odb`` (``build/dbg/drt1``), fillers
removed, ``_14454_`` without wires, the flow's ``detailed_route`` at 8
threads. With wires in place the router works incrementally: its first
passes route only the nets without wires (``RipUpMode::INCR`` in the
router's source), judging every rule against every wire as a regular wire.

* Pass 0 ended at ``Number of violations = 428`` (Metal Spacing 54 on M1,
  156 on M2, 38 on M3, 157 on M4, 14 on M5, 5 on M6; 1 short on M3; 3
  end-of-line keep-outs on M3), in 13 minutes beside the ECO partition's
  sign-off. A second copy with no net unrouted (``build/dbg/drt2``) counted
  the same at each step, so the markers stand in m9's wiring as it is.
* The same count as the probe of r30 on m7's top: that probe, too, was
  incremental, and was stopped before the passes that repair markers.

The 423 markers that stay after the repair (below) are all Metal Spacing:
409 between two nets, 13 between a net and a cell and 1 on one net. VDD
and VSS are named 173 times among their sources, and most of the rest name
the tree's clock nets (``clknet_0_*``, the gated link and skid
clocks), which carry a non-default rule of double spacing. Sign-off's
routing check holds nets with a non-default rule to the LEF's spacing, not
to that rule's (its own note), so it does not judge them. They are listed
as a weakness in the README.

Changes
-------

* ``a888c94``: a run's report lists among its inputs only the files under
  the project's root, and the top's levels check looks for the partition's
  GDS there. The ECO's runs in the patched copy named the ECO's layout by
  its absolute path, so the ECO partition's report listed no GDS. The copy
  now reaches the build folder through its own link (``build/all``), and
  ``make eco-signoff-partition`` and ``eco-signoff-top`` name their files
  through it.
* ``a4c89b7``: a route repair stage after the last rounds, when they end
  with markers (``scripts/route_repair.tcl``, ``mk/top.mk``): from the last
  rounds' kept result, the last round's nets lose their wires, and the
  flow's router reads the whole routed top with every wire regular.
* ``449a2fe``: the stage stops after the router's two incremental passes
  (``REPAIR_END_ITERATION = 1``), so that no other wire moves; the later
  passes would repair the 428 markers by moving the wires around them. A pin
  without access point (DRT-1231) brings another attempt, with that pin's
  net unrouted too, up to four attempts. The stage reports the markers that
  name a net it routed.
* ``a87170d``: the top's routing and DRC rows leave ``signoff/pending``.

Run m10: ``make signoff`` from a clean clone of ``a4c89b7``
-----------------------------------------------------------

* Partition: ``SIGNOFF PASS precoder_partition: 28 passed`` (the same
  database as m9's).
* Top: the route repair stage stopped in the router's third pass:
  ``[ERROR DRT-1231] Pin station\[4\].u_drop_register.link_word\[54\]$_SDFF_PN0_/SI
  does not have access point``, after passes of 428 and 423 markers. The
  pin's net, ``net12594``, comes from the hold buffer ``hold12595``, and no
  stage after the route had changed it. In the router's source the error
  comes when a worker holds a pin of a routed net and none of the pin's
  access points lies in the worker's box. So the top's sign-off and the
  scripts did not run.
* ``make top`` in the same clone at ``449a2fe`` (only the route repair stage
  ran): ``Route repair: 1 nets routed again, 423 violations, 0 of them on
  those nets, 0 antenna violations, 1502 s``, in one attempt, then the final
  report and GDS.
* m10r, ``signoff run signoff/precoder_top.toml --only routing`` on that
  top: ``PASS routing 6 of 6 items passed`` (the marker of m9 is gone).

ECO: ``eco4``, a clean clone of ``a888c94``
-------------------------------------------

* ``make eco-src``, ``make eco-signoff-partition
  ECO_WORK=build/flow/partition_eco_m2``: ``SIGNOFF PASS precoder_partition:
  27 passed`` (lock is N/A in the patched copy). Its report now lists
  ``build/all/flow/partition_eco_m2/.../6_final.gds`` with the same SHA-256
  as the ECO views' GDS (``c9f953a0...``). Setup +25.9 ps, hold +2.9 ps,
  48.80 mW, as eco3.
* ``signoff run ... --only levels`` on the ECO top in the patched copy, with
  the macro's ``report`` naming that run: ``PASS levels 1 of 1 items
  passed``. The first whole run of the ECO top at ``a888c94`` was stopped
  by hand once its routing check had failed on the stale pending row of the
  frozen top (``nothing fails under the pending row
  precoder_top:routing:rules/*: remove the row``).
* ``make eco-src``, ``make eco-signoff-top ECO_SIGNOFF_TOP_JOBS=4`` at
  ``a87170d`` (eco4t): ``SIGNOFF PASS precoder_top: 28 passed; not
  applicable: lock, frozen, antenna, rebuilt, faults, record`` (lock is
  N/A in the patched copy). Setup +58.7 ps, hold +8.1 ps, port skew 54.8
  ps, clock slew 42.1 ps, power 394.18 mW (eco3 read 3.78 mW, without the
  partitions, whose run its levels check had not found), IR drop 1.66%, 0
  router markers, 0 DRC markers. Its rows are in ``runs/signoff_eco.csv``.
  The ECO is so signed off at both levels with the outline and pins of the
  frozen partition.
* eco4f, ``make eco-flat ECO_WORK=build/flow/partition_eco_m2`` on that top:
  all four mode-corner pairs pass (func SS setup +25.86 ps, hold +16.46 ps;
  func FF hold +2.85 ps; shift SS hold +24.45 ps, FF +2.85 ps). Then ``make
  handoff-eco HANDOFF_BUILD=0 ECO_WORK=build/flow/partition_eco_m2``:
  ``handoff eco: 17 files``. In m11's clone, ``make handoff-frozen
  HANDOFF_BUILD=0``: ``handoff frozen: 17 files``.

Run m11: ``make signoff`` from a clean clone of ``a87170d``
-----------------------------------------------------------

Every stage was reused, m10's route repair included; ``make signoff``
ran the sign-offs and the scripts.

* Partition: ``SIGNOFF PASS precoder_partition: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``.
* Top: ``SIGNOFF PASS precoder_top: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record``. Routing ``6 of 6 items passed``, DRC
  ``3 of 3 items passed`` (3,517 s), levels ``1 of 1``. Figures: setup
  +56.9 ps, hold +7.845 ps, port skew 54.7 ps, clock slew 42.1 ps, power
  394.06 mW, IR drop 1.66%, 0 router markers, 0 DRC markers, wire length
  620,167 um (m9: 620,167 um).
* Flat timing (``make flat-timing``): all four mode-corner pairs pass, the
  same figures as m9 (func SS setup +27.47 ps, hold +15.47 ps; FF hold
  +2.70 ps; shift SS hold +24.54 ps, FF +3.34 ps).
* Scan shift through every chain and the four-state simulation pass at both
  levels.
* Cell check (``make cell-check``): SLVT 13.22% of all cells; IR drop
  summed over both levels 2.098% on VDD and 1.910% on VSS; pass.
* Clock check (``make clock-check``): fails, as listed in
  ``signoff/pending``: at SS 689.5 to 945.1 ps, skew 255.7 ps; at FF 464.1
  to 639.2 ps, skew 175.1 ps, against 595 and 100 ps. ``make signoff``
  exits 1 for it.
* ``runs/signoff.csv`` holds m11's rows (``8c967b1``), and the layout
  pictures are m11's.

CI ci13
-------

``.ci/run`` from a clean clone of ``a87170d`` with an empty HOME, beside
m11's partition sign-off and the ECO top's: ``ci: 14 passed, 0 failed``,
1,066 s. ci14, the same from a clean clone of ``5ccae16`` (the records of
this file), alone on the machine: ``ci: 14 passed, 0 failed``, 946 s.

Repeated code
-------------

``duplicates`` finds two places that ``scripts/route_repair.tcl`` shares
with older scripts: its router arguments (6 lines, as in
``scripts/route_changed.tcl``) and its fill and result (as in
``scripts/splice_fill.tcl``). Both older scripts are inputs of the fix
stamps at both levels, so moving the lines into a shared file would redo
the partition's fix stage and everything after it. They are left repeated.

Release bars on m11 (rel2)
--------------------------

``signoff run ... --release`` at each level in m11's clone at ``8c967b1``
(m11's rows committed, the tree clean), on m11's databases:

* Partition (``--out build/signoff/precoder_partition_release``):
  ``SIGNOFF PASS precoder_partition: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``; ``PASS record 15 of 15 items
  passed`` against the committed rows.
* Top (``--out build/signoff/precoder_top_release``): ``SIGNOFF PASS
  precoder_top: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults``; ``PASS record 16 of 16 items passed``.

So the release bars of ``signoff`` pass at both levels. Release 1.0 is not
made: the project's own clock check, whose limits are the specification's
(insertion delay 595 ps and skew 100 ps at every flop and SRAM across both
levels), fails on m11 and stands on the pending list.
