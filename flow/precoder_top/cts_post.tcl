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
