# CONSTRAINTS AS WRITTEN
# The SDC is read again into a file, so that a name that matches nothing stops the flow.
set sdc_log $::env(REPORTS_DIR)/3_sdc_read.log
sta::redirect_file_begin $sdc_log
read_sdc $::env(PARTITION_SDC)
sta::redirect_file_end
set sdc_file [open $sdc_log]
set sdc_messages [read $sdc_file]
close $sdc_file
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  utl::error FLW 940 "The constraints name something that does not exist: $unmatched"
}

set unconstrained_log $::env(REPORTS_DIR)/3_unconstrained.log
check_setup -unconstrained_endpoints > $unconstrained_log
if {[file size $unconstrained_log] > 0} {
  utl::error FLW 941 "Unconstrained endpoints, see $unconstrained_log."
}

# SUPPLIES AND MACROS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 942 "Macro [$inst getName] is not fixed inside the core."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 943 "Macros [$inst getName] and [$other getName] overlap."
    }
  }
  lappend macros $inst
}
set placement_errors [check_placement]
if {$placement_errors > 0} {
  utl::error FLW 944 "check_placement found $placement_errors violations."
}

# TIMING AT THE SLOW CORNER
foreach {corner check} {slow max fast min} {
  set corner_worst ""
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$corner_worst eq "" || $slack < $corner_worst} {
      set corner_worst $slack
    }
  }
  puts "Worst $check slack at the $corner corner: $corner_worst ps"
}
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow \
  > $::env(REPORTS_DIR)/3_worst_paths.rpt
sta::redirect_file_begin $::env(REPORTS_DIR)/3_cell_usage.rpt
report_cell_usage
sta::redirect_file_end

# Worst endpoints by module, two levels down
array set worst {}
array set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -corner slow] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set module [join [lrange [split $endpoint /] 0 1] /]
  if {[llength [split $endpoint /]] <= 2} {
    set module "(top)"
  }
  set slack [get_property $path slack]
  if {![info exists worst($module)] || $slack < $worst($module)} {
    set worst($module) $slack
  }
  incr count($module)
}
puts "Failing setup endpoints by module (slow corner)"
foreach module [lsort [array names worst]] {
  puts [format "  %-40s %5d endpoints, worst %8.1f ps" $module $count($module) $worst($module)]
}
