# One box of scripts/route_recheck.tcl in a session of its own, since the checker kept its memory from
# box to box (22 GB after two columns of the partition).
read_db $::env(CHECK_BOX_ODB)
set block [ord::get_db_block]

# COARSE GCELLS
# On the platform's 0.57 um gcells the checker reported false markers on single nets (metal spacing and
# end-of-line keep-out on _35832_ and net4847 of the partition, in every round) that sign-off's check of
# the same database did not; on gcells of a few um it reported none there.
set step [ord::microns_to_dbu $::env(CHECK_GCELL)]
set die [$block getDieArea]
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_BOX_REPORT) -marker_name recheck
