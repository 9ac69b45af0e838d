Top closure: the hold floor at 25 ps, the clock trim and the rounds to the end (k5, m6, m7)
=========================================================================================

Run m5's top sign-off failed on one routing hotspot within 4 um of (400, 11)
um (19 router markers, 8 shorts, 5 DRC markers, 4 LVS shorts), where the
weight inputs' hold buffers crowd the south pins, on one scan-enable pin
(386 ps of slew at SS), and was open on port skew (62.7 ps at SS against
62.5 ps, 63.5 ps at TT, 65.0 ps at FF). Three changes followed, each at its
cause.

Changes
-------

* The flow SDC's hold floor on the core inputs (``constraints/precoder_top_func.sdc``)
  went from 50 ps to 25 ps before the top's mean clock arrival. The flow
  repairs hold at FF, where the flat mean lies about 25 ps earlier than the
  top's own (m3's diagnosis); at SS the same paths are slower by more than
  the 15 ps that the flat mean's 40 ps leaves. 50 ps had made the BUFx2
  chains of m3's setup miss (-111.9 ps) and m5's crowd at the south pins.
  The top is rebuilt from synthesis (its SDC is an input of synthesis).
* Clock trim, first step of the post-fix stage (``scripts/clock_trim.tcl``):
  port registers more than 45 ps after the port registers' mean at SS are
  followed up their clock path, and a tree-builder net on that path whose
  load reads over 150 ps of slew gets a BUFx12f halfway between its driver
  and its slow loads. In m5, ``clkbuf_2_1_0_clock_registers_1_regs`` (a
  BUFx8 at (397.5, 143.9) um) drove three leaf buffers at the south pins over
  125 um; its far loads read 205 ps of slew and 65 ps of wire delay at SS.
* The top is extracted again after each edit of the post-fix stage
  (``scripts/extract_fill.tcl``), so that the recovery and the clock sinks
  time the block as it stands; before, they read the fix stage's
  extraction. The recheck rounds run up to six times, and the pair round is
  left out at the top (in m5 it made 19 markers of 6).
* The three post-fix steps share one routing hand-off
  (``hand_off_changed`` in ``scripts/stage_edits.tcl``).

Rehearsal k5: the new post-fix stage on a copy of m5's fixed top
----------------------------------------------------------------

