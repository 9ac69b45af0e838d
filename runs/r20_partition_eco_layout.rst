Partition ECO on the routed database (e1, e2)
==============================================

The gain-cap ECO (``eco/spec.rst``) replaces the output stage
(``u_engine.u_projector.u_output_stage``) of the frozen routed partition
(s6's ``6_final.odb``) inside the stage's fence: ``make eco-layout
ECO_CORES=4``. The frozen sources stay as they are.

The crash
---------

On the routed database the script stopped with a segfault in
``grt::GlobalRouter::updateDirtyRoutes`` at ``global_route
-end_incremental``. Reproduced under gdb, it read a null object right after
a lookup in the router's table of nets. On a routed database
``global_route -start_incremental`` records every routed net's wires, and
when ``-end_incremental`` finds overflow (here 1 on M6, GRT-0115) it looks
up every net listed in the overflowing cells, among them the old stage's
nets that the edit had destroyed. Matching the crash address to this path is
a reading of the disassembly, not a source-level trace.

Fix (commit ``9f6d885``): the old stage's cells, empty nets and the wires of
the stage's remaining nets go before the routing session starts, and every
incremental session allows congestion, which detailed routing then clears.
The legalizer's "0 cells" line counted only cells that needed its fallback
search; the new cells did move (at most 8.9 um) and stay inside the fence.

e1: to global routing
---------------------

``make eco-layout ECO_CORES=4 ECO_DETAILED_ROUTE=0`` completed through the
report, GDS and the frozen check in 11 min 47 s at 2.9 GB. Detailed routing of
the whole block (``ECO_DETAILED_ROUTE=1``) was killed for memory at 25.7 GB,
20% into its first pass: it visits the whole block in every pass, as s6's own
routing did at 33 GB.

* 1,627 old cells removed, 1,625 new cells (136 flops keep their names,
  ``gain[16]`` is gone), 29 repair cells, 1,930 nets rerouted.
* On e1's copy, ``signoff --only logic`` passed size, structure, crossings,
  equiv and rtl; frozen passed 6 of 6 once two projector registers that read
  the gain (``u_engine.u_projector.lane_b[15]`` and ``lane_b[16]``, reset
  value and a constant bit) were listed under ``except`` with their reasons.

e2: routing only the changed nets
---------------------------------

Commit ``3ca81b2``. A scratch session reads the ECO's DEF, holds every other
net as special wiring, routes the changed nets on their incremental guides
(signal layers M2 to M6, as the flow), and the routed wires are copied back
into the ECO's database and compared one by one.

.. list-table::
   :header-rows: 1

   * - item
     - e2
     - frozen s6
   * - run time, peak memory
     - 56 min, 9.8 GB (routing 42 min, 9.3 GB)
     - 3 h 19 min routing at 11 threads, 33.4 GB
   * - held nets
     - 76,746, every wire unchanged (frozen check)
     - 
   * - router violations after passes 0 to 5
     - 5,181, 3,885, 3,749, 3,639, 3,503, 3,463
     - 6 after five passes and the reroute stage
   * - setup at SS, flow's final report
     - +26.78 ps
     - +27.47 ps
   * - hold at FF, flow's final report
     - -3.07 ps, the frozen path at ``u_cov_1/u_ram``
     - -3.07 ps
   * - slew pins over 0.32 ns
     - 182 (154 in the stage)
     - 4

3,462 of the 3,463 markers lie inside the fence and 3,267 are between two
changed nets (end-of-line 1,536, shorts 984); the held wires cover 0.5 to 10%
of each layer there, the changed nets 10 to 18%. The stage's half-perimeter
wirelength is 17,819 um against 9,685 um frozen: the script seeds each new
cell at the mean of its neighbours and legalizes, so the placement, not the
routing method, is the cause. ``improve_placement`` with every other cell
locked brought the figure to 13,020 um in a trial, untried in routing. The
slew misses (``gain_shift[0]``, an SDFHx1, drives 42 pins at 452.9 ps) come
from repair on global-route estimates that the detoured routes undo.

e5 and e7: placement of the new cells
-------------------------------------

The seed at the mean of the neighbours went. Every frozen cell is LOCKED,
``global_placement`` moves only the new cells inside the stage's exclusive
fence, then ``detailed_placement`` and ``improve_placement``. Repair held
every net that reaches a frozen cell, and ``gain_shift[0]``'s scan output also
fed a frozen SI pin, so its 40 stage loads were never repaired: each net that
joins new and frozen cells now keeps its driver and frozen loads and gets one
new BUFx2 for the stage's pins (in e7 248 of them; SI-only joins put the
frozen SI pins behind the buffer). ``repair_design`` runs at twice the flow's
margins (40%).

