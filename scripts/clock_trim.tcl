# CLOCK TRIM ON SLOW TREE NETS
# Each register at a port must be clocked within 5% of the period (62.5 ps) of the port registers' mean
# arrival. In run m5 the latest, u_weight_ingress.port_data[91], sat 62.7 ps after the mean at SS (65.0 ps
# at FF): the tree builder had hung three leaf buffers at the south pins on one BUFx8 net 125 um long
# (clkbuf_2_1_0_clock_registers_1_regs), whose far leaves read 205 ps of input slew and 65 ps of wire
# delay at SS. The port balance of the clock tree stage delays early leaves only.
#
# Here, at the slow corner on the top as setup recovery and the clock sinks left it (the last of the
# edits after the fix stage, so that it judges every clock buffer), each port register later than
# CLOCK_TRIM_LATE ps after the mean is followed up its clock path. A tree net on that path whose load there reads over CLOCK_TRIM_SLEW
# ps of slew gets a CLOCK_TRIM_BUFFER halfway between its driver and its slow loads, which it then
# drives. Only the tree builder's own nets (clkbuf_*) are trimmed: the delay stages of the column trims
# and of the port balance are slow by design. The nets on the new buffers are handed to
# scripts/route_changed.tcl under the stem 5_trm, with every other wire held.
source $::env(SCRIPTS_DIR)/util.tcl
set start_time [clock seconds]
set scripts [file dirname [file normalize [info script]]]

# TIMING AT THE SLOW CORNER
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(PARTITION_SLOW_LIB)
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A property reads in the SDC's unit (ps) or in seconds, depending on the session.
proc in_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {abs($value) < 1e-6 && $value != 0 ? $value * 1e12 : $value}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The registers at the core's data ports, as the clock tree stage names them (flow/precoder_top/cts_post.tcl
# keeps its own copy, since it is an input of the top's placement stamp)
proc port_clock_pins {} {
  set registers {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in {clk pclk test_mode}} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend registers [file dirname [get_full_name $pin]]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_* [get_full_name $port]]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      lappend registers [file dirname [get_full_name $pin]]
    }
  }
  set pins {}
  foreach name [lsort -unique $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || [string match ICG* [get_property [get_cells $name] ref_name]]} {
      continue
    }
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc port_skew {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [in_ps [get_property $pin arrival_max_rise]]
    if {$arrival ne ""} {
      lappend arrivals [list $pin $arrival]
    }
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / max(1, [llength $arrivals])}]
  set sorted [lsort -real -index 1 $arrivals]
  return [list $mean [lindex $sorted 0] [lindex $sorted end] $arrivals]
}

set pins [port_clock_pins]
lassign [port_skew $pins] mean earliest latest arrivals
puts [format "Clock trim: %d port registers at SS, mean %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s)" \
  [llength $arrivals] $mean [expr {[lindex $earliest 1] - $mean}] [get_full_name [lindex $earliest 0]] \
  [expr {[lindex $latest 1] - $mean}] [get_full_name [lindex $latest 0]]]

# SLOW NETS ON LATE PATHS
set late_limit $::env(CLOCK_TRIM_LATE)
set slew_limit $::env(CLOCK_TRIM_SLEW)
set trimmed [dict create]
set late 0
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival - $mean <= $late_limit} {
    continue
  }
  incr late
  set iterm [sta::sta_to_db_pin $pin]
  for {set level 0} {$level < 40} {incr level} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isCore]} {
      break
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      break
    }
    set slew [in_ps [get_property [sta_pin $iterm] slew_max]]
    if {[string match clkbuf_* [$driver_inst getName]] && $slew ne "" && $slew > $slew_limit} {
      dict set trimmed [$net getName] $driver
    }
    set iterm [$driver_inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
}
puts [format "Clock trim: %d port registers over %s ps after the mean, %d tree nets over %s ps on their paths" \
  $late $late_limit [dict size $trimmed] $slew_limit]

# BUFFERS
set file [open $::env(RESULTS_DIR)/5_trm_nets.txt w]
if {![dict size $trimmed]} {
  close $file
  puts "Clock trim: nothing to trim"
  exit
}
remove_fillers
global_route -start_incremental -allow_congestion
estimate_parasitics -placement
set changed_insts {}
dict for {net_name driver} $trimmed {
  set net [$block findNet $net_name]
  set slow {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta_pin $iterm]
    set slew [in_ps [get_property $pin slew_max]]
    if {$slew ne "" && $slew > $slew_limit} {
      lappend slow $pin
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $slow]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $slow]) / 2}]
  insert_buffer -buffer_cell $::env(CLOCK_TRIM_BUFFER) -net [get_nets $net_name] -load_pins $slow \
    -buffer_name clock_trim
  # insert_buffer appends a number to the name given: the new buffer drives the slow loads.
  set buffer ""
  foreach other [[[sta::sta_to_db_pin [lindex $slow 0]] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed_insts $buffer
  puts [format "Clock trim: %s from %s gets %s at (%.1f, %.1f) um for %d loads" $net_name \
    [[$driver getInst] getName] [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $slow]]
}

# Only the new buffers move.
source $scripts/route_handoff.tcl
source $scripts/stage_edits.tcl
legalize_changed $changed_insts

# ROUTING HAND-OFF
# The nets on the new buffers lose their wires, and so does every net whose wires cross one on M1 or M2.
close $file
lassign [hand_off_changed $changed_insts {} 5_trm] nets guides
puts [format "Clock trim: %d buffers, %d nets to route with %d guides, %.0f s" [llength $changed_insts] \
  $nets $guides [expr {[clock seconds] - $start_time}]]
