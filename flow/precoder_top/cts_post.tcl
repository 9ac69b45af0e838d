# HELD DRIVERS RELEASED
global held_clock_cells
foreach inst $held_clock_cells {
  $inst setPlacementStatus PLACED
}

# ARRIVALS AFTER THE TREE
global clock_plan
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc mean_arrival {pin_names} {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      continue
    }
    # A pin that no clock reaches reads as an arrival of about 1e30.
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

proc arrival_range {pin_names} {
  set low ""
  set high ""
  foreach name $pin_names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  return [list $low $high]
}

# REGISTER BRANCHES AGAINST THE PARTITIONS
# A partition flop is clocked the partitions' internal latency after its clock pin. Each column's
# delay chain is lengthened or shortened by whole stages until its registers' mean arrival
# matches that.
set partition_latency $::env(PARTITION_CLOCK_LATENCY)
set chain_buffer $::env(CLOCK_DELAY_BUFFER)
set stages $::env(CLOCK_DELAY_STAGES)
set last_stage [expr {$stages - 1}]
foreach column {0 1 2 3} {
  set stage_delay [expr {([mean_arrival clock_delay_${column}_$last_stage/Y] \
    - [mean_arrival clock_delay_${column}_0/A]) / $stages}]
  set wanted [expr {[mean_arrival $clock_plan(partitions,$column)] + $partition_latency}]
  set error [expr {$wanted - [mean_arrival $clock_plan(registers,$column)]}]
  set change [expr {round($error / $stage_delay)}]
  # Never more than twice the chain or less than none of it
  set change [expr {max(-$stages, min(2 * $stages, $change))}]
  puts [format "Clock column %d: registers %.0f ps from the partition flops, %.1f ps a stage, %+d stages" \
    $column [expr {-$error}] $stage_delay $change]
  for {set extra 0} {$extra < $change} {incr extra} {
    insert_buffer -buffer_cell $chain_buffer -net clock_registers_$column \
      -buffer_name clock_delay_${column}_extra_$extra
  }
  if {$change < 0} {
    set removed {}
    for {set stage [expr {max(0, $stages + $change)}]} {$stage < $stages} {incr stage} {
      lappend removed clock_delay_${column}_$stage
    }
    remove_buffers {*}$removed
  }
}
estimate_parasitics -placement

# PORT REGISTERS AGAINST THEIR MEAN
# Port budgets count from the port registers' mean arrival, and each port register must be clocked within
# 5% of the period of it. The column trims follow all of a column's registers, so the port registers keep
# the offsets of their own branches (run m1: snapshot ingress 72 ps early, egress output 63 ps late behind
# its clock gate). Late clock gates take their clock one tree level nearer the root at a time, then early
# leaves get whole delay stages in front of their port registers, each step by measured arrival.
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name in {clk pclk test_mode}} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    lappend port_registers [file dirname [get_full_name $pin]]
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    lappend port_registers [file dirname [get_full_name $pin]]
  }
}
set port_pins {}
foreach name [lsort -unique $port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq "" || [string match ICG* [get_property [get_cells $name] ref_name]]} {
    continue
  }
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend port_pins [get_full_name $pin]
  }
}

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return "NULL"
}

proc port_groups {pins} {
  set groups [dict create]
  foreach name $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict lappend groups [[$iterm getNet] getName] $name
  }
  return $groups
}

proc port_report {label pins} {
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set mean [mean_arrival $pins]
  set worst 0.0
  set over 0
  foreach name $pins {
    set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $limit} {
      incr over
    }
  }
  puts [format "Port registers %s: %d, mean %.1f ps, worst %.1f ps from it, %d over %.1f ps" $label \
    [llength $pins] $mean $worst $over $limit]
}
# Arrivals are read on global routes with the routing stage's layer adjustments. On placement estimates
# the egress gate, once on the column tap, read 66 ps later than on global routes, and a balance made
# there left the egress output registers 83 ps early (run k3).
source [file join [file dirname [info script]] route_pre.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
port_report "after the trim" $port_pins

# Gates behind which port registers sit, found up the tree from each register
set gate_pins [dict create]
foreach name $port_pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  for {set level 0} {$level < 12} {incr level} {
    set driver [clock_driver $iterm]
    if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend gate_pins [$inst getName] $name
      break
    }
    set iterm [$inst findITerm A]
  }
}

# LATE CLOCK GATES
# A gate moves up one level of the tree above it while its port registers' mean stays more than half a
# delay stage after the mean of all port registers. It goes no higher than its column tap's net, which
# also clocks the column's two partitions.
set half_stage [expr {0.5 * $stage_delay}]
dict for {gate pins} $gate_pins {
  set clock_pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
  for {set lift 0} {$lift < 8} {incr lift} {
    set lateness [expr {[mean_arrival $pins] - [mean_arrival $port_pins]}]
    set driver [clock_driver $clock_pin]
    if {$lateness < $half_stage || $driver eq "NULL"} {
      break
    }
    set above [[$driver getInst] findITerm A]
    if {$above eq "NULL" || [string match clock_column_* [[$driver getInst] getName]]} {
      break
    }
    set old_net [$clock_pin getNet]
    global_route -start_incremental
    $clock_pin disconnect
    $clock_pin connect [$above getNet]
    # A buffer left without loads goes with its net
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set orphan [$driver getInst]
      $above disconnect
      odb::dbInst_destroy $orphan
      odb::dbNet_destroy $old_net
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    puts [format "Clock gate %s: %.0f ps late, clocked from %s" $gate $lateness [[$above getNet] getName]]
  }
}