.. list-table::
   :header-rows: 1

   * -
     - e2
     - e5 (SI-pin buffers only)
     - e7 (committed scripts)
   * - stage wirelength (frozen 9,685 um)
     - 17,819 um
     - 10,951 um
     - 11,172 um
   * - changed nets
     - 1,930
     - 1,987
     - 2,202
   * - router violations
     - 3,463
     - 7
     - 19 (15 inside the fence, 17 on M2)
   * - routing time, peak memory
     - 42 min, 9.3 GB
     - 15 min, 8.3 GB
     - 11 min, 10.9 GB
   * - slew pins over 0.32 ns
     - 182
     - 52
     - 22, none inside the stage
   * - setup / hold, extracted
     - +26.8 / -1.9 ps
     - +27.5 / -2.7 ps
     - +27.5 (stage +242.8) / -3.1 ps (stage +7.5)
   * - frozen check
     - pass
     - pass
     - pass: 0 frozen cells moved, resized or removed, 76,746 held wires
       unchanged

e7's make was stopped in a trial reroute round (72 markers fell only to 33,
worse than the 19 it began from; the round was reverted), and its remaining
recipe steps (splice, report, GDS, frozen check) were run by hand from the
first pass's routing.

Open:

* 19 router markers, most between changed nets and held frozen M2 wires that
  cross the fence; they fail routing and DRC.
* 22 slew pins: 9 on ``u_engine.g_lane[0].u_lane.acc_im[32]``, driven by a
  frozen INVx1 that the frozen check forbids resizing (368 to 387 ps); the
  rest -5 to 0 ps on frozen cells (the frozen block has 4).
* Hold -3.1 ps, the frozen block's own SRAM path; 4 hold violators against
  the frozen block's 3, the extra one not identified.
* ``make eco-signoff``, the top on the ECO'd partition and the ECO's hand-off
  were not run.

e8: the ECO on the repaired partition
-------------------------------------

``make eco-layout ECO_CORES=3`` from a clean clone of ``aff184a``, with the
frozen database of the partition's fix stage pfix3 (before its recheck
rounds), the committed ECO scripts and the shared router scripts
(``scripts/route_changed.tcl``, ``scripts/splice_fill.tcl``); 38 minutes.

* ``ECO layout: 1627 cells removed, 1926 cells added (53 by repair), 2202
  nets rerouted with 19709 guides``
* ``Changed-net routing: 2202 changed nets, 0 unrouted, 19 violations, 0
  antenna violations, 1473 s, peak memory 10.3 GB`` (end-of-line 10,
  shorts 3, recheck 6)
* ``ECO u_engine.u_projector.u_output_stage: ... worst setup 27.5 ps (stage
  240.6), worst hold 2.4 ps (stage 7.4), extracted, 0 frozen cells moved, 0
  frozen cells removed outside the stage``; held nets ``76789 keep their
  pins, ... 0 wires changed``; the self-test with a moved cell and a moved
  pin fails as it must.
* The final report counts 18 slew violations.

Causes found on e7's databases: 20 of e7's 22 slew pins are on
``acc_im[32]`` and ``acc_im[38]`` of lane 0, stage inputs that the old stage
never read, each driven by a frozen INVx1 (``_50128_``, ``_50140_``) into a
new branch 57 to 98 um long to a boundary buffer in the fence. ``_50140_``
cannot grow in place (the frozen ``hold10269`` abuts it), and [frozen]
placement forbids moving it; a BUFx4 beside each such driver would take the
long branch. 80 held nets have M1 to M3 shapes over a new cell, the held side
of every marker inside the fence; routing them again, as the fix stage's
recheck does, needs the frozen check to accept their changed wires by name.
Neither was tried, and ``make eco-signoff`` was not run.

e9: recheck rounds, nets over new cells and weak frozen drivers
---------------------------------------------------------------

