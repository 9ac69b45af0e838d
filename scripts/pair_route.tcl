# PAIR ROUND
# A recheck round routes one net of each marker again, with a blockage over the marker. Where a marker
# lies between two pins of one cell, neither net can keep clear of that blockage, and the rounds hand the
# marker from one net to the other (run e10: corner spacing on M2 between pins B and C of the OA211x2
# _88765_, at the same place after rounds 7 to 10, each routing one of its two nets against the earlier
# blockages over both pins' access). Here, after the check of the stem ROUTE_STEM has written its
# hand-off, every net that its markers name loses its wires, and the hand-off is written again with all
# of them, for scripts/route_changed.tcl to route together without blockages.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/route_handoff.tcl
set stem $::env(ROUTE_STEM)
load_design ${stem}.odb ${stem}.sdc
set block [ord::get_db_block]

set names [dict create]
set file [open $::env(RESULTS_DIR)/${stem}_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set names $name 1
}
close $file
set chosen [dict size $names]

# The check's report names each marker's nets as net:NAME.
set file [open $::env(REPORTS_DIR)/${stem}_check.rpt]
set report [read $file]
close $file
foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
  dict set names $name 1
}

set nets {}
set destroyed 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 990 "Net $name at a marker is not a signal net of the block."
  }
  if {![llength [$net getGuides]]} {
    utl::error FLW 991 "Net $name at a marker has no global-route guides."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  lappend nets $net
}
set guides [write_route_handoff $nets $stem]
puts [format "Pair round %s: %d nets chosen by the check, %d nets at its markers in all, %d more lost their wires, %d guides" \
  $stem $chosen [llength $nets] $destroyed $guides]
