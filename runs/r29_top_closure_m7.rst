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