The ECO now takes the fix stage's recheck rounds after its splice
(:doc:`r24_recheck_convergence`), routes again the held nets whose M1 or M2
wires cross a new or resized cell, and deals with weak frozen drivers: a
frozen drive-1 cell more than 40 um from the fence grows in place to x3 or x2
where the sites to its right are free; otherwise, for an inverter with a
stronger cell on its input, the boundary cell becomes an INVx2 that reads
that input. The project's frozen check accepts the changed wires of the nets
that the ECO names and the in-place resizes that it lists, and still fails a
moved frozen cell or pin (its self-test).

e9 ran on a copy of p5's partition database (``make eco-layout ECO_CORES=3``,
then ``make eco-finish ECO_RECHECK_ROUNDS="1 2"`` on the same splice, since
the recheck scripts changed while it ran):

* ``ECO layout: 1627 cells removed, 1931 cells added (58 by repair), 2277
  nets rerouted``; 63 nets over new cells; ``_50124_``, ``_50128_``,
  ``_50134_``, ``_50136_`` and ``_50138_`` resized in place to INVx3_SL,
  ``_50132_`` and ``_50140_`` read through boundary inverters. The drive
  sets the slew here: e8's INVx1 carried 31 fF, and a higher layer or a
  wider rule would cut resistance, not capacitance.
* Routing session: 2,277 nets, 0 markers, 2,694 s, 11.3 GB. Round 1: 111
  markers on changed nets, 62 nets routed again; round 2: 30 markers, 16
  nets. Round 2's routing was not rechecked.
* 0 slew, capacitance and fanout violations (e8: 18 slew pins); setup
  +25.8 ps, hold +2.9 ps, extracted; frozen check passes (0 frozen cells
  moved, 5 resized in place by name, 69 held wires routed again by name).
* ``make eco-signoff`` passed placement, size, structure, grid, design,
  frozen, crossings, macros, parasitics, electrical, corners, slack, equiv,
  bench, power, exceptions, clocks, constrained, sdc, coverage and ir, and
  failed routing (16 markers and 2 shorts on M2, ``net1820`` to
  ``u_engine.u_projector.np_y[14]`` and ``net4368`` to
  ``u_engine.u_projector.out_imag[10]``, both from round 2) and lvs (the
  same two shorts). The run ended before drc, rtl, gatesim, mutants and its
  verdict, when the session that started it ended.

e10: the ECO on the signed-off partition
----------------------------------------

``make eco-layout ECO_CORES=4`` from the clean clone of ``5822b0b`` on
pfix5's database, which p6 signed off, with up to eight recheck rounds. Round
1: ``115 markers on changed nets in 14 boxes, 63 signal nets to route
again``; its routing ``63 changed nets, 0 unrouted, 8 violations, ... 916 s,
peak memory 9.1 GB``. The rounds read 115, 30 (round 2), 8, 7, 6, 8, 1 and
1 markers on changed nets; the last round's routing was not rechecked.

* ``ECO u_engine.u_projector.u_output_stage: 1627 cells removed, 1931 cells
  added, 2277 nets rerouted, worst setup 25.9 ps (stage 268.6), worst hold
  2.9 ps (stage 6.2), extracted, 0 frozen cells moved, 0 frozen cells
  removed``; ``Held nets: 76789 keep their pins, ... 72 wires routed again
  by name, 0 other wires changed``; the self-test fails on a moved pin and a
  moved cell, as it must.
* Final report: setup +25.86 ps, 0 slew and 0 capacitance violations.
* ``make eco-signoff ECO_SIGNOFF_JOBS=6`` on e10 (e10s, 2,550 s):
  ``SIGNOFF FAIL precoder_partition_eco (not signed off): 27 passed; failed:
  routing, record; not applicable: lock, antenna, rebuilt, levels, faults``.
  Frozen, LVS, DRC, slack, electrical, equivalence, bench, coverage, mutants
  and the rest pass. Routing: one corner-spacing marker on M2, ``_46640_``
  and ``net3476`` at 172.649 110.529 um, the place where e9's rounds also
  met their own blockages; round 8 routed that net again without a check
  after it. Record: ``runs/signoff.csv has no row for
  precoder_partition_eco``; the target now runs with ``--record`` and brings
  the row back to the checkout. Lock is not applicable because the run reads
  the patched copy under ``build/eco/src``, beside which the locked files do
  not lie; the ECO's configuration includes the partition's limits file,
  which the partition's own runs compare with the lock.
