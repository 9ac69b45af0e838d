# CLOCK WIRES
# The trunk and the branches run on M5 and above, so M5 is a closer estimate than the platform's.
set_wire_rc -clock -layer M5

# CLOCK GATE COPIES FOR FAR REGISTERS
# Placement can draw a few of a gate's registers far from the rest toward the logic they feed (the last
# bits of egress column 3 sat 280 um west of their 136 neighbors, run m1), and one tree then spans both
# and the far branch misses the clock slew limit. Registers more than CLOCK_GATE_REACH from the median
# of their gate's registers move to a copy of the gate among them, which takes its clock from the column
# where it stands and the same enable.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(CLOCK_GATE_REACH)]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set far {}
  foreach load $loads {
    lassign $load iterm x y
    if {abs($x - $median_x) + abs($y - $median_y) > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
  foreach pin {ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$copy findITerm $pin] connect $net
    }
  }
  [$copy findITerm CLK] connect [[$inst findITerm CLK] getNet]
  set copy_net [odb::dbNet_create $block "[$gated getName]_copy"]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $median_x $median_y
  $copy setPlacementStatus PLACED
  puts [format "Clock gate %s: %d of %d registers beyond reach, on %s" [$inst getName] \
    [llength $far] [llength $loads] [$copy getName]]
}

# CLOCK GATES AMONG THEIR REGISTERS
# Placement left some gates far from the registers they clock (an egress gate 280 um from its 137 flops,
# run t5), and the gates stay where they are through the tree. Each gate moves to the middle of its
# registers, so that its enable travels instead of its clock.
global clock_plan
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# PARTITION COLUMNS
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "precoder_partition"} {
    continue
  }
  regexp {(\d+)\D*$} [$inst getName] -> index
  set box [$inst getBBox]
  set column [expr {$index % 4}]
  set column_x($column) [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend column_partitions($column) [$inst findITerm clk]
  lappend clock_plan(partitions,$column) "[$inst getName]/clk"
  if {$index < 4} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set spine_y [expr {($south_top + $north_bottom) / 2}]

proc clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "No cell $master_name for the clock trunk."
  }
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round(double($x) / 54) * 54}]
  $inst setLocation $x [expr {round(double($y) / 270) * 270}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net that shares its name with an instance loses its internal SPEF nodes in OpenSTA (STA-1652),
# so no trunk net takes an instance name.
proc drive {driver net_name loads} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $net
}

proc clock_run {driver name master from_x to_x y spacing} {
  set repeaters [expr {int(ceil(abs($to_x - $from_x) / double($spacing))) - 1}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set x [expr {$from_x + $k * ($to_x - $from_x) / ($repeaters + 1)}]
    set repeater [clock_buffer ${name}_$k $master $x $y]
    drive $driver ${name}_${k}_input [list [$repeater findITerm A]]
    set driver $repeater
  }
  return $driver
}

# TRUNK
# clk enters at the northeast corner. Its wire runs down the east margin to the root at the
# spine's east end, and the trunk runs west along the spine to its middle, repeated so that no
# stage drives more than CLOCK_REPEATER_SPACING of wire.
set trunk_buffer $::env(CLOCK_TRUNK_BUFFER)
set spacing [ord::microns_to_dbu $::env(CLOCK_REPEATER_SPACING)]
set east_x [expr {[$core xMax] - [ord::microns_to_dbu 3.0]}]
set middle_x [expr {($column_x(1) + $column_x(2)) / 2}]
set column_sinks {}
foreach iterm [$clock_net getITerms] {
  lappend column_sinks $iterm
}
set root [clock_buffer clock_root $trunk_buffer $east_x $spine_y]
[$root findITerm A] connect $clock_net
set trunk_end [clock_run $root clock_trunk $trunk_buffer $east_x $middle_x $spine_y $spacing]
set middle [clock_buffer clock_middle $trunk_buffer $middle_x $spine_y]
drive $trunk_end clock_trunk [list [$middle findITerm A]]

