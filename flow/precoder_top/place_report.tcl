# CONSTRAINTS AS WRITTEN
# The SDC is read again into a file, so that a name that matches nothing stops the flow.
set sdc_log $::env(REPORTS_DIR)/3_sdc_read.log
sta::redirect_file_begin $sdc_log
read_sdc $::env(TOP_SDC)
sta::redirect_file_end
set sdc_file [open $sdc_log]
set sdc_messages [read $sdc_file]
close $sdc_file
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  utl::error FLW 960 "The constraints name something that does not exist: $unmatched"
}

set unconstrained_log $::env(REPORTS_DIR)/3_unconstrained.log
check_setup -unconstrained_endpoints > $unconstrained_log
if {[file size $unconstrained_log] > 0} {
  utl::error FLW 961 "Unconstrained endpoints, see $unconstrained_log."
}

# SUPPLIES
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# PARTITIONS
# Each partition is fixed inside the core, overlaps no other, and has its clock pin on the
# edge that faces the spine.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spine_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "precoder_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 962 "Partition [$inst getName] is not fixed inside the core."
  }
  foreach other $partitions {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 963 "Partitions [$inst getName] and [$other getName] overlap."
    }
  }
  set clock_box [[$inst findITerm clk] getBBox]
  set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  set inner_edge [expr {[$box yMin] > $spine_middle ? [$box yMin] : [$box yMax]}]
  if {abs($clock_y - $inner_edge) > [ord::microns_to_dbu 1.0]} {
    utl::error FLW 964 "Partition [$inst getName] does not face the spine with its pins."
  }
  lappend partitions $inst
}
if {[llength $partitions] != 8} {
  utl::error FLW 965 "Expected 8 partitions, found [llength $partitions]."
}
set placement_errors [check_placement]
if {$placement_errors > 0} {
  utl::error FLW 966 "check_placement found $placement_errors violations."
}

# GLOBAL PLACEMENT OVERFLOW
set overflow "unknown"
set gpl_log [open $::env(LOG_DIR)/3_3_place_gp.log]
foreach line [split [read $gpl_log] "\n"] {
  if {[regexp {^\s*\d+\s*\|\s*([0-9.]+)\s*\|} $line -> value]} {
    set overflow $value
  }
}
close $gpl_log
puts "Global placement final overflow $overflow"

# TIMING AT THE SLOW CORNER
foreach {corner check} {slow max fast min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts "Worst $check slack at the $corner corner: $worst ps"
}
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow \
  > $::env(REPORTS_DIR)/3_worst_paths.rpt
sta::redirect_file_begin $::env(REPORTS_DIR)/3_cell_usage.rpt
report_cell_usage
sta::redirect_file_end
