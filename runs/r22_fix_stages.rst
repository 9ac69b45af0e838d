Fix stages at both levels (pfix1 to pfix3, recheck, f3)
=======================================================

The last slew and hold misses of m1 showed only on the extracted routed
databases. A fix stage now follows routing at both levels
(``scripts/fix_stage.tcl``, ``make partition`` and ``make top``): it extracts
the routed database in a session of its own, repairs slew, capacitance and
hold on that extraction at both corners, legalizes the new and resized cells
with every other cell locked, and routes again only the nets on changed cells
and the nets whose M1 or M2 wires cross a changed cell. Those nets go to the
ECO's router session (``scripts/route_changed.tcl``), which holds every other
net as special wiring, and their wires are spliced back
(``scripts/splice_fill.tcl``). The margins are the partition's
``slew 5 cap 5 hold 3 setup 10`` and the top's ``slew 20 cap 20 hold 8
setup 10`` (percent, ps).

Partition (on s6's routed database)
-----------------------------------

* pfix1: stopped at legalization (``DETAIL_PLACEMENT_ARGS`` is unset at the
  partition).
* pfix2: repair ``Found 4 slew violations. Inserted 4 buffers in 4 nets.``,
  ``Found 39 endpoints with hold violations. Inserted 39 hold buffers.``;
  86 nets routed again, and the router session reported
  ``86 changed nets, 0 unrouted, 4 violations``: four M2 shorts, each
  between a new net and a held net crossing a new buffer. Hence the nets
  over changed cells.
* pfix3: the same 43 cells, 173 nets (87 of them crossing changed cells),
  ``Changed-net routing: 173 changed nets, 0 unrouted, 0 violations, 0
  antenna violations, 548 s, peak memory 12.7 GB``; the whole stage took 17
  minutes at 8 threads. The flow's final report: setup +27.48 ps, 0 slew, 0
  capacitance, 0 fanout violations.

Sign-off of pfix3 (run p4, ``make signoff-partition`` from a clean clone of
``aff184a``) read hold +2.8 ps at FF (the same endpoint,
``u_engine.u_ritz.g_a_high[7].g_a_low[4].value[2]/SI``) and slew at most
0.289 ns at SS, so slack and electrical passed but for their stale pending
rows. It failed routing and drc on markers that the router session had not
reported:

* routing: 42 markers, each between one changed net and one held net
  (``Corner Spacing`` 12 on M2, 21 on M3, 1 on M5; ``Lef58EolKeepOut`` 6 and
  ``Lef58SpacingEndOfLine`` 2 on M4), e.g. ``_01701_ and net4508 at 22.837
  89.469 um``.
* drc: ``M2.S.6`` 1, ``M3.S.6`` 5, ``M4.S.2`` 2 at the same places.

The router does not judge these rules between a changed wire and a held net
that it reads as special wiring. A recheck now follows the splice
(``scripts/route_recheck.tcl``, up to three rounds): the router's checker
reads the spliced block in columns of 20 um around the changed wires, each
column in a session of its own, and the nets at each marker on a changed net,
on both sides, are routed again as regular nets with their stored guides. The
whole partition in one check took 39 GB and was stopped by the kernel; one
40 um column at 8 threads reached 26 GB, and 20 um columns at 4 threads stay
under 9 GB.

* Round 1: ``Recheck 5_fix_r1: 51 markers on changed nets in 8 boxes, 63
  signal nets to route again, 471 s``; ``63 changed nets, 0 unrouted, 0
  violations``.
* Round 2: ``28 markers on changed nets in 8 boxes, 27 signal nets to route
  again, 507 s``; ``27 changed nets, 0 unrouted, 0 violations``.
* Round 3: ``21 markers on changed nets in 8 boxes, 17 signal nets to route
  again, 558 s``; ``17 changed nets, 0 unrouted, 0 violations``. No check
  follows the last round. The three rounds, the final report and GDS took 51
  minutes.

The checker's counts include false markers at its boxes' edges, which
sign-off leaves out. Sign-off of the result (run p5, ``make signoff-partition``
from a clean clone of ``03055bd``, views regenerated first) ended
``SIGNOFF OPEN precoder_partition (not signed off): 26 passed; open: routing,
drc``: setup +27.4 ps, hold +2.7 ps, slack and electrical pass, power 48.8
mW, IR 0.43%, clock latency 271 ps, and 9 router markers (corner spacing: 7
on M3, 1 on M2, 1 on M5; 42 in p4) with DRC M2.S.6 1 and M3.S.6 1 at two of
them. The rounds converge, slowly: each reroute of a marker's nets can meet
another held net. More rounds, or a checker pass inside the router session
against the held wires, are the next step.

Top (on m1's routed top, run f3)
--------------------------------

``make top`` from a clean clone of ``48b1c57``; the partition views were
pfix3's, whose LEF equals s6's and whose timing views differ by the 43 cells'
area and arcs within 0.25 ps. The top's placement and routing are keyed to the
partition's LEF, its fix stage to the timing views and GDS, so only the fix
stage ran; the stamps of m1's stages were renamed to the new keys by hand once,
since their inputs' content had not changed.

* ``Routed database: 78 slew, 0 capacitance violations, setup 51.1 ps, hold
  -9.6 ps``
* ``Repair: 171 cells added, 2 cells resized``; ``After repair, with new nets
  estimated: 0 slew, 0 capacitance violations, setup 57.5 ps, hold 8.1 ps``
* ``Changed-net routing: 504 changed nets, 0 unrouted, 0 violations, 0
  antenna violations, 810 s, peak memory 8.2 GB``; 21 minutes in all.
* Final report: setup +42.63 ps, 0 slew and capacitance violations.

The top's sign-off of f3 (run t7, ``make signoff-top`` from a clean clone of
``94bd3f7``, 84 minutes at 7 jobs beside other runs) ended
``SIGNOFF FAIL precoder_top (not signed off): 25 passed; failed: routing,
drc; open: clocks, levels``. Slack and electrical passed, the first time at
the top: setup +42.6 ps at SS, hold +4.8 ps at FF (m1: +51.1 and -9.6 ps).
Routing failed on 137 markers, every one between a changed and a held net
(``Corner Spacing`` 84 on M3, 25 on M2, 7 on M4, 1 on M5; end-of-line 19 on
M4; one M4 spacing), and drc on the same places (M2.S.6 21, M3.S.6 102,
M4.S.2 8). Clocks: port skew 81.7 ps at SS, clock slew 121.2 ps at TT on 23
pins. Levels read ``no run of its own has judged this GDS``: run p5 had
emptied the partition's report folder before the top's levels check ran.
The recheck has not run at the top.

Hand steps
----------

* The top's stamps from m1 were renamed to the keys of ``48b1c57``.
* The partition's fix stamp and views stamp were renamed once after
  ``scripts/fix_stage.tcl`` changed only how it finds its procedures.
* The recheck rounds ran by hand on pfix3's spliced database with the
  commands that ``make -n partition`` prints, instead of repeating the 17
  minutes of the deterministic repair and routing before them.
