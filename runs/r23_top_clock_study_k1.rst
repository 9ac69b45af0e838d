Top clock study k1: port skew and clock slew at the tree
========================================================

Run m1b left the top's clocks check open on two items (sign-off's own lines):

* ``port_skew/func/SS/clk``: 0.078543 ns (at most 0.0625),
  ``u_egress.u_output.main_data[23]`` at 0.8891, mean 0.8106; 137 of 427 port
  registers over.
* ``slew/func/TT``: 120.92 ps (at most 60) at
  ``u_egress.column[3].u_slice.main_data[128]/CLK``; 23 of 6,441 pins over.

k1 read m1's routed top and ran the tree and global routing again on a copy
of m1's ``3_place.odb`` (``make do-cts do-5_1_grt`` in ORFS at 3 threads,
with the top's DONT_USE_CELLS and the partition views of m1). The figures are
on one footing for before and after: one corner a session, the SDC's derates,
global routing again with the top's layer adjustments and
``estimate_parasitics -global_routing``. Port registers are those that a data
port other than scan and test reaches on ``clk``: 418 here against sign-off's
427, since clock gates were left out.

Causes
------

* Clock slew: placement draws a few of a clock gate's registers far from the
  rest, toward the logic they feed. ``u_egress.column[3].u_slice.main_data[128]``
  stands at x about 437 um, the rest of its gate's registers at 714 to
  757 um; its clock comes from a leaf near 715 um through a buffer at 567 um.
  The tree builder repairs against Liberty's slew limit, not sign-off's 60 ps.
  On the global-route footing the worst pins were
  ``u_weight_west_b.main_data[*]`` at 113 ps, where 24 of that gate's 138
  registers lie more than 100 um from the rest.
