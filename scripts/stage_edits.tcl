# EDITS AFTER THE FIX STAGE
# Shared by the top's stages that follow its fix stage (scripts/setup_recovery.tcl, scripts/clock_sinks.tcl).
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