# A gate that reached its column's tap gets a chain of CLOCK_TRUNK_BUFFERs of its own, from beside the
# tap's driver to the gate, one each CLOCK_REPEATER_SPACING along a path through the channels. On the
# tap's net itself, its wire (260 um to the egress output gate) loaded the column's two partitions (80 ps
# of slew at u_partition_6/clk, those partitions 18 ps later than the other columns) and reached the gate
# with 271 ps of slew (run k3).
proc inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
set spacing [ord::microns_to_dbu $::env(CLOCK_REPEATER_SPACING)]
set feeds 0
dict for {gate pins} $gate_pins {
  set gate_inst [[ord::get_db_block] findInst $gate]
  set driver [clock_driver [$gate_inst findITerm CLK]]
  if {$driver eq "NULL" || ![string match clock_column_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] tap_x tap_y
  lassign [$gate_inst getLocation] gate_x gate_y
  # The path turns at the corner that lies outside the partitions.
  if {![inside_block $gate_x $tap_y]} {
    set path [list $tap_x $tap_y $gate_x $tap_y $gate_x $gate_y]
  } else {
    set path [list $tap_x $tap_y $tap_x $gate_y $gate_x $gate_y]
  }
  lassign $path x0 y0 x1 y1 x2 y2
  set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set length [expr {$first + abs($x2 - $x1) + abs($y2 - $y1)}]
  estimate_parasitics -placement
  set gate_clock [get_pins $gate/CLK]
  set count 0
  for {set distance 0} {$distance == 0 || $distance < $length - $spacing / 2} {incr distance $spacing} {
    if {$distance <= $first} {
      set fraction [expr {$first ? double($distance) / $first : 0.0}]
      set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
      set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    } else {
      set fraction [expr {double($distance - $first) / ($length - $first)}]
      set x [expr {round($x1 + ($x2 - $x1) * $fraction)}]
      set y [expr {round($y1 + ($y2 - $y1) * $fraction)}]
    }
    set feed clock_gate_feed_${feeds}_$count
    insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [get_nets -of_objects $gate_clock] \
      -load_pins $gate_clock -buffer_name $feed
    # insert_buffer appends a number to the name given: the new buffer is the gate's driver.
    set inst [[clock_driver [$gate_inst findITerm CLK]] getInst]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts [format "Clock gate %s: fed by %d buffers over %.0f um from %s" $gate $count \
    [ord::dbu_to_microns $length] [[$driver getInst] getName]]
  incr feeds
}
if {$feeds > 0} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
port_report "after the gates" $port_pins

# EARLY LEAVES
# Each leaf's port registers get a stage of CLOCK_PORT_BUFFER of their own, with CLOCK_DELAY_BUFFER stages
# ahead of it, while their mean is more than half a stage before the mean of all port registers.
set port_buffer $::env(CLOCK_PORT_BUFFER)
set added 0
for {set round 0} {$round < 8} {incr round} {
  set groups [port_groups $port_pins]
  set mean [mean_arrival $port_pins]
  set early {}
  dict for {net pins} $groups {
    if {[mean_arrival $pins] < $mean - $half_stage} {
      lappend early $pins
    }
  }
  if {[llength $early] == 0} {
    break
  }
  # insert_buffer needs placement parasitics, so each round routes again in full
  estimate_parasitics -placement
  foreach pins $early {
    set driver [clock_driver [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]]
    set name clock_port_$added
    incr added
    if {[string match clock_port_* [[$driver getInst] getName]]} {
      set input [get_pins [[$driver getInst] getName]/A]
      insert_buffer -buffer_cell $chain_buffer -net [get_nets -of_objects $input] -load_pins $input \
        -buffer_name $name
    } else {
      insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_pins [lindex $pins 0]]] \
        -load_pins [get_pins $pins] -buffer_name $name
    }
  }
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts [format "Port leaves round %d: %d delay stages added" $round [llength $early]]
}
port_report "after the leaves" $port_pins
estimate_parasitics -placement

# LATENCY WINDOW
set all_registers {}
foreach column {0 1 2 3} {
  lassign [arrival_range $clock_plan(registers,$column)] low high
  set partition_flops [expr {[mean_arrival $clock_plan(partitions,$column)] + $partition_latency}]
  puts [format "Clock column %d: registers %.0f to %.0f ps, partition flops about %.0f ps" \
    $column $low $high $partition_flops]
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC)
repair_timing_helper
detailed_placement
