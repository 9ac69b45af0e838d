# EDITS AFTER THE FIX STAGE
# Shared by the top's stages that follow its fix stage (scripts/setup_recovery.tcl, scripts/clock_sinks.tcl,
# scripts/clock_trim.tcl).
# The fix stage keeps its own copy of the first procedure, since its script is an input of both levels'
# fix stamps.

# Only the cells given move: every other placed cell is LOCKED around the legalizer.
proc legalize_changed {changed_insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $changed_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
}

# The signal nets on the cells given, each once
proc signal_nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# ROUTING HAND-OFF OF AN EDIT
# The signal nets on the changed cells and the extra nets given lose their wires, and so does every net
# whose wires cross a changed cell on M1 or M2; all of them are handed to scripts/route_changed.tcl under
# the stem given (scripts/route_handoff.tcl). Ends the incremental global route that the stage started.
# Returns the number of nets and of guides.
proc hand_off_changed {changed_insts extra_nets stem} {
  set rerouted [signal_nets_of $changed_insts]
  foreach net [concat $extra_nets [nets_over_cells $changed_insts {M1 M2}]] {
    if {[lsearch -exact $rerouted $net] < 0} {
      lappend rerouted $net
    }
  }
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  global_connect
  set guides [write_route_handoff $rerouted $stem]
  return [list [llength $rerouted] $guides]
}
