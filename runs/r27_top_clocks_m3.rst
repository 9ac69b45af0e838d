Top clocks in the flow: k3's balance, a fed gate and the clock-sink stage (k4, m3, m4)
=====================================================================================

The top's sign-off t8 was open on its clock check alone: port skew 81.9 ps
at SS against 62.5 ps, and clock slew up to 121 ps at TT on 23 register
pins against 60 ps. Flat timing s8 missed hold at SS by 12.9 ps at
``scan_in[7]`` to ``u_weight_ingress.port_data[23]/SI``. This record covers
the third attempt at the port skew (after k1 and k3, :doc:`r23_top_clock_study_k1`
and :doc:`r25_top_clock_study_k3`), the first at the clock slew by a stage
of its own, and the flow-side hold floor for flat timing.

Changes
-------

* Commit ``4c88e9c``: k3's patch in the flow (gate copies for registers
  beyond 100 um of their gate's median, late clock gates lifted toward the
  column tap, early port leaves delayed by whole stages, each step measured
  on global routes), and in the top's SDC, for the flow only, a hold floor:
  the core inputs' earliest arrival is 50 ps before the top's mean clock
  arrival (the 40 ps by which the flat mean lay earlier in s8, and 10 ps
  spare). Sign-off reads the budgets unchanged.
* Commit ``d08a084``: a gate lifted to its column's tap is fed by a chain of
  ``CLOCK_TRUNK_BUFFER`` cells, one each ``CLOCK_REPEATER_SPACING`` (60 um)
  from beside the tap's driver along a path through the channels. Study k4
  (the chain applied to k3's global-routed database, one typical corner):
  the egress output gate's clock pin from 271.3 ps of slew to 43.0 ps,
  ``u_partition_6/clk`` from 80.4 ps to 41.8 ps, and partitions 2 and 6 at
  equal arrival (468.8 and 468.6 ps, 479.8 and 471.5 before).
* Commit ``9e5cfad``: a clock-sink stage after the top's fix stage
  (``scripts/clock_sinks.tcl``): at the typical corner, with the fix
  stage's extraction, each register clock pin over 48 ps (80% of the
  limit) gets a ``BUFx4_ASAP7_75t_SL`` of its own beside its register; only
  the nets on the new buffers, and those crossing them on M1 and M2, are
  routed again (stem ``5_clk``), with the recheck rounds after them.
  Hardened partitions' clock pins are reported and left. By hand on a copy
  of t8's top: ``Clock sinks: worst clock pin slew 121.2 ps at the typical
  corner, 26 register pins over 48 ps``, the pins of t8's miss (20 of them
  ``u_weight_west_b.main_data[*]``, four egress bit-128 registers, one APB
  register); ``Clock sinks: 26 buffers, 70 nets to route with 1237
  guides``; ``Changed-net routing: 70 changed nets, 0 unrouted, 0
  violations``; ``Splice: 70 wires copied``. A check of the slews after the
  splice in a session of its own read no parasitics from its own extraction
  (every partition clock pin at the same 19.2 ps) and is not counted.

Run m3: ``make signoff`` from a clean clone of ``d08a084``
-----------------------------------------------------------

Started 00:34; the partition's part is unchanged from p6.

