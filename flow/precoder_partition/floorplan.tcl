source $::env(PROJECT_SCRIPTS)/scan_replace.tcl

# FROZEN OUTLINE
# The outline is fixed at RTL freeze (plan, Floorplan), so that the partition ECO keeps it. It was derived from
# the frozen netlist at 52% utilization; this step reports what the current netlist would need, for comparison.
remove_buffers

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(PARTITION_CORE) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Partition cells %.0f um2, SRAMs %.0f um2: %.1f%% of the frozen core of %.2f x %.2f um" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

set ::env(DIE_AREA) $::env(PARTITION_DIE)
set ::env(CORE_AREA) $::env(PARTITION_CORE)
unset -nocomplain ::env(CORE_UTILIZATION)
