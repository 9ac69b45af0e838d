read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VSS] ne "NULL"} {
    [$inst findITerm VSS] disconnect
    break
  }
}
clear_global_connect
add_global_connection -net VDD -pin_pattern {^VDD$} -power
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros moved target
$moved setPlacementStatus PLACED
$moved setLocation [[$target getBBox] xMin] [[$target getBBox] yMin]
write_db $::env(DAMAGED_ODB)