* Partition sign-off: ``SIGNOFF PASS precoder_partition: 28 passed``
  (recorded figures equal p6's).
* Top tree stage (``4_1_cts.log``): gate copies for four egress gates (one
  register each) and ``u_weight_west_b.u_main_gate`` (23 of 138
  registers); column trims of -5, -5, -6 and -4 stages. ``Port registers
  after the trim: 418, mean 903.0 ps, worst 93.0 ps from it, 271 over 62.5
  ps``; the egress output gate lifted five levels to ``clock_branch_2_0``
  and ``fed by 4 buffers over 261 um from clock_column_2``; ``after the
  gates: ... worst 76.5 ps, 62 over``; port leaves in eight rounds (11, 11,
  27, 3, 2, 1, 3, 4 stages); ``after the leaves: 418, mean 895.0 ps, worst
  53.6 ps from it, 0 over 62.5 ps``.
* Global routing with repair (``5_1_grt.log``): setup repair from -125.9
  ps (a scan-shift path with scan enable free in the flow) to -4.1 ps at
  one endpoint; hold repair of 481 endpoints (worst -44.9 ps, the flow's
  floor included) with 275 buffers to +1.9 ps; 27 minutes.
* Measured on its global routes, one corner a session (k3's script, the
  flow's SDC): port registers at SS 414, worst +39.5 ps late
  (``u_weight_ingress.port_data[107]``), 0 over 45 ps; groups egress -19.0,
  weight ingress +15.9, snapshot ingress +3.4 ps; at FF worst +35.6 ps.
  Clock pins over 60 ps at TT: one, ``u_snapshot_ingress.dropped/CLK`` at
  118.2 ps: the tree builder hung it on ``clknet_2_2_0_clock_registers_1_regs``,
  a BUFx8 net that also drives eight leaf buffers over 130 um. That miss is
  what the clock-sink stage was written for; m3 itself does not have it.
  Setup at SS -12.6 ps (snapshot input ``port_data[31]`` -8.3 ps, with the
  hold floor's buffers); hold at FF against the floor -12.2 ps at a weight
  input (+37.8 ps against sign-off's budget).
* Detailed routing: 0 router markers, 43 minutes; the final report of the
  routed top read setup +22.7 ps.
* Fix stage: ``Routed database: 23 slew, 0 capacitance violations, setup
  22.7 ps, hold -10.0 ps`` (the flow's SDC, with its floor); ``Repair: 383
  cells added, 8 cells resized``; ``After repair, with new nets estimated:
  0 slew, 0 capacitance violations, setup 15.7 ps, hold 5.1 ps``; 1,063
  nets routed (6 markers in that session); recheck rounds 177, 58, 34, 33,
  18, 16, 13, 9 markers, the eighth round's nets routed with no check
  after it. The rounds did not converge: several markers were shorts
  between one routed net and held ones (``net16424`` against four nets in
  round 6).
* The final report after the fix stage: **setup -111.9 ps** at SS, 3
  endpoints, worst ``s_axis_wgt_tdata[105]`` to
  ``u_weight_ingress.port_data[105]/D``: eight BUFx2 hold buffers (about
  44 ps each at SS) and a 184 ps wire to the register. Diagnosis: the
  flow's hold floor of 50 ps applies at both corners, while at FF the flat
  mean lies about 25 ps earlier; the hold repairs at global routing and in
  the fix stage met the floor at FF with BUFx2 chains that SS setup cannot
  carry (the weight inputs' setup slack at global routing was +46.6 ps).
  The floor was the wrong fix at FF; it is the cause of this miss.
* m3 was stopped when its top's fix stamp appeared (04:22), so that m4
  could run the clock-sink stage; its top has no sign-off of its own.

Run m4: ``make signoff`` from a clean clone of ``0949254`` (stopped)
-------------------------------------------------------------------

Started at 04:23 by a watcher script when m3's fix stamp appeared; it reused
m3's stages up to the fix stage.

* Clock-sink stage: ``Clock sinks: worst clock pin slew 94.5 ps at the
  typical corner, 4 register pins over 48 ps`` (``u_weight_ingress.port_data[119]``
  and ``[124]`` at 94.5 and 94.2 ps, ``u_snapshot_ingress.dropped`` at
  92.1 ps, ``u_reset_control.u_apb_in_clk_sync.output_2`` at 60.4 ps);
  ``4 buffers, 14 nets to route``; ``Changed-net routing: 14 changed nets,
  0 unrouted, 0 violations``. Its rounds, which also judge the fix stage's
  nets: 25, 21, 16 markers (2 nets in the third).
* Stopped at 04:47 by hand, in its third round and during the partition's
  sign-off, once the setup miss above was diagnosed: its sign-off would
  have judged a top with -111.9 ps of setup.

Hand steps before m5
--------------------

* m3's fix stage ended before the fix recipe kept its result, so
  ``5_fix_final.{odb,sdc,spef,v,gds}`` were copied by hand from m3's
  ``6_final.*`` (04:17 and 04:22, untouched by m4, which had not reached its
  final report).
* Setup recovery was tried on a copy of m3's fixed top (``build/dbg/rec``):
  ``Setup recovery, before: setup -116.0 ps, hold 3.9 ps``; ``after setup
  repair: setup 6.6 ps, hold 3.9 ps``; ``after hold repair: setup 6.6 ps,
  hold 9.0 ps`` (the stage's floor of 25 ps included); ``23 cells added or
  resized, 0 removed, 63 nets to route``; ``Changed-net routing: 63 changed
  nets, 0 unrouted, 0 violations``; ``Splice: 63 wires copied``.

Run m5: ``make signoff`` from a clean clone of ``04b9463``
---------------------------------------------------------

Started 04:48; it reused m3's stages up to the fix stage (and its hand-made
snapshot).

* Setup recovery: ``before: setup -116.0 ps, hold 3.9 ps``; ``after hold
  repair: setup 6.6 ps, hold 9.0 ps``; ``23 cells added or resized, 0
  removed, 63 nets``; ``Changed-net routing: 63 changed nets, 0 unrouted,
  0 violations``.
* Clock sinks: ``worst clock pin slew 94.5 ps at the typical corner, 4
  register pins over 48 ps``; ``4 buffers, 17 nets``; ``Changed-net
  routing: 17 changed nets, 0 unrouted, 0 violations``.
* Rounds, judging the fix stage's nets too: 44, then 10 markers after the
  third (``Recheck 5_clk_r3: 10 markers on changed nets in 53 boxes, 4
  signal nets``).
* Pair round: ``Recheck 5_clk_pair: 6 markers``; ``Pair round 5_clk_pair: 2
  nets chosen by the check, 6 nets at its markers in all``; the router's
  session ended with 12 markers; ``Recheck 5_clk_last: 19 markers on
  changed nets`` (8 shorts, 6 end-of-line keep-out, 3 corner spacing, one
  cut spacing, one end-of-line spacing). At the top the pair round made
  more markers than it removed: the markers there were shorts and spacing
  against held nets, not one marker handed between two pins as at the ECO.
  The next step is the ordinary rounds to the end (the third had brought
  44 to 10) and the pair round only for markers on earlier blockages.
* Final report of m5's top (the flow's SDC, floor 50 ps): setup -30.0 ps,
  145 endpoints, snapshot inputs against a reference register that moved;
  sign-off, which reads the budgets without the floor, passes setup and
  hold.
* Partition sign-off: ``SIGNOFF PASS precoder_partition: 28 passed``.
* Top sign-off (``build/signoff/precoder_top``), as far as it had come at
  06:00: slack 36 of 36, corners, power, IR, gatesim, RTL, coverage,
  mutants, equivalence, crossings, SDC, constrained and exceptions pass;
  ``OPEN clocks 13 of 16``: ``port_skew/func/SS/clk: 0.062745 ns (at most
  0.0625), u_weight_ingress.port_data[91]$_SDFF_PN0_/CLK at 0.8554, mean
  0.7926; 5 of 428 port registers over``, 63.5 ps at TT (11 over), 65.0 ps
  at FF (16 over); clock slew passes. ``FAIL routing 4 of 13``: 19 markers
  and ``8 shorts``, all between (399.0, 10.4) and (402.1, 20.0) um, at the
  south pins where the weight inputs' hold buffers stand (``s_axis_wgt_tdata[108]``
  among the nets). ``FAIL lvs 6 of 7``: ``4 shorts``, the same place.
  ``FAIL electrical 7 of 13``: ``u_weight_west_b.u_main_gate.u_cell_copy/SE
  0.3859 ns (at most 0.32)`` at SS, the gate copy 170 um from the BUFx2
  that the fix stage put on its scan-enable net (the fix stage judged its
  new nets by estimate).
* Flat timing (m5's own scripts): func SS setup +27.5 ps (+114.1 ps across
  partition edges), hold **+15.4 ps** (+37.4 ps across edges); shift SS
  hold +24.5 ps. The floor did what it was for: s8 read -12.9 ps.

After m5 (commit after ``04b9463``): the recovery step repairs slew on the
extracted wires first; on the copy of m3's fixed top it read ``0 slew
violations`` and the same setup and hold. The crowd at (400, 11) um has
its cause in the 50 ps floor at FF; the SDC's floor goes to 25 ps only with
a rebuild of the top from synthesis (about four hours), which this session
could not run.

m5's verdicts (06:40)
---------------------

* ``SIGNOFF PASS precoder_partition: 28 passed``.
* ``SIGNOFF FAIL precoder_top (not signed off): 24 passed; failed: routing,
  drc, lvs, electrical; open: clocks``. DRC: ``rule/M2.S.6: 2`` at (401.25,
  11.21) and (399.01, 11.01) um, ``rule/M3.S.6: 1`` at (402.08, 19.95) um,
  ``rule/M4.S.2: 2`` at (399.99, 11.77) and (400.03, 11.77) um; ``stock
  blocks have none``: the same place as the routing markers and shorts.
  Figures recorded in ``runs/signoff.csv``: setup +6.9 ps, hold +3.6 ps,
  power 394.07 mW, cell area 5,081 um2, wire 624,786 um.
* Own scripts: flat timing passes in all four mode-corner pairs; scan shift
  and four-state simulation pass; the clock check fails as before (SS 695.1
  to 952.5 ps, skew 257.5 ps; FF to 642.9 ps, skew 175.4 ps); the cell check
  passes (SLVT 13.22%, IR summed 2.098% and 1.910%). make ended with an
  error for the top's sign-off and the clock check.
