# FIX STAGE
# Repair of slew, capacitance and hold on a level's routed database, read with the extraction of its
# routed wires at both corners, as sign-off reads it. The flow repaired on global-route parasitics, and
# the last few misses show only once the wires are extracted (runs m1 and s6).
#
# FIX_STEP = extract writes the extraction in a session of its own, because read_spef -corner crashed
# (signal 11) in the session that had extracted. FIX_STEP = repair repairs, legalizes the new and
# resized cells with every other cell locked, routes the changed nets globally and hands them to
# scripts/route_changed.tcl under the stem 5_fix. Routing the whole die again instead left 282 router
# violations at the top (run f2).
#
# FIX_MARGINS gives the repair's margins as a list: slew and cap in percent, hold and setup in ps.
set fix_scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

if {$::env(FIX_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_fix_route.spef
  file delete $::env(DESIGN_NAME).totCap
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_fix_route.spef
}
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

set block [ord::get_db_block]
set start_time [clock seconds]
array set margin $::env(FIX_MARGINS)
foreach name {slew cap hold setup} {
  if {![info exists margin($name)]} {
    utl::error FLW 981 "FIX_MARGINS has no $name margin: $::env(FIX_MARGINS)"
  }
}

# Worst slacks over both corners, which are the slow corner's for setup and the fast corner's for hold.
# find_timing_paths -corner crashed here (signal 11).
proc report_figures {when} {
  puts [format "%s: %d slew, %d capacitance violations, setup %.1f ps, hold %.1f ps" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_figures "Routed database"

# REPAIR
# Slew and capacitance first. Hold repair keeps a few ps in hand and may not take setup below its margin.
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental -allow_congestion
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $margin(slew) -cap_margin $margin(cap) -verbose
# The margins are in the SDC's time unit, which is the ps on this platform.
repair_timing -hold -hold_margin $margin(hold) -setup_margin $margin(setup) -verbose

# Cells that repair added or resized
set changed_insts {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
    lappend changed_insts $inst
  } elseif {$before($name) ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed_insts $inst
  }
}
puts "Repair: $added cells added, $resized cells resized"
report_figures "After repair, with new nets estimated"

# LEGALIZATION
# Only the added and resized cells move. Every other cell is LOCKED around the legalizer.
array set changed {}
foreach inst $changed_insts {
  set changed($inst) 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![info exists changed($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# INCREMENTAL GLOBAL ROUTING
# Every net on a changed cell loses its wires, so that it is routed again, and so does every net whose
# wires cross a changed cell on M1 or M2.
source $fix_scripts/route_handoff.tcl
set rerouted {}
array set seen {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $net
  }
}
set crossing [nets_over_cells $changed_insts {M1 M2}]
foreach net $crossing {
  if {![info exists seen($net)]} {
    set seen($net) 1
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $net
  }
}
puts "Nets over changed cells: [llength $crossing] routed again"
global_route -end_incremental -allow_congestion -verbose
global_connect

set guides [write_route_handoff $rerouted 5_fix]

set file [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $file] -> peak
close $file
puts [format "Fix stage: %d cells added, %d resized, %d nets to route with %d guides, %.0f s, peak %.1f GB" \
  $added $resized [llength $rerouted] $guides [expr {[clock seconds] - $start_time}] [expr {$peak / 1048576.0}]]
