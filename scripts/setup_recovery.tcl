# SLEW AND SETUP RECOVERY AT THE TOP
# The flow's hold floor on the core inputs was once 50 ps before the top's mean clock arrival at both
# corners, for flat timing, and the hold repairs strung up to eight BUFx2 on some weight inputs; the
# flow SDC's floor is now 25 ps, the same as this stage's. At FF the flat mean lies only about 25 ps earlier, and each BUFx2 costs about 44 ps at
# SS: run m3's routed top read -111.9 ps of setup at SS from s_axis_wgt_tdata[105] after its fix stage.
# Here the routed top is timed at both corners with a floor of RECOVERY_FLOOR ps, setup is repaired
# (its moves may take buffers out of a path), then hold again with the fix stage's margin, and only the
# nets on changed cells are routed again (stem 5_rec).
source $::env(SCRIPTS_DIR)/util.tcl
set start_time [clock seconds]
set scripts [file dirname [file normalize [info script]]]
# The flow's libraries at both corners, and the project's SDC in place of the flow's written one
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The floor for this stage, on the same ports as the SDC's
set core [at_mean_arrival clk]
set floor_ports [get_ports {s_axis_wgt_tdata[*] s_axis_wgt_tvalid s_axis_wgt_tlast s_axis_wgt_tuser[*] m_axis_prj_tready
  s_axis_snp_tdata[*] s_axis_snp_tvalid s_axis_snp_tlast s_axis_snp_tuser[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min $::env(RECOVERY_FLOOR) $floor_ports

proc violations {} {
  return [format "setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "Setup recovery, before: [violations]"

remove_fillers
array set before {}
array set nets_of {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  set nets_of([$inst getName]) $names
}
global_route -start_incremental -allow_congestion
set_dont_use $::env(DONT_USE_CELLS)
# Slew on the extracted wires first: the fix stage's repair judged its new nets by estimate, and sign-off of
# m5 read 386 ps at SS on u_weight_west_b.u_main_gate.u_cell_copy/SE, 170 um from the BUFx2 that the fix
# stage had put on that scan enable net.
repair_design -slew_margin $::env(RECOVERY_SLEW_MARGIN) -cap_margin $::env(RECOVERY_SLEW_MARGIN) -verbose
puts "Setup recovery, after slew repair: [violations], [sta::max_slew_violation_count] slew violations"
repair_timing -setup -setup_margin $::env(RECOVERY_SETUP_MARGIN) -skip_gate_cloning -verbose
puts "Setup recovery, after setup repair: [violations]"
repair_timing -hold -hold_margin $::env(RECOVERY_HOLD_MARGIN) -setup_margin 0 -verbose
puts "Setup recovery, after hold repair: [violations]"

set changed_insts {}
set removed {}
array set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now($name) 1
  if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  }
}
foreach name [array names before] {
  if {![info exists now($name)]} {
    lappend removed $name
  }
}

# Only the new and resized cells move.
source $scripts/route_handoff.tcl
source $scripts/stage_edits.tcl
legalize_changed $changed_insts

# ROUTING HAND-OFF
# Nets on changed cells lose their wires, and so do nets that a removed buffer joined (their wires end
# on the removed cell's pins) and nets that cross a changed cell on M1 or M2.
set joined {}
foreach name $removed {
  foreach net_name $nets_of($name) {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend joined $net
    }
  }
}
lassign [hand_off_changed $changed_insts $joined 5_rec] nets guides
puts [format "Setup recovery: %d cells added or resized, %d removed, %d nets to route with %d guides, %.0f s" \
  [llength $changed_insts] [llength $removed] $nets $guides [expr {[clock seconds] - $start_time}]]
