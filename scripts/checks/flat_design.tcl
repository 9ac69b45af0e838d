set corner $::env(CHECK_CORNER)
set report_dir $::env(CHECK_REPORT_DIR)
set estimate [expr {[info exists ::env(PRC_ESTIMATE)] && $::env(PRC_ESTIMATE) eq "1"}]
set max_unannotated [expr {[info exists ::env(CHECK_MAX_UNANNOTATED)] ? $::env(CHECK_MAX_UNANNOTATED) : 0}]
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5 u_partition_6 u_partition_7}
set failures 0
file mkdir $report_dir
set summary [open $report_dir/$tag.txt w]

# Every key of a run on estimated parasitics starts with "estimate.", so that no reader takes it for a sign-off figure.
proc result {key value} {
  global summary tag estimate
  set key [expr {$estimate ? "estimate.$tag.$key" : "$tag.$key"}]
  puts $summary "$key=$value"
  puts "$key=$value"
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  result failure "$message"
  incr failures
}

proc stop {} {
  global failures summary
  result status [expr {$failures ? "fail" : "pass"}]
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

result parasitics [expr {$estimate ? "estimate" : "extracted"}]

# INPUTS
# Any missing file stops the run, because a flat view without one level's netlist or parasitics is not the design.
set inputs [dict create top_netlist $::env(TOP_NETLIST) partition_netlist $::env(PARTITION_NETLIST) \
  top_spef $::env(TOP_SPEF) partition_spef $::env(PARTITION_SPEF) sdc $::env(TOP_SDC)]
dict for {name path} $inputs {
  set path [string map [list @CORNER@ $corner] $path]
  dict set inputs $name $path
  if {![file readable $path]} {
    fail "$name $path cannot be read"
  }
}
if {$failures} {
  stop
}

# LIBRARIES OF ONE CORNER
# Standard cells first, so that the session's units are ps and fF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set pattern asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_$date.lib*
    set found [glob -nocomplain $lib_dir/$pattern]
    if {[llength $found] != 1} {
      fail "library $pattern matches [llength $found] files"
      stop
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# DESIGN
# The partition netlist defines precoder_partition, so the top links it as a hierarchical instance.
read_verilog [dict get $inputs partition_netlist]
read_verilog [dict get $inputs top_netlist]
# A cell without a Liberty view leaves no network at all, and the timer names it in a warning above.
if {[catch {link_design -no_black_boxes precoder_top}] || [catch {get_cells -hierarchical *} cells]} {
  fail "precoder_top did not link, see the warnings above for cells without a view"
  stop
}
set all_cells [llength $cells]
set hierarchical_cells [llength [get_cells -hierarchical -filter is_hierarchical *]]
result leaf_cells [expr {$all_cells - $hierarchical_cells}]
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "precoder_partition"} {
    fail "$partition is not an instance of precoder_partition"
  }
}
set partition_count [llength [get_cells -filter "ref_name == precoder_partition" *]]
if {$partition_count != 8} {
  fail "$partition_count instances of precoder_partition, expected 8"
}
if {$failures} {
  stop
}

# PARASITICS
if {[catch {read_spef [dict get $inputs top_spef]} message]} {
  fail "top SPEF: $message"
}
foreach partition $partitions {
  if {[catch {read_spef -path $partition [dict get $inputs partition_spef]} message]} {
    fail "partition SPEF at $partition: $message"
  }
}
if {$failures} {
  stop
}

# ANNOTATION
# An unannotated driver without loads (an unused input port) has no wire to extract and is only listed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set loaded {}
set unloaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set loads 1
  if {[llength [get_ports -quiet $name]] == 1 && [llength [get_nets -quiet $name]] == 1} {
    set loads [llength [get_pins -of_objects [get_nets $name]]]
  } elseif {[llength [get_pins -quiet $name]] == 1} {
    set loads [expr {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] - 1}]
  }
  if {$loads > 0} {
    lappend loaded "$name ($section)"
  } else {
    lappend unloaded $name
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation gave no driver counts"
}
result unannotated_loaded_drivers [llength $loaded]
result unannotated_unloaded_drivers [llength $unloaded]
if {[llength $loaded] > $max_unannotated} {
  fail "[llength $loaded] loaded drivers without parasitics (at most $max_unannotated): [lrange $loaded 0 9]"
}