# BALANCED SPLIT TO THE FOUR COLUMNS
set split_loads {}
foreach half {0 1} {
  set first [expr {2 * $half}]
  set second [expr {$first + 1}]
  set half_x [expr {($column_x($first) + $column_x($second)) / 2}]
  set half_buffer [clock_buffer clock_half_$half $trunk_buffer $half_x $spine_y]
  set half_start [clock_buffer clock_split_$half $trunk_buffer $middle_x $spine_y]
  lappend split_loads [$half_start findITerm A]
  set half_end [clock_run $half_start clock_split_$half $trunk_buffer $middle_x $half_x $spine_y $spacing]
  drive $half_end clock_half_input_$half [list [$half_buffer findITerm A]]
  set tap_loads {}
  foreach column [list $first $second] {
    set tap($column) [clock_buffer clock_column_$column $trunk_buffer $column_x($column) $spine_y]
    lappend tap_loads [$tap($column) findITerm A]
  }
  drive $half_buffer clock_column_input_$half $tap_loads
}
drive $middle clock_split $split_loads

# PARTITION AND REGISTER BRANCHES
# Each column tap drives its two partition clock pins and a delay chain to the column's own
# registers. The chain stands for the partitions' internal latency, so that the spine's registers
# are clocked with the partition flops they exchange data with. POST CTS trims it to measure.
set boundaries {}
foreach column {0 1 2} {
  lappend boundaries [expr {($column_x($column) + $column_x([expr {$column + 1}])) / 2}]
}
set chain_buffer $::env(CLOCK_DELAY_BUFFER)
set chain_length $::env(CLOCK_DELAY_STAGES)
set clock_plan(register_nets) {}
foreach column {0 1 2 3} {
  set registers($column) {}
  set clock_plan(registers,$column) {}
}
foreach iterm $column_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "precoder_partition"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column 0
  foreach boundary $boundaries {
    if {$x > $boundary} {
      incr column
    }
  }
  lappend registers($column) $iterm
  set gated "NULL"
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
  }
  if {$gated eq "NULL"} {
    lappend clock_plan(registers,$column) "[$inst getName]/[[$iterm getMTerm] getName]"
    continue
  }
  foreach load [$gated getITerms] {
    if {[$load isInputSignal] && [[$load getInst] getName] ne [$inst getName]} {
      lappend clock_plan(registers,$column) "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
}
foreach column {0 1 2 3} {
  set previous $tap($column)
  set loads $column_partitions($column)
  for {set stage 0} {$stage < $chain_length} {incr stage} {
    set delay [clock_buffer clock_delay_${column}_$stage $chain_buffer $column_x($column) $spine_y]
    drive $previous clock_branch_${column}_$stage [concat $loads [list [$delay findITerm A]]]
    set previous $delay
    set loads {}
  }
  lappend clock_plan(register_nets) [drive $previous clock_registers_$column $registers($column)]
  puts [format "Clock column %d: %d registers and clock gates, %d partitions" $column \
    [llength $registers($column)] [llength $column_partitions($column)]]
}

# NETS FOR THE TREE BUILDER
# Only listed nets get a tree, the trunk stays as built. Gated branches are listed too.
set tree_nets {}
foreach net $clock_plan(register_nets) {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set bus_clock [[$block findBTerm pclk] getNet]
lappend tree_nets [$bus_clock getName]
# DRIVERS HELD THROUGH THE TREE
# The tree builder clones the driver of a listed net into clusters of far-apart sinks, and the clones' nets
# are not on the list, so they get no tree. On t4 and t5 it cloned a delay chain's last buffer and egress
# clock gates, leaving 137 flops on one gate at 1.4 ns of slew. It leaves fixed drivers alone, so the trunk,
# the chains and the clock gates are legalized here and held until cts_post releases them.
detailed_placement
global held_clock_cells
set held_clock_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend held_clock_cells $inst
  }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
puts "Tree builder nets: [llength $tree_nets]"
