# CLOCK SINKS
# The clock pins of registers must see at most the specification's clock slew at the typical corner
# (60 ps). The tree builder can hang a register on a net of its tree's upper levels: in run m3 the
# register u_snapshot_ingress.dropped sat on a BUFx8 net that also drives eight leaf buffers over 130 um,
# and read 118 ps at global routing. After the fix stage, each register clock pin over CLOCK_SINK_SLEW ps
# at the typical corner gets a CLOCK_SINK_BUFFER of its own, and only its nets are routed again, with
# every other wire held (scripts/route_changed.tcl under the stem 5_clk). Clock pins of the hardened
# partitions are reported and left, since a buffer there would delay a whole partition.
#
# The buffer stands halfway between the net's driver and the register, so that it splits the long wire
# that made the slew. In run m7 it stood at the register: u_weight_ingress.port_data[124] and [119] hung
# 88 um below their leaf buffer, whose wire then took 32 ps to the new buffer's input (103 ps of slew at
# SS), and port skew read 70.4 ps against the specification's 62.5. Where the halfway point lies on a
# macro or partition, the buffer stands at the register.
source $::env(SCRIPTS_DIR)/util.tcl
set start_time [clock seconds]
set scripts [file dirname [file normalize [info script]]]

# TIMING AT THE TYPICAL CORNER
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_TT_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty [regsub {_slow\.lib$} $::env(PARTITION_SLOW_LIB) _typical.lib]
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set limit [expr {$::env(CLOCK_SINK_SLEW) * 1e-12}]
set over {}
set macro_pins {}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  # The property reads in the SDC's unit (ps) or in seconds, depending on the session.
  set seconds [expr {$slew > 1e-6 ? $slew * 1e-12 : $slew}]
  set worst [expr {max($worst, $seconds)}]
  if {$seconds <= $limit} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [format "%s %.1f ps" [get_full_name $pin] [expr {$seconds * 1e12}]]
  } else {
    lappend over [list [get_full_name $pin] $seconds]
  }
}
puts [format "Clock sinks: worst clock pin slew %.1f ps at the typical corner, %d register pins over %s ps" \
  [expr {$worst * 1e12}] [llength $over] $::env(CLOCK_SINK_SLEW)]
foreach entry $macro_pins {
  puts "Clock sinks: partition clock pin over, left as it is: $entry"
}

# BUFFERS
set file [open $::env(RESULTS_DIR)/5_clk_nets.txt w]
if {![llength $over]} {
  close $file
  puts "Clock sinks: nothing to buffer"
  exit
}
# The driver of the net on an input pin, or nothing
proc clock_net_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Whether a point lies on a macro or a hardened partition
proc on_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

remove_fillers
global_route -start_incremental -allow_congestion
estimate_parasitics -placement
set changed_insts {}
foreach entry $over {
  lassign $entry name seconds
  set pin [get_pins $name]
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name clock_sink
  # insert_buffer appends a number to the name given: the new buffer drives the register's clock pin.
  set iterm [$register findITerm [get_property $pin lib_pin_name]]
  set buffer ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  lassign [$register getLocation] x y
  set driver [clock_net_driver [$buffer findITerm A]]
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set half_x [expr {($x + $driver_x) / 2}]
    set half_y [expr {($y + $driver_y) / 2}]
    if {![on_macro $half_x $half_y]} {
      set x $half_x
      set y $half_y
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed_insts $buffer
  puts [format "Clock sinks: %s at %.1f ps gets %s at (%.1f, %.1f) um" $name [expr {$seconds * 1e12}] \
    [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Only the new buffers move.
source $scripts/route_handoff.tcl
source $scripts/stage_edits.tcl
legalize_changed $changed_insts

# ROUTING HAND-OFF
# The nets on the new buffers lose their wires, and so does every net whose wires cross one on M1 or M2.
close $file
lassign [hand_off_changed $changed_insts {} 5_clk] nets guides
puts [format "Clock sinks: %d buffers, %d nets to route with %d guides, %.0f s" [llength $changed_insts] \
  $nets $guides [expr {[clock seconds] - $start_time}]]
