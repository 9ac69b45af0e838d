Partition clock tree study at CTS (h1)
======================================

The partition's tree put its registers about 284 ps behind the clk pin at SS
(run s6, ``Mean clock arrival at the registers: 284.07 ps (slow)``), and the
top's trunk reaches the partition pins at about 560 to 590 ps (t4, t5), so
partition flops sit far beyond the 595 ps that the specification allows at any
flop. We grew five trees at the CTS stage on a copy of s6's placement
(``3_place.odb``, place stamp ``7d4f78316fa8cf50``) to find what sets the
partition's share. Each ran ORFS ``do-cts`` alone at 4 threads in 6.5 to 7.8
minutes and 2.0 GB. The hold margin was 15 ps then, so hold counts and slacks
are higher than a 6 ps margin gives. Figures are at SS with placement
parasitics and M5 clock wires, measured from the clk net's first load to every
flop CLK and SRAM clk pin.

Diagnosis
---------

* The tree is deep, not heavily loaded. Paths had 7 to 9 stages of 23 to 36 ps
  each, driving 6 to 20 fF a stage.
* The tree builder puts the 175 clock gates on a tree of their own and the
  6,149 free flops behind a fork buffer, then adds delay buffers until every
  branch matches the slowest gated one: 33 delay buffers in front of 11,725 of
  the 14,670 sinks.
* The slowest gated branches set that target. Each gate is an ICGx1 in RVT
  (about 40 ps), and the builder halves a gated net of 80 or more flops into
  three levels below the gate, where nets of 16 to 60 flops take two.
* ``-delay_buffer_derate`` is stored but unused by this OpenROAD (read in its
  source, not tried in a run).

Trials
------

.. list-table::
   :header-rows: 1

   * -
     - t0 (as built)
     - t1
     - t2
     - t3
     - t4
   * - change
     - none
     - BUFx16f and BUFx12f, leaves of 30 flops in 50 um, gate clusters of 12
     - t1 with ICGx4 in SLVT and leaves of 64 in 60 um
     - t2 with gates over 60 flops cloned and split by location
     - t3 with each SRAM on a leaf buffer of its own
   * - flops min / median / max, ps
     - 226 / 266 / 293
     - 227 / 249 / 294
     - 197 / 219 / 256
     - 182 / 201 / 237
     - 182 / 201 / 241
   * - SRAMs, ps
     - 279 to 301
     - 253 to 283
     - 234 to 258
     - 208 to 241
     - 192 to 233
   * - spread, ps
     - 75
     - 67
     - 60
     - 59
     - 59
   * - stages
     - 7 to 9
     - 7 to 9
     - 7 to 9
     - 6 to 7
     - 6 to 7
   * - delay buffers
     - 33
     - 20
     - 18
     - 7
     - 7
   * - hold buffers (margin 15 ps)
     - 11,514
     - 12,606
     - 12,459
     - 12,172
     - 12,072
   * - worst hold / setup after repair, ps
     - -18.8 / +29.5
     - -34.2 / +30.2
     - -26.2 / +29.6
     - -46.0 / +26.5
     - -53.8 / +26.5

t4 takes the median 65 ps and the worst flop 52 ps earlier. With a trunk of
about 300 ps, which is the floor that t4's measurements gave, that is about
541 ps to the latest flop against 595.

Open
----

* Hold got worse at FF. The tail is the leaves of 64 flops (``clkbuf_leaf_9``,
  65 sinks over 33 x 25 um, 85 ps at FF), and the worst path is a lane flop
  into the projector's scan input. Leaves of 30 in 50 um with the split gates
  is the next trial.
* Setup after repair fell from +29.5 to +26.5 ps.
* The cloned gates (175 become 240) need the equivalence check, and the 240
  SLVT gates (about 0.3% of the cells) count against the SLVT share. Neither has
  run. Nothing of this is routed.

Proposed change
---------------

Not applied. The change below carries t4's settings, and ``git apply
--check`` passed on commit ``e1fb9df``. Its ``cts_pre`` part reproduced the
trial's 240 gates and grouping; its ``cts_post`` part was checked only on an
earlier database.

