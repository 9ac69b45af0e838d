Top closure: sink buffers halfway, the last rounds and the ECO top under the levels' own configurations (m8, m9, eco3)
======================================================================================================================

Run m7's top sign-off failed on port skew (70.4 ps at SS against 62.5 ps, on
``u_weight_ingress.port_data[124]`` and ``[119]``) and on routing (6
end-of-line markers on M2 at (508.0, 179.7) um). The ECO top failed levels as
well, since no run of the partition's own configuration had judged the ECO's
GDS. This record covers the changes made for each, the runs that tested them
and what is still open.

Diagnosis of m7's port skew
---------------------------

On m7's final top at SS (extracted, ``build/dbg/s11/probe.tcl``), the clock
path of ``u_weight_ingress.port_data[119]``:

* ``clkbuf_leaf_23_clock_registers_2_regs`` (BUFx12f at (401.7, 107.2) um)
  drives a 9-pin net whose two port registers stand 88 um away, at
  (400.5, 18.9) and (400.7, 22.4) um. Its output arrives at 835.5 ps;
* the clock-sink buffer ``clock_sink16189`` (BUFx4) stood at the register, so
  the long wire was still between the leaf and the buffer: its input arrives
  at 867.8 ps with 103 ps of slew, and the register's clock pin at 904.3 ps;
* the port registers' mean by the trim's own measure was 841.2 ps, so the
  register sat 63 ps after it (sign-off: 70.4 ps).

Changes
-------

* ``347523d``: the clock-sink buffer stands halfway between its net's
  driver and the register (at the register where the halfway point lies on a
  macro or partition), so that it splits the long wire
  (``scripts/clock_sinks.tcl``). The post-fix stage's order is now setup
  recovery, clock sinks, clock trim, each with its changed nets routed and
  the top extracted again, so that the trim judges every clock edit. The
  rounds go to eight, and a round's blockage that overlaps an earlier
  round's gets a second one 40 nm larger all round
  (``scripts/grow_blockages.py``, an optional command of the rounds' macro in
  ``mk/common.mk`` that only the top passes).
* ``d762b6d``: the ECO's layout is judged a second time by the partition's
  own configuration in the patched copy (``make eco-signoff-partition``),
  and the ECO top's sign-off runs in the patched copy with the macro's
  ``report`` naming that run (``make eco-signoff-top``). Both record in the
  copy, and their rows come back to ``runs/signoff_eco.csv``.
* ``526f84a``: a stage of its own continues the rounds (9 to 14) on the
  post-fix stage's kept result (``5_sink_final.*``), and the port skew row
  leaves ``signoff/pending``.

Run m8: ``make signoff`` from a clean clone of ``347523d``
----------------------------------------------------------

m6's stages were reused up to the top's fix stage; the post-fix stage ran
again. The tool's lines:

* ``Setup recovery, before: setup 56.5 ps, hold 3.8 ps``; ``after hold
  repair: setup 56.5 ps, hold 8.0 ps``; ``22 cells added or resized``; its
  65 nets routed with 0 violations.
* ``Clock sinks: worst clock pin slew 88.3 ps at the typical corner, 4
  register pins over 48 ps``; ``u_weight_ingress.port_data[119]$_SDFF_PN0_/CLK
  at 88.3 ps gets clock_sink16189 at (401.1, 63.0) um``, ``[124] ... at
  (401.2, 64.8) um``, ``u_snapshot_ingress.dropped ... at (344.3, 209.0)
  um``, ``u_reset_control.u_apb_in_clk_sync.output_2 ... at (400.0, 308.9)
  um``.
* ``Clock trim: 418 port registers at SS, mean 841.4 ps, earliest -14.1 ps
  (u_snapshot_ingress.port_data[82]...), latest +46.5 ps
  (u_weight_ingress.port_data[124]...)``; ``1 port registers over 45 ps
  after the mean, 0 tree nets over 150 ps on their paths``; nothing to trim.
  The latest port register moved from +63.1 ps (m7) to +46.5 ps.
* Rounds: 50, 25, 17, 24, 13, 8, 5, 6 markers (m7 in six: 50, 20, 10, 13, 6,
  7). The route sessions of the grown blockages reported more violations of
  their own (230 to 345 in rounds 3 to 5, against 53 to 130 in m7), and the
  markers came back at two places: (358.4, 191.8) um (``_14454_`` against
  ``net9470``, a 68-pin select net) and (508.1, 179.7) um (``_18954_``
  against ``net11973``, beside the 57- and 66-pin nets ``net9441`` and
  ``net10054``).

Partition: ``SIGNOFF PASS precoder_partition: 28 passed``.

