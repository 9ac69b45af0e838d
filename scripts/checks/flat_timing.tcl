set mode $::env(CHECK_MODE)
set tag ${mode}_$::env(CHECK_CORNER)
source [file join [file dirname [info script]] flat_design.tcl]

# CONSTRAINTS
# Propagated clocks make the SDC's port budgets count from the mean arrival at the registers of both levels.
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
  fail "CHECK_CLOCKS is $clocks, not propagated or ideal"
  stop
}
if {$clocks eq "ideal" && !$estimate} {
  fail "ideal clocks are allowed only with estimated parasitics"
  stop
}
result clocks $clocks
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc [dict get $inputs sdc]} message]} {
  fail "SDC: $message"
  stop
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# SRAM DERATE
# The SRAMs have a typical view only. The top's constraints do not name them, so the partition's
# 10% derate on them is applied here as well.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# FIGURES
proc measure {key command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    fail "$key: no figure in '[string trim $text]'"
    return ""
  }
  result $key $value
  return $value
}

proc worst_crossing {side} {
  global boundary
  set worst ""
  foreach path_end [find_timing_paths -through $boundary -path_delay $side -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
set report [open $report_dir/$tag.rpt w]
puts $report "Flat timing of precoder_top with eight precoder_partition netlists, $mode mode, $corner corner"
puts $report "Parasitics: [expr {$estimate ? "estimated from placement" : "extracted"}], clocks $clocks"
close $report
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side $checks {
  set name [dict get {max setup min hold} $side]
  set worst [measure ${name}_worst_slack_ps "report_worst_slack -$side -digits 2" {worst slack \S+ (-?[0-9.]+)}]
  measure ${name}_tns_ps "report_tns -$side -digits 2" {tns \S+ (-?[0-9.]+)}
  set violations [sta::endpoint_violation_count $side]
  result ${name}_violations $violations
  if {$violations > 0 || ($worst ne "" && $worst < 0)} {
    fail "$name: $violations endpoints violated, worst slack $worst ps"
  }

  set crossing [worst_crossing $side]
  if {$crossing eq ""} {
    fail "$name: no path crosses a partition boundary"
  } else {
    result ${name}_boundary_worst_slack_ps [format %.2f $crossing]
  }

  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 2 \
    >> $report_dir/$tag.rpt
  report_checks -path_delay $side -fields {slew cap input_pin net} -digits 2 >> $report_dir/$tag.rpt
  report_checks -through $boundary -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 2 >> $report_dir/$tag.rpt
  report_checks -through $boundary -path_delay $side -fields {slew cap input_pin net} -digits 2 \
    >> $report_dir/$tag.rpt
}
stop