* Rounds 9 and 10 by hand on e10's work folder after e10s (the make's
  commands, lists and blockages of rounds 1 to 8, then 1 to 9): each check
  read the same one marker, ``Corner Spacing`` on M2 at (172.648, 110.520)
  to (172.651, 110.538) um, between pins C (``net3476``) and B
  (``_46640_``) of the OA211x2 ``_88765_``, and routed one of the two nets
  again in turn (the second by the rule for a marker on an earlier
  blockage). It sits between two pins of one cell, so routing either net
  again does not move it; the blockage over it only crowds their access.
  The spliced ``6_1_fill.odb`` of that folder now holds rounds 9 and 10,
  and its ``6_final.odb`` is still e10's.

Run e11: the pair round on e10's folder
---------------------------------------

Diagnosis from round 10's own report (``5_eco_r10_route_drc.rpt``): the
router's session for ``_46640_`` ended with 33 markers, each ``Metal
Spacing`` on M2 between that net and a stack of 13 obstructions, the
blockages that rounds 3 to 10 had left over the same marker. The blockages
cover both pins' access, so a net routed alone against them can only come
back to the same place.

Fix: a pair round after the recheck rounds (``scripts/pair_route.tcl``,
``make eco-pair``, and the end of ``make eco-finish``). The check of the
stem ``5_eco_pair`` chooses its nets as a round does; then every net that
its markers name loses its wires, and all of them are routed together
without blockages. A last check (``5_eco_last``) counts what remains. The
frozen check accepts the pair round's list like a round's.

* By hand first, on the folder after rounds 9 and 10 (its ``6_1_fill.odb``
  kept as ``6_1_fill_r10.odb``): ``Pair round 5_eco_pair: 1 nets chosen by
  the check, 2 nets at its markers in all, 1 more lost their wires, 95
  guides``; ``Changed-net routing: 2 changed nets, 0 unrouted, 0
  violations, 0 antenna violations, 72 s``; ``Splice: 2 wires copied``;
  ``Recheck 5_eco_last: 0 markers on changed nets in 14 boxes``.
* e11, ``make eco-pair ECO_WORK=build/flow/partition_eco_m2`` from a clean
  clone of ``93baee0``: the pair check found ``0 markers on changed nets in
  14 boxes`` (168 s), so the tail ran alone: final report, GDS, ``Held
  nets: 76789 keep their pins, 76789 of them with wires, 72 wires routed
  again by name, 0 other wires changed``; ``ECO
  u_engine.u_projector.u_output_stage: 1627 cells removed, 1931 cells
  added, 2277 nets rerouted, worst setup 25.9 ps (stage 268.6), worst hold
  2.9 ps (stage 6.2), extracted, 0 frozen cells moved, 0 frozen cells
  removed outside the stage, 5 frozen cells resized in place by name``; the
  self-test failed on a moved pin and a moved cell, as it must.
* e11s, ``make eco-signoff ECO_WORK=build/flow/partition_eco_m2
  ECO_SIGNOFF_JOBS=3`` right after e11, in the same clean clone (about 65
  minutes beside the top's flow): ``SIGNOFF PASS precoder_partition_eco: 28
  passed; not applicable: lock, antenna, rebuilt, levels, faults, record``.
  Figures from its report: setup +25.9 ps (SS, func), hold +2.9 ps (FF),
  0 router markers, DRC 0 beyond stock, power 48.80 mW (frozen 48.78 mW,
  p6), IR drop 0.435%, clock latency 271.4 ps at SS, clock skew 68.7 ps,
  clock slew 39.8 ps, port skew 16.4 ps; [frozen] counts 1,796 cells added,
  1,492 removed, 15 resized and 135 moved, 3,855 nets rerouted (sign-off's
  own count, stage cells and fill included); mutants 86.7% (control 90.0%),
  lines 99.5%, branches 98.9%. Its 13 figures went to ``runs/signoff.csv``
  under ``precoder_partition_eco``; record is not applicable in the run that
  writes them, and lock is not applicable in the patched copy, as in e10s.
* ``make eco-views ECO_WORK=build/flow/partition_eco_m2`` (ev1) wrote the
  ECO's timing views, one corner a session; its abstract equals the frozen
  partition's byte for byte (the target's ``cmp``), so outline and pins are
  unchanged and the top's placement and routing stand for the ECO'd
  partition. The fast view differs from the frozen one in 1,111 lines.