.. code-block:: diff

   --- a/flow/precoder_partition/config.mk
   +++ b/flow/precoder_partition/config.mk
   @@ -55,7 +55,13 @@
    export SKIP_CTS_REPAIR_TIMING = 1
    # SLVT clock buffers: with LVT the registers sat 342 ps behind the clock pin at SS, which leaves the top's trunk
    # too little of the 595 ps allowed to any flop.
   -export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
   +# The tree's stages carried only 6 to 20 fF, so their number set the latency. BUFx16f stages and leaf clusters
   +# of up to 64 registers take the register tree below its fork from 6 buffers to 5, and clusters of 12 clock
   +# gate pins keep the gates' own tree at 3 buffers. CTS_ARGS replaces the flow's arguments, so all are given.
   +export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
   +  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
   +  -sink_clustering_size 64 -sink_clustering_max_diameter 60 \
   +  -macro_clustering_size 12 -macro_clustering_max_diameter 50
    # Flat timing reads hold inside a block some 5 ps worse than the block alone, so the block keeps 6 ps.
    # At 15 ps the tree's hold repair reached its cap of buffers (11,514) and left -18.8 ps (run s6).
    export HOLD_SLACK_MARGIN = 6
   --- a/flow/precoder_partition/cts_pre.tcl
   +++ b/flow/precoder_partition/cts_pre.tcl
   @@ -16,3 +16,91 @@
      $pin disconnect
    }
    puts "Clock pins of [llength $sram_clock_pins] SRAMs taken off the tree"
   +
   +# CLOCK GATES
   +# The wrapper's ICGx1 (RVT) took about 40 ps to drive its branch at SS, and the gated branches set the
   +# level that the tree builder balances every branch to. Each gate becomes the SLVT ICGx4 of the same pins.
   +set block [ord::get_db_block]
   +set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
   +set gates {}
   +foreach inst [$block getInsts] {
   +  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
   +    if {![$inst swapMaster $gate_master]} {
   +      utl::error FLW 931 "Cannot swap [$inst getName] to ICGx4_ASAP7_75t_SL."
   +    }
   +    lappend gates $inst
   +  }
   +}
   +
   +# CLOCK GATE SPLITTING
   +# The tree builder clusters no net of under 200 sinks and halves it until a leaf drives 15 sinks at most,
   +# so a gate of 80 or 128 registers took 3 levels where one of up to 60 takes 2, and those gates set the
   +# balancing level. A gate with more than 60 registers is cloned, and its registers are shared out by
   +# halving the box around them, each clone at the centre of its own group.
   +proc split_registers {sinks groups} {
   +  if {$groups <= 1} {
   +    return [list $sinks]
   +  }
   +  set points {}
   +  foreach iterm $sinks {
   +    lassign [$iterm getAvgXY] found x y
   +    lappend points [list $iterm $x $y]
   +  }
   +  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
   +  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
   +  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
   +  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
   +  set low_groups [expr {$groups / 2}]
   +  set cut [expr {round([llength $sorted] * double($low_groups) / $groups)}]
   +  return [concat [split_registers [lrange $sorted 0 $cut-1] $low_groups] \
   +    [split_registers [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
   +}
   +
   +proc group_center {group} {
   +  set sum_x 0
   +  set sum_y 0
   +  foreach iterm $group {
   +    lassign [$iterm getAvgXY] found x y
   +    incr sum_x $x
   +    incr sum_y $y
   +  }
   +  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
   +}
   +
   +set largest_gate 60
   +set clones 0
   +foreach gate $gates {
   +  set gated_net [[$gate findITerm GCLK] getNet]
   +  set sinks {}
   +  foreach iterm [$gated_net getITerms] {
   +    if {[$iterm isInputSignal]} {
   +      lappend sinks $iterm
   +    }
   +  }
   +  set count [llength $sinks]
   +  if {$count <= $largest_gate} {
   +    continue
   +  }
   +  set groups [split_registers $sinks [expr {int(ceil($count / double($largest_gate)))}]]
   +  $gate setLocation {*}[group_center [lindex $groups 0]]
   +  set index 0
   +  foreach group [lrange $groups 1 end] {
   +    incr index
   +    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
   +    set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
   +    $net setSigType CLOCK
   +    foreach pin {CLK ENA SE} {
   +      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
   +    }
   +    [$clone findITerm GCLK] connect $net
   +    foreach iterm $group {
   +      $iterm disconnect
   +      $iterm connect $net
   +    }
   +    $clone setLocation {*}[group_center $group]
   +    $clone setPlacementStatus PLACED
   +    incr clones
   +  }
   +}
   +global_connect
   +puts "Clock gates: [llength $gates] swapped to ICGx4_ASAP7_75t_SL, $clones clones for gates over $largest_gate registers"
   --- a/flow/precoder_partition/cts_post.tcl
   +++ b/flow/precoder_partition/cts_post.tcl
   @@ -1,6 +1,7 @@
    # SRAM CLOCK PINS ON THE REGISTER TREE
   -# Each SRAM joins the leaf net nearest to its clock pin among the leaves of the tree that the tree builder grew
   -# from its own clock net, so that an SRAM never moves behind another branch's clock gate.
   +# Each SRAM gets a leaf buffer of its own beside the leaf nearest to its clock pin, among the leaves of the tree
   +# that the tree builder grew from its own clock net, so that an SRAM never moves behind another branch's clock
   +# gate. Its 25 fF clock pin on a leaf of 64 registers had slowed that leaf to 96 ps at SS.
    global sram_clock_pins
    set block [ord::get_db_block]
    
   @@ -56,12 +57,24 @@
        }
      }
      if {$best eq ""} {
   -    set best $old_net
   +    $pin connect $old_net
   +    puts "[[$pin getInst] getName]/clk back on [$old_net getName], which has no register leaf"
   +    continue
      }
   -  $pin connect $best
   -  puts [format "%s/clk on %s under %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
   -    [$old_net getName] [ord::dbu_to_microns $best_distance]]
   +  set leaf_buffer [[$best getFirstOutput] getInst]
   +  set sram_name [string map {/ _} [[$pin getInst] getName]]
   +  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$sram_name"]
   +  set sram_net [odb::dbNet_create $block "sram_clock_$sram_name"]
   +  $sram_net setSigType CLOCK
   +  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
   +  [$buffer findITerm Y] connect $sram_net
   +  $buffer setLocation {*}[$leaf_buffer getLocation]
   +  $buffer setPlacementStatus PLACED
   +  $pin connect $sram_net
   +  puts [format "%s/clk on %s beside %s, %.1f um from its leaf buffer" [[$pin getInst] getName] [$sram_net getName] \
   +    [$best getName] [ord::dbu_to_microns $best_distance]]
    }
   +global_connect
    
    # TIMING AFTER THE TREE
    # Port budgets count from the mean arrival at the registers, which the constraints find once the tree is built.