* Port skew: each column's delay chain is trimmed so that the mean of all its
  registers meets the partitions, but the port registers of each column sit at
  their own offset from that mean (SS, against the port registers' mean):

  .. list-table::
     :header-rows: 1

     * - port registers
       - column
       - clock
       - offset
     * - snapshot ingress (134)
       - 0
       - free
       - -72 ps
     * - weight ingress (142)
       - 1
       - free
       - +9 ps (-32 to +51)
     * - egress output (137)
       - 2
       - behind ``u_egress.u_output.u_main_gate``
       - +63 ps

  The egress output registers are late by their gate and its own tree, which
  the tree builder does not balance against the column's free branch.

Trials
------

.. list-table::
   :header-rows: 1

   * - global-route footing
     - m1
     - k1 (gate copies and free-branch delay)
   * - port registers' mean, SS
     - 929.2 ps
     - 962.3 ps
   * - worst deviation from the mean, SS
     - 76.1 ps (``u_snapshot_ingress.ready``)
     - 84.0 ps (``u_egress.u_output.main_data[23]``)
   * - port registers over 62.5 ps
     - 204
     - 271
   * - worst clock pin slew, TT
     - 113.3 ps
     - 46.4 ps
   * - clock pins over 60 ps, TT
     - 35 of 6,449
     - 0

* Gate copies (kept as a patch): in ``cts_pre.tcl``, each register more than
  CLOCK_GATE_REACH (100 um) from the median of its gate's registers moves to a
  copy of that gate, with the same enable and test enable, placed among them
  and clocked from the column where it stands. Five copies were made (one
  register each on egress columns 0 and 3's main and skid gates, 24 registers
  on ``u_weight_west_b``'s main gate). Column 3's registers went from 805 to
  1,061 ps to 882 to 888 ps.
* Free-branch delay (failed): each column's free registers were delayed by
  whole BUFx2 stages up to the mean of its gated registers before the column
  trim. The trims then moved the egress output group later, and port skew got
  worse (204 to 271 registers over). Not kept.

Neither went into the flow, since the top was not rebuilt, and the
gate copies were not taken through detailed routing, extraction, FF hold,
equivalence or the scan check. The slew figure is from the run with both
changes. Port skew needs the port registers balanced across columns: delay
the port registers' own branches toward their mean by measured arrival
(``insert_buffer -load_pins``), or feed the egress output gate from an earlier
tap of column 2's chain. Neither was tried.

Patch
-----

The gate copies, against commit ``aff184a``:

.. code-block:: diff

   diff -ru a/flow/precoder_top/config.mk b/flow/precoder_top/config.mk
   --- a/flow/precoder_top/config.mk	2026-12-24 11:47:52.591122681 +0000
   +++ b/flow/precoder_top/config.mk	2026-12-24 11:47:52.620697241 +0000
   @@ -83,6 +83,8 @@
    export CLOCK_REPEATER_SPACING = 60
    export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
    export CLOCK_DELAY_STAGES = 8
   +# A gate's registers beyond this distance from the rest get a copy of the gate (CTS PRE).
   +export CLOCK_GATE_REACH = 100
    export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
    export PRE_CTS_TCL = $(TOP_HOOKS)/cts_pre.tcl
    export POST_CTS_TCL = $(TOP_HOOKS)/cts_post.tcl
   diff -ru a/flow/precoder_top/cts_pre.tcl b/flow/precoder_top/cts_pre.tcl
   --- a/flow/precoder_top/cts_pre.tcl	2026-12-24 11:47:52.600273975 +0000
   +++ b/flow/precoder_top/cts_pre.tcl	2026-12-24 11:49:18.248061973 +0000
   @@ -2,12 +2,74 @@
    # The trunk and the branches run on M5 and above, so M5 is a closer estimate than the platform's.
    set_wire_rc -clock -layer M5
    
   +# CLOCK GATE COPIES FOR FAR REGISTERS
   +# Placement can draw a few of a gate's registers far from the rest toward the logic they feed (the last
   +# bits of egress column 3 sat 280 um west of their 136 neighbors, run m1), and one tree then spans both
   +# and the far branch misses the clock slew limit. Registers more than CLOCK_GATE_REACH from the median
   +# of their gate's registers move to a copy of the gate among them, which takes its clock from the column
   +# where it stands and the same enable.
   +set block [ord::get_db_block]
   +set reach [ord::microns_to_dbu $::env(CLOCK_GATE_REACH)]
   +foreach inst [$block getInsts] {
   +  if {![string match ICG* [[$inst getMaster] getName]]} {
   +    continue
   +  }
   +  set gated [[$inst findITerm GCLK] getNet]
   +  if {$gated eq "NULL"} {
   +    continue
   +  }
   +  set loads {}
   +  set xs {}
   +  set ys {}
   +  foreach iterm [$gated getITerms] {
   +    if {[$iterm isInputSignal]} {
   +      lassign [$iterm getAvgXY] found x y
   +      lappend loads [list $iterm $x $y]
   +      lappend xs $x
   +      lappend ys $y
   +    }
   +  }
   +  if {[llength $loads] < 2} {
   +    continue
   +  }
   +  set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
   +  set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
   +  set far {}
   +  foreach load $loads {
   +    lassign $load iterm x y
   +    if {abs($x - $median_x) + abs($y - $median_y) > $reach} {
   +      lappend far $iterm
   +    }
   +  }
   +  if {[llength $far] == 0} {
   +    continue
   +  }
   +  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
   +  foreach pin {ENA SE} {
   +    set net [[$inst findITerm $pin] getNet]
   +    if {$net ne "NULL"} {
   +      [$copy findITerm $pin] connect $net
   +    }
   +  }
   +  [$copy findITerm CLK] connect [[$inst findITerm CLK] getNet]
   +  set copy_net [odb::dbNet_create $block "[$gated getName]_copy"]
   +  $copy_net setSigType CLOCK
   +  [$copy findITerm GCLK] connect $copy_net
   +  foreach iterm $far {
   +    $iterm disconnect
   +    $iterm connect $copy_net
   +  }
   +  $copy setLocation $median_x $median_y
   +  $copy setPlacementStatus PLACED
   +  puts [format "Clock gate %s: %d of %d registers beyond reach, on %s" [$inst getName] \
   +    [llength $far] [llength $loads] [$copy getName]]
   +}
   +
    # CLOCK GATES AMONG THEIR REGISTERS
    # Placement left some gates far from the registers they clock (an egress gate 280 um from its 137 flops,
    # run t5), and the gates stay where they are through the tree. Each gate moves to the middle of its
    # registers, so that its enable travels instead of its clock.
    global clock_plan
   -set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
