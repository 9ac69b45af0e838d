Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, from the
flow's own reports unless the row says otherwise. Records of the runs that
changed the design are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 8 10 8 8 8 12

   * - run
     - what
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - area, um2
   * - r01
     - ``signoff --only lock,design,bench``, top and partition, LANES = 2
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - r02
     - first synthesis, LANES = 1, 2, 3 (:doc:`r02_synth_lanes`)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,288 / 24,800 / 24,857
   * - r03
     - ``signoff --only mutants``, top (:doc:`r03_mutants_yosys_read`)
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - p1
     - partition placement, LANES = 1 (:doc:`r04_partition_place_p1`)
     - detailed placement, repair stopped
     - -0.647
     - -544.1
     - 
     - 
     - 
     - 14,800 (synthesis)
   * - t1
     - top placement with p1's views (:doc:`r05_top_place_t1`)
     - placement repair
     - +0.008
     - 0
     - 
     - 0.099
     - 
     - die 791.6 x 382.6 um
   * - r06
     - ``signoff --only mutants``, top, after the fixes (:doc:`r06_mutants`)
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - p2
     - partition placement after the timing pass (:doc:`r07_partition_place_p2`)
     - placement repair
     - -0.003
     - -0.008
     - +0.000 (FF)
     - 
     - 
     - 16,741 (placed cells)
   * - t2
     - top placement with p2's views (:doc:`r05_top_place_t1`)
     - placement repair
     - +0.023
     - 0
     - 
     - 0.100
     - 
     - die 802.2 x 388.0 um
   * - ci1
     - ``.ci/run`` from a clean checkout of ``2e8d71d``
     - partition detailed placement, early checks
     - 
     - 
     - 
     - 
     - 
     - passed, 75 min
   * - r08
     - bench checks for the link rate and a 256-snapshot window, coverage,
       partition mutants (:doc:`r08_tests`)
     - RTL bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci2
     - ``.ci/run`` from clean clones, parts side by side (:doc:`r09_ci`)
     - partition global placement, early checks
     - 
     - 
     - 
     - 
     - 
     - 21 min, floorplan check failed (fixed in ``4fdbd3e``)
   * - p3
     - partition on the frozen floorplan, SLVT tree (:doc:`r10_partition_p3`)
     - global routing, stopped in the antenna check
     - -0.101 (GRT)
     - -1.201 (GRT)
     - -0.023 (FF, tree)
     - 0
     - 
     - 17,337 (after the tree)
   * - s1
     - ``make signoff`` from a clean clone of ``4f191c2``
     - stopped at placement repair: 14,840 unconstrained scan enables
     - 
     - 
     - 
     - 
     - 
     - 
   * - s2
     - ``make signoff`` from a clean clone of ``02f7fc8``
     - stopped at placement repair: -0.998 ns at 10,820 scan enables
     - -0.998
     - -4,116.8
     - 
     - 
     - 
     - 
   * - t3
     - top trial on the frozen partition's views from placement (p3), then
       from s3's tree (:doc:`r11_top_trial_t3`)
     - detailed routing
     - +0.006 (placement), -0.590 (tree)
     - -1.074 (tree)
     - +0.015 (tree)
     - 
     - 
     - 263,577 (88% of the core with the partitions)
   * - s3
     - ``make signoff`` from a clean clone of ``76b6c24``, partition inputs
       unchanged to ``32508e5`` (:doc:`r12_make_signoff_s3`)
     - partition detailed routing
     - +0.030 (tree), +0.001 (GRT)
     - 0 (GRT)
     - +0.005 (tree), +0.006 (GRT)
     - 0
     - 
     - 
   * - s4
     - s3 resumed from global routing with M2 and M3 derated for pin access
       (:doc:`r12_make_signoff_s3`)
     - partition global routing
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci3
     - ``.ci/run`` from a clean clone of ``18081cf``, at the lowest priority
       beside two detailed routings
     - all 14 parts
     - 
     - 
     - 
     - 
     - 
     - passed, 50 min on the loaded machine (mutants 50 min)
   * - t4
     - top of ``39c0c2e`` on views from s4's global-routed partition, with its
       tree (:doc:`r13_top_trial_t4`)
     - top detailed routing
     - +0.063 (placement), +0.003 (tree, with ``9097ba2``'s SDC)
     - 
     - +0.006 (placement)
     - 0
     - 
     - 
   * - s5
     - ``make signoff`` resumed in s3's clone from s4's global routing
       (:doc:`r14_make_signoff_s5`)
     - partition detailed routing, 13 violations after 5 iterations
     - 
     - 
     - 
     - 0 (GRT)
     - 13 (router)
     - 
   * - t4 routed
     - t4 to the final report, then ``signoff`` on it with the trial views
       (:doc:`r14_make_signoff_s5`)
     - top final report, no GDS
     - -0.183 (final report, flow-only path)
     - -16.4
     - 
     - 0
     - 0 (router)
     - 
   * - s6
     - partition rebuilt on a new machine with s5's fixes (:doc:`r15_make_signoff_s6`)
     - partition sign-off (``make signoff-partition``)
     - +0.027 (sign-off)
     - 0
     - -0.003 (sign-off, FF)
     - 0
     - 6 (router), DRC pass
     - 
   * - h1
     - partition clock tree at CTS, five trees (:doc:`r16_partition_tree_study`)
     - CTS
     - +0.030 to +0.027
     - 
     - -0.019 to -0.054
     - 
     - 
     - 
   * - t5
     - top on views from s6's clock-tree database (:doc:`r15_make_signoff_s6`)
     - top sign-off against the routed partition's views
     - -0.036 (sign-off)
     - -0.243
     - -0.005 (sign-off, FF)
     - 0
     - 4 (router)
     - 
   * - ci5
     - ``.ci/run`` from a clean clone of ``8d61c03``, empty HOME, beside the
       top's flow of m1
     - CI, 14 of 14 parts pass in 1,226 s (mutants 1,226 s)
     - 
     - 
     - 
     - 
     - 
     - 
   * - trunk_a to trunk_c
     - top clock trunk at global routing: strip of rows, M6/M7 wide rule,
       BUFx12f at 130 um (:doc:`r19_top_trunk_study`)
     - global routing
     - -0.038 / -0.011 / -0.017
     - 
     - +0.004 / +0.015 / +0.015
     - 0
     - 
     - 314,607 (die)
   * - e1
     - gain-cap ECO on s6's routed partition, global routes only
       (``make eco-layout ECO_DETAILED_ROUTE=0``); detailed routing of the
       whole block killed for memory at 25.7 GB
       (:doc:`r20_partition_eco_layout`)
     - global routing
     - +0.016 (estimate)
     - 
     - +0.006 (estimate)
     - 
     - 
     - 
   * - m1
     - ``make signoff`` from a clean clone of ``8d61c03``: s6's partition
       reused, top t6 built on the routed views (:doc:`r17_make_signoff_m1`)
     - both levels signed off and own scripts; partition OPEN, top FAIL on
       five stale pending rows only
     - +0.051 (sign-off, top); flat +0.019
     - 0
     - -0.010 (sign-off, FF, top); flat -0.010
     - 0
     - 0 (router), DRC pass
     - 311,255 (top die)
   * - e2
     - gain-cap ECO with only the changed nets routed
       (:doc:`r20_partition_eco_layout`)
     - detailed routing, finish, frozen check
     - +0.027
     - 0
     - -0.003
     - 
     - 3,463 (router)
     - 
   * - m1b
     - the top's sign-off again on m1's databases after the stale pending
       rows went (:doc:`r17_make_signoff_m1`)
     - top sign-off: OPEN, 25 passed
     - +0.051 (sign-off)
     - 0
     - -0.010 (sign-off, FF)
     - 0
     - DRC pass
     - 
   * - f1, f2
     - top fix stage on a copy of m1's routed top: repair on extraction,
       incremental routing (:doc:`r21_top_fix_stage`)
     - f1 stopped by DRT-1231; f2 finished, extracted: 0 slew pins
     - +0.061
     - 0
     - +0.001
     - 0
     - 282 (router, f2)
     - 
   * - e5, e7
     - gain-cap ECO with the new cells placed inside the fence and boundary
       buffers (:doc:`r20_partition_eco_layout`)
     - detailed routing, finish, frozen check
     - +0.028
     - 0
     - -0.003
     - 
     - 7 / 19 (router)
     - 
   * - ci6
     - ``.ci/run`` from a clean clone of ``1f7c221``, empty HOME, beside the
       ECO and fix-stage trials
     - CI, 14 of 14 parts pass in 1,060 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - pfix3, p4
     - partition fix stage on s6's routed database, then its sign-off
       (:doc:`r22_fix_stages`)
     - fix stage; sign-off FAIL on routing and drc (42 markers between
       changed and held nets) and two stale pending rows
     - +0.027
     - 0
     - +0.003 (sign-off, FF)
     - 
     - 42 (sign-off)
     - 
   * - f3, t7
     - top fix stage on m1's routed top with pfix3's views, then its
       sign-off (:doc:`r22_fix_stages`)
     - fix stage; sign-off slack and electrical pass, routing fails
     - +0.043
     - 0
     - 
     - 
     - 137 (sign-off)
     - 
   * - k1
     - top clock tree study: gate copies for far registers, free-branch
       delay (:doc:`r23_top_clock_study_k1`)
     - tree and global routing on a copy of m1's placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - e8
     - gain-cap ECO on pfix3's repaired database (committed scripts)
     - detailed routing, finish, frozen check (passes)
     - +0.027
     - 0
     - +0.002
     - 
     - 19 (router)
     - 
   * - p5, s7
     - the partition's sign-off after three recheck rounds, then flat timing
       and the clock check on it with t7's top (:doc:`r22_fix_stages`)
     - sign-off OPEN, 26 passed; open routing (9 markers) and drc
     - +0.027
     - 0
     - +0.003 (sign-off, FF)
     - 
     - 9 (sign-off)
     - 
   * - ci7
     - ``.ci/run`` from a clean clone of ``4d17dd1``, empty HOME
     - CI, 14 of 14 parts pass in 1,068 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - pfix4
     - partition fix stage with halo-checked recheck columns
       (:doc:`r24_recheck_convergence`)
     - stopped in recheck round 2 (51 markers, 63 nets in round 1)
     - 
     - 
     - 
     - 
     - 
     - 
   * - rc1
     - recheck rounds by hand on a copy of p5's partition: gcell size, one
       net and a blockage a marker (:doc:`r24_recheck_convergence`)
     - rounds 4 to 7
     - 
     - 
     - 
     - 
     - 19, 17, 12, 4, 6 (checker)
     - 
   * - pfix5
     - partition fix stage with converging recheck rounds
       (:doc:`r24_recheck_convergence`)
     - fix stage, 8 rounds, final report and GDS
     - +0.027
     - 0
     - 
     - 
     - 46 to 0 (checker)
     - 
   * - tr1
     - recheck rounds by hand on a copy of f3's top; router window
       (:doc:`r24_recheck_convergence`)
     - rounds 1 and 2
     - 
     - 
     - 
     - 
     - 137, 27 (checker)
     - 
   * - k3
     - top clock tree study: port registers balanced against their mean
       (:doc:`r25_top_clock_study_k3`)
     - tree and global routing on a copy of m1's placement
     - -0.008
     - 
     - -0.005 (FF)
     - 
     - 
     - 
   * - m2
     - ``make signoff`` from a clean clone of ``4aab976``: pfix5's
       partition, the top's fix stage on m1's routed top, sign-off at both
       levels, the own scripts (:doc:`r26_make_signoff_m2`)
     - partition sign-off FAIL on two stale pending rows only; top fix
       stage converged (147 to 0 markers); top sign-off stopped for the
       same reason
     - +0.043 (top)
     - 0
     - 
     - 
     - 0 (partition sign-off)
     - 
   * - p6
     - the partition's sign-off of pfix5 without the stale rows, clean
       clone of ``f55234a`` (:doc:`r26_make_signoff_m2`)
     - **SIGNOFF PASS**, 28 passed
     - +0.027
     - 0
     - +0.003 (sign-off, FF)
     - 
     - 0 (sign-off)
     - 
   * - t8
     - the top's sign-off of m2's top, clean clone of ``4d24b88``
       (:doc:`r26_make_signoff_m2`)
     - **SIGNOFF OPEN**, 28 passed; open: clocks (port skew 81.9 ps, clock
       slew 121 ps)
     - +0.043
     - 0
     - +0.005 (sign-off, FF)
     - 
     - 0 (sign-off routing)
     - 
   * - s8
     - flat timing, clock check, scan shift and four-state simulation of
       pfix5's partition and m2's top (:doc:`r26_make_signoff_m2`)
     - flat hold at SS misses at one endpoint; clock window open; scan and
       four-state pass
     - +0.027
     - 0
     - -0.013 (flat, SS)
     - 
     - 
     - 
   * - e9, e10
     - the ECO with recheck rounds, in-place driver sizing and nets over
       new cells: e9 on p5's database, e10 on pfix5's
       (:doc:`r20_partition_eco_layout`)
     - e9: sign-off partial, routing and LVS fail (2 shorts); e10: layout, eight rounds (last 1
       marker), frozen check passes, 0 slew; sign-off FAIL on 1 routing
       marker and the missing record row, 27 passed
     - +0.026 (e9)
     - 0
     - +0.003 (e9)
     - 
     - 16 and 2 shorts (e9 sign-off)
     - 
   * - ci8
     - ``.ci/run`` from a clean clone of ``4d24b88``, empty HOME, beside the
       top's sign-off t8 and the ECO e10
     - CI, 14 of 14 parts pass in 1,227 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - k4
     - the fed-gate chain applied to k3's global-routed top, one typical
       corner (:doc:`r27_top_clocks_m3`)
     - study at global routing
     - 
     - 
     - 
     - 
     - 
     - 
   * - m3
     - ``make signoff`` from a clean clone of ``d08a084``: k3's balance, the
       fed gate and the flow's hold floor in the top (:doc:`r27_top_clocks_m3`);
       stopped after the top's fix stage for m4
     - partition SIGNOFF PASS; top routed and fixed
     - +0.023 (top, routed)
     - 0
     - 
     - 0
     - 0 router markers (top)
     - 
   * - e11, e11s
     - the ECO's pair round on e10's folder, then its sign-off
       (:doc:`r20_partition_eco_layout`)
     - SIGNOFF PASS precoder_partition_eco, 28 passed
     - +0.026
     - 0
     - +0.003 (sign-off, FF)
     - 
     - 0 router markers
     - 12,078 (cells)
   * - r1p
     - ``signoff run --release`` of the partition, clean clone of ``d08a084``
       (:doc:`r28_release_1_0`)
     - SIGNOFF PASS with the release bars, 29 passed
     - +0.027
     - 0
     - +0.003 (sign-off, FF)
     - 
     - 0 router markers
     - 12,054 (cells)
   * - ci9
     - ``.ci/run`` from a clean clone of ``bcddec8``, empty HOME, beside m3
       and the ECO's sign-off
     - CI, 14 of 14 parts pass in 1,330 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - m4
     - ``make signoff`` from a clean clone of ``0949254``: the clock-sink
       stage on m3's fixed top (:doc:`r27_top_clocks_m3`)
     - stopped in its third round for m3's setup miss
     - -0.112 (top, fixed)
     - -0.166
     - 
     - 
     - 
     - 
   * - m5
     - ``make signoff`` from a clean clone of ``04b9463``: setup recovery,
       clock sinks, rounds and pair round on m3's fixed top
       (:doc:`r27_top_clocks_m3`)
     - partition SIGNOFF PASS; top sign-off fails routing, LVS (4 shorts at
       one place) and one slew pin, clocks open on port skew 62.7 ps
     - +0.007 (top, recovery)
     - 
     - +0.015 (flat, SS)
     - 
     - 19 markers, 8 shorts (top)
     - 
   * - ci10
     - ``.ci/run`` from a clean clone of ``fe27df2``, empty HOME, beside
       m5's top sign-off
     - CI, 14 of 14 parts pass in 1,199 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - k5, k5s
     - the new post-fix stage (clock trim, extraction after each edit, six
       rounds) on a copy of m5's fixed top, then ``signoff --only
       clocks,routing`` on it (:doc:`r29_top_closure_m7`)
     - study on a copy; port skew passes (53.4 ps at SS), routing passes
     - +0.008 (top, recovery)
     - 
     - +0.009 (recovery)
     - 
     - 0 markers after 4 rounds
     - 
   * - m6
     - ``make signoff`` from a clean clone of ``34ab351``: the top rebuilt
       with the SDC's hold floor at 25 ps (:doc:`r29_top_closure_m7`);
       stopped at its top's fix stamp for m7
     - partition SIGNOFF PASS; top routed and fixed
     - +0.055 (top, routed)
     - 
     - -0.011 (routed), +0.008 (fix, estimated)
     - 0
     - 0 router markers (top, routed)
     - 
   * - m7
     - ``make signoff`` from a clean clone of ``fefd587``: m6's stages to the
       fix stage, then the new post-fix stage (:doc:`r29_top_closure_m7`)
     - partition SIGNOFF PASS; top sign-off fails routing (6 markers) and
       port skew (70.4 ps)
     - +0.057 (top, recovery)
     - 
     - +0.008 (recovery)
     - 
     - 6 markers (top sign-off)
     - 
   * - eco-top
     - ``make eco-top CORES=6`` on a copy of m6's routed top with the ECO
       partition's views, then its sign-off (:doc:`r29_top_closure_m7`)
     - top on the ECO'd partition; sign-off fails routing (4 markers),
       port skew (70.0 ps), levels and record
     - +0.060 (recovery)
     - 
     - +0.008 (recovery)
     - 
     - 4 markers (sign-off)
     - 
   * - ci11
     - ``.ci/run`` from a clean clone of ``de39aa8``, empty HOME, beside m7's
       and the ECO top's sign-offs
     - CI, 14 of 14 parts pass in 1,496 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - m8
     - ``make signoff`` from a clean clone of ``347523d``: sink buffers
       halfway, trim after the sinks, eight rounds with grown blockages
       (:doc:`r30_top_closure_m9`)
     - partition SIGNOFF PASS; the top's sign-off ended by the kernel's
       out-of-memory killer, port skew passed
     - +0.057 (top, recovery)
     - 
     - +0.008 (recovery)
     - 
     - rounds 50 to 6 markers
     - 
   * - probe
     - the flow's detailed route of the whole of m7's final top from its
       guides, on a copy (:doc:`r30_top_closure_m9`)
     - stopped after two iterations at 428 violations each
     - 
     - 
     - 
     - 
     - 428 router violations
     - 
   * - eco3
     - the ECO's layout under the partition's own configuration, the ECO
       top's post-fix stage again and its sign-off in the patched copy
       (:doc:`r30_top_closure_m9`)
     - ECO partition SIGNOFF PASS (27); ECO top sign-off: the first ended by the kernel after 25 checks passed, the second SIGNOFF FAIL (27 passed; levels)
     - +0.026 (partition)
     - 
     - +0.003 (partition)
     - 
     - 0 markers (top rounds)
     - 
   * - m9
     - ``make signoff`` from a clean clone of ``526f84a``: m8's stages, then
       the last rounds (:doc:`r30_top_closure_m9`)
     - partition SIGNOFF PASS; top SIGNOFF FAIL (routing 1 marker, DRC 1
       marker at the same place; power, ir and levels found no partition
       report); port skew 54.7 ps passes
     - +0.057 (top)
     - 
     - +0.008 (top)
     - 
     - 1 marker
     - 
   * - m9p
     - ``signoff --only power,ir,levels`` on m9's top once the partition's
       report stood (:doc:`r30_top_closure_m9`)
     - power 394.06 mW, IR 1.66% VDD and 1.61% VSS, levels pass (PARTIAL)
     - 
     - 
     - 
     - 
     - 
     - 
   * - pair
     - the pair round on a copy of m9's top (:doc:`r30_top_closure_m9`)
     - 1 marker gone, 5 new along net9470
     - 
     - 
     - 
     - 
     - 5 markers
     - 
   * - ci12
     - ``.ci/run`` from a clean clone of ``08dda2f``, empty HOME, beside the
       ECO top's sign-off
     - CI, 14 of 14 parts pass in 1,024 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - drt1
     - the flow's router on a copy of m9's routed top, ``_14454_`` unrouted
       (:doc:`r31_route_repair_m11`)
     - 428 router markers in m9's wiring after the first pass (stopped)
     - 
     - 
     - 
     - 
     - 428 (router)
     - 
   * - m10
     - ``make signoff`` from a clean clone of ``a4c89b7``
       (:doc:`r31_route_repair_m11`)
     - partition SIGNOFF PASS (28); the top's route repair stopped on
       DRT-1231 in its third pass; then ``make top`` at ``449a2fe``: 1 net
       routed again, 0 markers on it
     - 
     - 
     - 
     - 
     - 
     - 
   * - m10r
     - ``signoff --only routing`` on m10's repaired top
     - routing passes (6 of 6)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - eco4
     - ``make eco-signoff-partition`` in a clean clone of ``a888c94``; then
       ``--only levels`` on the ECO top (:doc:`r31_route_repair_m11`)
     - ECO partition SIGNOFF PASS (27), its report lists the GDS; the ECO
       top's levels check passes
     - 0.0259
     - 
     - 0.0029
     - 
     - 0
     - 
   * - m11
     - ``make signoff`` from a clean clone of ``a87170d``
       (:doc:`r31_route_repair_m11`)
     - partition SIGNOFF PASS (28), top SIGNOFF PASS (29); flat timing,
       scan, four-state and cell check pass; clock check fails (pending)
     - 0.0569
     - 
     - 0.0078
     - 
     - 0
     - 
   * - ci13
     - ``.ci/run`` from a clean clone of ``a87170d``, empty HOME
     - CI, 14 of 14 parts pass in 1,066 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco4t
     - ``make eco-signoff-top`` in a clean clone of ``a87170d``
       (:doc:`r31_route_repair_m11`)
     - ECO top SIGNOFF PASS (28); the ECO signed off at both levels
     - 0.0587
     - 
     - 0.0081
     - 
     - 0
     - 
   * - eco4f
     - ``make eco-flat`` on eco4t's top, then both hand-offs collected
       (:doc:`r31_route_repair_m11`)
     - flat timing of the ECO'd design passes; 17 files a design
     - 0.0259
     - 
     - 0.0029
     - 
     - 
     - 
   * - rel2
     - ``signoff run --release`` at both levels on m11's databases
       (:doc:`r31_route_repair_m11`)
     - partition SIGNOFF PASS (29), top SIGNOFF PASS (30); release 1.0 not
       made, since the clock check fails
     - 0.0569
     - 
     - 0.0078
     - 
     - 0
     - 
   * - ci14
     - ``.ci/run`` from a clean clone of ``5ccae16``, empty HOME
     - CI, 14 of 14 parts pass in 946 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci15
     - ``.ci/run`` from a clean clone of ``92eebfe``, empty HOME, beside e12
     - CI, 14 of 14 parts pass in 1,098 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - e12
     - ``make signoff`` from a clean clone of ``92eebfe``, the ECO in it
       for the first time (:doc:`r32_make_signoff_eco_e12`)
     - partition SIGNOFF PASS (28), top SIGNOFF PASS (29), scripts as m11,
       clock check fails; the ECO's layout ended clean by its last check,
       then failed at its GDS (report and GDS side by side at -j3)
     - 0.0569
     - 
     - 0.0078
     - 
     - 0
     - 
   * - e13
     - ``make signoff-eco`` from a clean clone of ``5e6bcfb``
       (:doc:`r32_make_signoff_eco_e12`)
     - ECO layout by make alone, last check clean; ECO partition SIGNOFF
       PASS under the ECO's configuration (28, figures as e11s) and the
       partition's own (27, rows as eco4); ECO top built to its final
       stamp, its sign-off and flat timing stopped by the session's end
     - 0.0259
     - 
     - 0.0029
     - 
     - 0
     - 
   * - ci16
     - ``.ci/run`` from a clean clone of ``23c728e``, empty HOME, beside e13
     - CI, 14 of 14 parts pass in 1,018 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci17
     - ``.ci/run`` from a clean clone of ``504272a``, empty HOME, alone
     - CI, 14 of 14 parts pass in 807 s
     - 
     - 
     - 
     - 
     - 
     - 