Top: the sign-off was ended by the kernel's out-of-memory killer after 16
groups (``make[2]: *** [mk/signoff.mk:41: signoff-top] Killed``; the kernel
log names a python3 process of 11.6 GB). Beside it ran the whole-route probe
below, the ECO top's post-fix stage and the ECO partition's sign-off: too
much for the machine's 47 GB, and the runs that followed were started so
that the ECO runs would go first. What the top's sign-off had judged by then
all passed except one item: ``FAIL clocks 16 of 17 items passed``, ``fail
pending/*: nothing fails under the pending row precoder_top:clocks: remove
the row``, so port skew passed at every corner. Bench, sdc, power, coverage,
constrained and exceptions passed; the routing check's tiles held markers at
the two places above. There is no verdict.

Own scripts of m8: flat timing passes all four mode-corner pairs (func SS
setup +27.47 ps, hold +15.47 ps; func FF hold +2.70 ps; shift FF hold +3.34
ps); the clock check fails as listed in ``signoff/pending``; the cell check
failed, since it reads the top's sign-off report, which the killed run never
wrote.

Probe: the whole top routed again from its guides
-------------------------------------------------

On a copy of m7's final top (``build/dbg/s11/top``), the flow's
``detailed_route`` with every net regular and the database's guides, at 4
threads: the router laid every wire again (track assignment of 164,767
vertical wires), and both its first iterations ended at 428 violations
(Metal Spacing 54 on M1, 156 on M2, 35 on M3, 158 on M4, 14 on M5, 5 on M6;
end-of-line keep-out 6 on M2), with the same wire length (620,105 um), after
26 minutes each. The top's own route stage had gone from 458 to 0 in three
iterations. The probe was stopped after the second iteration, and no whole
route stands in the flow.

ECO top (``eco3``, a clean clone of ``d762b6d`` then ``526f84a``)
-----------------------------------------------------------------

* ``make eco-src``, then ``make eco-signoff-partition
  ECO_WORK=build/flow/partition_eco_m2`` (the ECO layout of e11):
  ``SIGNOFF PASS precoder_partition: 27 passed`` (lock is N/A in the patched
  copy, which has no locked files beside it; the checkout's runs compare
  the same limits files). Setup +25.9 ps, hold +2.9 ps, power 48.80 mW
  (``runs/signoff_eco.csv``).
* ``make top TOP_VIEWS=build/flow/views_eco TOP_WORK=build/flow/top_eco
  CORES=4`` on the ECO top (m6's routed top with the ECO's fix stage): only
  the post-fix stage ran. Recovery: setup 59.6 ps, hold 8.1 ps, 26 cells;
  the same four clock sinks halfway; trim: latest port register +46.5 ps,
  nothing to trim. Rounds: 38, 14, 4, 5, 1, 0.
* ``make eco-signoff-top ECO_SIGNOFF_TOP_JOBS=4``: the first run was ended by the
  kernel's out-of-memory killer (it was the run chosen to go first) after 25
  groups had passed: placement, size, structure, grid, design, crossings,
  equivalence, macros, parasitics, electrical, slack, corners, power,
  constrained, clocks, exceptions, sdc, routing, bench, coverage, ir, LVS,
  gate-level simulation and RTL; its power and ir checks read the ECO
  partition's report through the macro's ``report``. The second run (same
  command): ``SIGNOFF FAIL precoder_top (not signed off): 27 passed; failed:
  levels``, with ``fail precoder_partition: no run of its own has judged this
  GDS`` although the macro's ``report`` named the ECO layout's run under the
  partition's own configuration (PASS; the same GDS by content as the views'
  copy). Routing, DRC, clocks, power and IR pass on the ECO top. What the
  levels check takes as the partition's own run is not found out; the
  figures are in ``runs/signoff_eco.csv``.

Run m9: ``make signoff`` from a clean clone of ``526f84a``
----------------------------------------------------------

Everything up to the top's post-fix stage was m8's; the last rounds ran on
m8's post-fix result: 4, 1, 1, 1, 1, 1 markers. From round 10 on, the one
marker left is a corner spacing on M2 at (358.44, 191.83) um between
``_14454_`` (a 2-pin net from ``_31652_`` NAND2 Y to ``_31653_`` OA211 B)
and ``net9470`` (68 pins), and the rounds hand it between the two nets: each
is routed again against the blockage, and lands at the same place.

Partition: ``SIGNOFF PASS precoder_partition: 28 passed`` (figures as m7's:
the same database).

Top: ``SIGNOFF FAIL precoder_top (not signed off): 24 passed; failed:
routing, power, ir, drc, levels``.

* routing: ``fail rules/Corner_Spacing/M2: 1 ... _14454_ and net9470 at
  358.441 191.835 um``; drc: ``fail rule/M2.S.6: 1 of 'Min. corner-to-corner
  spacing between two M2 : 20nm' at (358.44, 191.84) in precoder_top; stock
  blocks have none``. The same marker as the rounds' last one.
* power, ir and levels: ``run error macro.report: there is no file
  build/signoff/precoder_partition/report.json``. Since ``d762b6d`` the top's
  configuration names the partition's report, and ``make signoff`` ran the
  top's sign-off beside the partition's: the top's last rounds ended before
  the partition's sign-off had written its report. ``08dda2f`` makes the
  top's sign-off wait for the partition's. The three checks were run again on
  m9's top once the partition's report stood (m9p, below).
* clocks pass: port skew 54.7 ps at SS (``u_weight_ingress.port_data[124]``),
  49.5 ps at TT and 50.1 ps at FF (``port_data[91]``), against 62.5 ps; clock
  slew 42.1 ps at TT. m7 read 70.4, 65.5 and 64.2 ps.
* Setup +56.9 ps at SS, hold +7.85 ps (m7: +58.6 ps, +4.0 ps); slack,
  electrical, corners, parasitics, LVS, bench, coverage, mutants, gate-level
  simulation, equivalence, crossings and the rest pass. Its figures are in
  ``runs/signoff.csv``, copied from m9's clone (the power row is gone, since
  the power check gave no figure).

Own scripts of m9: flat timing passes all four mode-corner pairs (func SS
setup +27.47 ps, +140.72 ps across partition edges, hold +15.47 ps; func FF
hold +2.70 ps; shift SS hold +24.54 ps; shift FF hold +3.34 ps); the clock
check fails as listed in ``signoff/pending`` (SS 689.5 to 945.1 ps, skew
255.6 ps; FF 464.1 to 639.2 ps, skew 175.1 ps); the cell check failed, since
the top's report gives no IR drop per rail (the ir check's error above).

m9p: ``signoff run signoff/precoder_top.toml --only power,ir,levels`` on
m9's top (same ``-D`` as ``make signoff``), once the partition's report
stood: ``SIGNOFF PARTIAL precoder_top``, power ``total 394.1 mW on the run
test=workload,seed=1, mode func, corner TT``, ir ``drop/VDD 1.6631 % (at most
2), 11.6 mV at u_partition_5`` and ``drop/VSS 1.607 %``, levels
``precoder_partition build/signoff/precoder_partition/report.json says
PASS``. So the three checks pass on m9's top; a partial run records
nothing.

Pair round on a copy of m9's top
--------------------------------

``build/dbg/pair``: m9's final ``6_1_fill.odb`` with the rounds' lists and
blockages, and the pair round of ``mk/common.mk`` (both nets of each marker
left routed together, without blockages) at 4 threads. The tool's lines:
``Recheck 5_clk_p_pair: 1 markers on changed nets``; ``Pair round
5_clk_p_pair: 1 nets chosen by the check, 2 nets at its markers in all``;
``Changed-net routing: 2 changed nets, 0 unrouted, 0 violations``; then
``Recheck 5_clk_p_last: 5 markers on changed nets``: the marker at (358.44,
191.83) um was gone, and five corner-spacing markers stood along
``net9470``'s new wires against held nets (``net9468``, ``_19499_``,
``_06211_``, ``_19548_``, ``_19456_``). As in m5 and m7, routing a net of
many pins again against held wires moves the markers along it.

Diagnosis and what is open
--------------------------

* Port skew at the top is closed: the sink buffers halfway took the two
  latest port registers from +63.1 ps to +46.5 ps after the mean by the
  trim's measure, and sign-off reads 54.7 ps at SS (m9), where three whole
  runs had missed it. The row left ``signoff/pending``.
* Routing at the top: one marker in m9, at a place where a 2-pin net's pin
  lies beside a 68-pin select net. The router of the changed nets holds
  every other net as special wiring and does not judge corner and
  end-of-line rules against it. Rounds that route one of the two nets
  against a blockage hand the marker between them; routing both moves it
  onto the big net's length; blockages 40 nm larger made the rounds' own
  sessions report more violations (m8). A row in ``signoff/pending`` lists
  it with the DRC marker at the same place. Next: a router session that
  judges the held wires near each marker as regular wires, or a rule that
  routes the net of fewer pins and leaves nets of many pins held (the
  rounds' script is an input of both levels' fix stamps).
* The whole top routed again from its guides (probe) did not converge in
  two iterations and is not pursued.
* The clock window across both levels stays open as listed.

CI ci12
-------

``.ci/run`` from a clean clone of ``08dda2f`` with an empty HOME, beside the
ECO top's sign-off and m9p: ``ci: 14 passed, 0 failed``, ``.ci/run took 1024
s``.