``build/dbg/trim``: a copy of m5's top folder, restored to its fix result
(``5_fix_final.*``, the database of m3's fix stage), with stamps made by
hand for the current hashes so that ``make top TOP_WORK=build/dbg/trim
CORES=4`` ran the post-fix stage alone (commit ``5299559`` with the
hand-off refactor of ``8154a60`` in the working tree). The tool's lines:

* ``Clock trim: 418 port registers at SS, mean 854.9 ps, earliest -37.8 ps
  (u_egress.u_output.main_data[20]...), latest +56.4 ps
  (u_weight_ingress.port_data[91]...)``; ``51 port registers over 45 ps
  after the mean, 1 tree nets over 150 ps on their paths``;
  ``clknet_2_1_0_clock_registers_1_regs from clkbuf_2_1_0_clock_registers_1_regs
  gets clock_trim16529 at (397.8, 92.2) um for 3 loads``; ``Changed-net
  routing: 2 changed nets, 0 unrouted, 0 violations``.
* The same top measured by the project's own port-register script
  (418 registers at SS, 432 with the scan and reset ports): the latest port
  register moved from +57.1 ps (m5's final top) to +48.4 ps at SS and from
  +52.9 ps to +38.0 ps at FF; the trim buffer's loads read 49 to 71 ps of
  slew at SS (205 ps before). The earliest stays at about -56 ps at SS
  (``station[7].u_drop_register.link_word[60]``).
* ``Setup recovery, before: setup -115.8 ps, hold 3.9 ps``; ``after hold
  repair: setup 7.6 ps, hold 9.4 ps``; ``24 cells added or resized, 0
  removed, 75 nets``; routed with 0 violations.
* ``Clock sinks: worst clock pin slew 94.5 ps at the typical corner, 4
  register pins over 48 ps``; ``4 buffers, 14 nets``; routed with 0
  violations.
* Rounds: 42, 22, 5, then **0 markers on changed nets** in the fourth, where
  m5's three rounds and pair round had left 19. The rounds alone clear m5's
  hotspot.

Sign-off k5s: ``signoff run signoff/precoder_top.toml -D work=build/dbg/trim/... -j 3 --only clocks,routing --out build/signoff/k5``
---------------------------------------------------------------------------------------------------------------------------------------------

* ``PASS routing 6 of 6 items passed``: 0 violations, 0 shorts (m5: 19
  markers, 8 shorts at (400, 11) um).
* Clocks, all 16 measured items pass: ``port_skew/func/SS/clk: 0.053375 ns
  (at most 0.0625), u_weight_ingress.port_data[119]$_SDFF_PN0_/CLK at
  0.8459, mean 0.7925; 0 of 428 port registers over``; 49.6 ps at TT and
  48.8 ps at FF (m5: 62.7, 63.5 and 65.0 ps); clock slew 43.1 ps at TT.
  The check failed only on its pending row (``nothing fails under the
  pending row precoder_top:clocks: remove the row``), which was then taken
  out of ``signoff/pending``.
* The verdict of this partial run is ``SIGNOFF FAIL`` for that row alone;
  it judged m5's layout with the new post-fix stage, not a build from the
  new SDC, and decided that the trim and the rounds go into the flow.

Run m6: ``make signoff`` from a clean clone of ``34ab351`` (stopped at the top's fix stamp)
-----------------------------------------------------------------------------------------

Started 07:05 with the SDC's floor at 25 ps, eight threads for the top's
flow. Its make had read the post-fix stage of ``34ab351``, so a watcher
script stopped it when the top's fix stamp appeared (10:31) and started m7
in a clean clone of the commit that carries the new post-fix stage; m7
reused m6's stages up to the fix stage.

* Partition: ``SIGNOFF PASS precoder_partition: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``.
* Top synthesis and placement are those of m5 (the same stamps' hashes
  before the SDC; the SDC changed only the hold floor). Clock tree:
  ``Port registers after the gates: 418, mean 874.1 ps, worst 75.8 ps from
  it, 53 over 62.5 ps``; six rounds of port leaves (14, 21, 17, 14, 2, 1
  delay stages); ``Port registers after the leaves: 418, mean 909.2 ps,
  worst 28.0 ps from it, 0 over 62.5 ps``.
* Global routing: total overflow 0. Detailed routing: 0 violations after
  its last pass; wire 618,938 um.
* Fix stage: ``Routed database: 16 slew, 0 capacitance violations, setup
  54.8 ps, hold -11.2 ps`` (m3 with the 50 ps floor: setup +22.7 ps);
  ``Repair: 396 cells added, 8 cells resized``; ``After repair, with new
  nets estimated: 0 slew, 0 capacitance violations, setup 54.8 ps, hold 8.0
  ps``; 1,175 nets routed with 13 violations; rounds 175, 52, 24, 15, 9, 14,
  13, 24 markers (the last three around (400 to 402, 9 to 12) um at the
  south pins, (495, 193) um and (502, 180) um), left for the post-fix
  stage's rounds, which also judge the fix stage's nets.

Run m7: ``make signoff`` from a clean clone of ``fefd587``
--------------------------------------------------------

Started 10:31 by the watcher; it reused m6's stages up to the top's fix
stage and ran the new post-fix stage (eight threads), then both sign-offs
and the own scripts.

* Partition: ``SIGNOFF PASS precoder_partition: 28 passed`` (again).
* Clock trim: ``418 port registers at SS, mean 841.2 ps, earliest -13.8 ps
  (u_snapshot_ingress.port_data[82]...), latest +40.8 ps
  (u_weight_ingress.port_data[91]...)``; ``nothing to trim``. With the new
  floor the port registers sat within 41 ps of their mean after the fix
  stage (m5's fix result: +56.4 ps).
* ``Setup recovery, before: setup 56.5 ps, hold 3.8 ps``; ``after hold
  repair: setup 56.5 ps, hold 8.0 ps``; ``22 cells added or resized``; 65
  nets routed with 0 violations. The floor at 25 ps leaves 56.5 ps of setup
  (m3's fixed top with 50 ps: -111.9 ps).
* ``Clock sinks: worst clock pin slew 88.3 ps at the typical corner, 4
  register pins over 48 ps`` (``u_weight_ingress.port_data[119]`` and
  ``[124]`` among them); 4 buffers, 12 nets, 0 violations.
* Rounds: 50, 20, 10, 13, 6, 7 markers on changed nets; the sixth round's 3
  nets were routed with no check after them. The markers that stayed were
  end-of-line keep-out and spacing between ``net9441`` (a 57-pin BUFx3
  net of placement's buffering) and its neighbours near (508, 180) um and
  (495, 193) um, and at (402.7, 9.6) um by the south pins.
* Top sign-off (``build/signoff/precoder_top``):
  ``FAIL routing 5 of 6``: ``rules/Lef58EolKeepOut/M2: 6 ..., _18954_ and
  net10054 at 508.032 179.730 um ...``; ``FAIL clocks 13 of 16``:
  ``port_skew/func/SS/clk: 0.070382 ns (at most 0.0625),
  u_weight_ingress.port_data[124]$_SDFF_PN0_/CLK at 0.8476, mean 0.7772; 2
  of 428 port registers over``, 65.5 ps at TT and 64.2 ps at FF
  (``port_data[119]``). Slack (36 items), electrical, corners, power, IR,
  gate-level simulation, SDC and the others measured by 12:05 pass.

Diagnosis of m7's two misses
----------------------------

* Port skew. The two registers over are the ones that the clock-sink stage
  buffered after the trim had judged the port registers. Their clock path at
  SS on a copy of m7's top (``build/dbg/m7top``): ``clkbuf_leaf_23_clock_registers_2_regs``
  at 835.5 ps, then the sink buffer ``clock_sink16190`` (BUFx4, placed at
  the register) at 904.2 ps: 68.7 ps for the long wire into the sink buffer
  and the buffer, where the register alone had read about +41 ps from the
  mean. The sink buffer stands at the wrong end of the long wire, and the
  trim runs before the sinks. The next step: the trim after the clock sinks
  (so that it judges every clock edit), and a sink buffer halfway between
  the leaf and a register that lies far from its leaf's other loads, as the
  trim places its buffers.
* Routing. The rounds hand markers around ``net9441``: each round routes
  one net at a marker again against a blockage, and when that net is the
  57-pin ``net9441`` its new wires meet other nets. The pair round on a copy
  of m7's top made it worse again: ``Recheck 5_clk_pair: 6 markers``; ``Pair
  round 5_clk_pair: 2 nets chosen by the check, 4 nets at its markers in
  all``; ``Recheck 5_clk_last: 14 markers``. The next step is a choice in the
  rounds of the smaller net of a marker's pair; that script is an input of
  both levels' fix stamps, so the change rebuilds both fix stages.

ECO top: ``make eco-top CORES=6`` from a clean clone of ``fefd587``
------------------------------------------------------------------

Started 08:54 by the watcher on a copy of m6's routed top (``build/flow/top_eco``)
with the ECO partition's views (``build/flow/views_eco``, written from e11's
layout). Its fix stage: ``Routed database: 16 slew, 0 capacitance
violations, setup 54.8 ps, hold -11.2 ps``; ``Repair: 389 cells added, 8
cells resized``; rounds 183, 63, 32, 9, 4, 4, 8, 5 markers. Post-fix stage:
``Clock trim: ... latest +40.7 ps ...; nothing to trim``; ``Setup recovery,
before: setup 59.6 ps, hold 3.9 ps``; ``after hold repair: setup 59.6 ps,
hold 8.1 ps``; clock sinks 4 buffers (worst 88.4 ps at TT); rounds 39, 16,
15, 10, 9, 6 markers. Its sign-off (``make eco-signoff-top
ECO_SIGNOFF_TOP_JOBS=4``) started at 11:59.

ECO top sign-off (``build/signoff/precoder_top_eco``), as far as it had come at 12:31:
``FAIL clocks 13 of 16``: ``port_skew/func/SS/clk: 0.069953 ns (at most
0.0625), u_weight_ingress.port_data[124]$_SDFF_PN0_/CLK at 0.8471, mean
0.7772; 2 of 428 port registers over``, 65.1 ps at TT, 63.8 ps at FF, the
same two sink-buffered registers as m7; ``FAIL routing 5 of 7``:
``rules/Lef58EolKeepOut/M2: 3 ..., _18826_ and net10056 at 534.708 179.190
um ...`` and one ``Lef58SpacingEndOfLine/M2`` at the same place. Slack (36
items), electrical, corners, macros, SDC, crossings and bench pass. The
ECO'd top misses where the frozen top misses, for the same causes.

CI ci11
-------

``.ci/run`` from a clean clone of ``de39aa8`` with an empty HOME, beside
m7's and the ECO top's sign-offs: ``ci: 14 passed, 0 failed``, ``.ci/run
took 1496 s``.

m7's own scripts
----------------

* Flat timing (``make flat-timing``): func SS setup +27.5 ps (+140.7 ps
  across partition edges), hold +15.5 ps (+37.8 ps); func FF hold +2.7 ps
  (+5.2 ps); shift SS hold +24.5 ps; shift FF hold +3.3 ps (+31.0 ps); all
  four pass with the flow's floor at 25 ps.
* Clock check (``make clock-check``): fails as before, ``clk insertion
  delay 945.2 ps at u_egress.column[2].u_slice.main_data[128]...``, 689.5
  to 945.2 ps at SS, skew 255.8 ps; at FF up to 639.2 ps, skew 175.2 ps
  (limits 595 and 100 ps).

m7's verdicts
-------------

* ``SIGNOFF PASS precoder_partition: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record``.
* ``SIGNOFF FAIL precoder_top (not signed off): 27 passed; failed: routing,
  clocks; not applicable: frozen, antenna, rebuilt, faults, record``. DRC
  (``drc_violations`` 0) and LVS pass. Figures recorded in
  ``runs/signoff.csv`` (copied from m7's clean clone): setup +58.6 ps at SS,
  hold +4.0 ps, power 394.06 mW, IR drop 1.66%, cell area 5,058 um2, wire
  620,105 um, 6 router violations; mutants 100% (control 95%), lines 99.6%,
  branches 99.1%.
* Own scripts, the rest: scan shift through every chain passes (30,976
  cycles); the four-state simulation reads 0 unknowns at both levels; the
  cell check passes (SLVT 13.22% of all cells, IR summed 2.098% VDD and
  1.910% VSS). make ended with an error for the top's sign-off and the clock
  check.

ECO flat timing (``make eco-flat`` from the clean clone of ``fefd587``)
--------------------------------------------------------------------

e11's partition views with the ECO'd top: func SS setup +25.9 ps (+141.9 ps
across partition edges), hold +16.5 ps (+38.9 ps); func FF hold +2.85 ps
(+5.3 ps); shift SS hold +24.5 ps (+56.1 ps); shift FF hold +2.85 ps (+30.5
ps); all four pass. The ECO'd design meets flat timing; its top's own
sign-off fails as above.

ECO hand-off
------------

``make handoff-eco HANDOFF_BUILD=0 ECO_WORK=build/flow/partition_eco_m2``
in the clean clone of ``fefd587``: ``handoff eco: 17 files in
build/handoff/eco``, with a MANIFEST of bytes and SHA-256 (e11's partition
and its views, the ECO top of this session and its flat timing). The ECO
work folder was named by hand, since e11's layout stands in
``partition_eco_m2``; ``make handoff`` from a clean checkout builds the
ECO's partition again with ``make eco-layout``. The ECO top in it does not
pass its sign-off (routing and port skew), so this hand-off is not a
release.

ECO top's verdict (14:12)
-------------------------

``SIGNOFF FAIL precoder_top (not signed off): 26 passed; failed: routing,
clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults``.
DRC and LVS pass. Besides routing and port skew (above):

* ``FAIL levels``: ``precoder_partition: no run of its own has judged this
  GDS``. The ECO partition's GDS was judged by e11s under the name
  ``precoder_partition_eco`` in the patched copy; the top's configuration
  looks for a run of ``precoder_partition`` on the GDS it merges. Not
  resolved here: the ECO top needs a configuration, or a partition run,
  that names the ECO's GDS.
* ``FAIL record``: ``power_mw: 3.7808, recorded as 394.07`` and
  ``setup_slack_ns: 0.059997, recorded as 0.006902``, against the rows of
  the clone's ``runs/signoff.csv`` (m5's). The setup row is m5's, which m7
  has since replaced (+58.6 ps). The power figure leaves out the eight
  partitions (m7: 394.06 mW with 390.28 mW in the partitions); that it
  follows from the levels miss above is a reading, not checked.
