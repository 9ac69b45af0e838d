set tag clock_$::env(CHECK_CORNER)
source [file join [file dirname [info script]] flat_design.tcl]
set max_insertion [expr {[info exists ::env(CHECK_MAX_INSERTION_PS)] ? $::env(CHECK_MAX_INSERTION_PS) : 595}]
set max_skew [expr {[info exists ::env(CHECK_MAX_SKEW_PS)] ? $::env(CHECK_MAX_SKEW_PS) : 100}]

# CONSTRAINTS
# Port budgets play no part in clock arrivals, so the SDC is read without its measure of the tree.
if {[catch {read_sdc [dict get $inputs sdc]} message]} {
  fail "SDC: $message"
  stop
}
set_propagated_clock [all_clocks]

# LATENCY AT EACH SINK
# The latency of a sink is the arrival of the clock's rising source edge at its clock pin, whichever
# edge the sink uses. It holds the source latency, the tree of both levels and the SDC's derates.
proc latency {pin} {
  set found {}

  # Reading one arrival makes the timer find every arrival up to the pin's level.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
          continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {[dict exists $found $clock $side]} {
          set time [expr {$side eq "max" ? max($time, [dict get $found $clock $side]) : min($time, [dict get $found $clock $side])}]
        }
        dict set found $clock $side $time
      }
      $paths finish
    }
  }
  return $found
}

# Clock gates pass the tree on and are no sinks. The SRAMs count among the registers.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend sinks $pin
}
set sram_count [llength [get_cells -hierarchical -filter {ref_name =~ fakeram*} *]]
result sinks [llength $sinks]
result srams $sram_count

set unclocked {}
set arrivals {}
set sram_sinks 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set times [latency $pin]
  if {![dict size $times]} {
    lappend unclocked $name
    continue
  }
  set cell [get_cells -of_objects $pin]
  set group top
  if {[regexp {^(u_partition_\d+)/} $name -> partition]} {
    set group $partition
  }
  set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "flop"}]
  if {$kind eq "sram"} {
    incr sram_sinks
  }
  dict for {clock sides} $times {
    if {![dict exists $sides max] || ![dict exists $sides min]} {
      lappend unclocked $name
      continue
    }
    dict lappend arrivals $clock [list $group $kind [dict get $sides max] [dict get $sides min] $name]
  }
}
result unclocked_sinks [llength $unclocked]
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks get no propagated clock: [lrange $unclocked 0 9]"
}
if {$sram_sinks != $sram_count} {
  fail "$sram_sinks SRAM clock pins among the sinks, but $sram_count SRAMs"
}

# INSERTION DELAY AND SKEW
# Insertion delay is the latest arrival at any sink, and skew the spread of the latest arrivals
# over all sinks of one clock.
proc spread {entries} {
  set latest [lsort -real -index 2 $entries]
  set first [lindex $latest 0]
  set last [lindex $latest end]
  set earliest [lindex [lsort -real -index 3 $entries] 0]
  return [list [lindex $first 2] [lindex $last 2] [lindex $earliest 3] [lindex $first 4] [lindex $last 4]]
}

set report [open $report_dir/$tag.rpt w]
puts $report "Clock insertion delay and skew of precoder_top with eight precoder_partition netlists, $corner corner"
puts $report "Parasitics: [expr {$estimate ? "estimated from placement" : "extracted"}]. Times in ps, latest arrivals unless marked early."
dict for {clock entries} $arrivals {
  lassign [spread $entries] least most early_least first_sink last_sink
  set skew [expr {$most - $least}]
  result $clock.sinks [llength $entries]
  result $clock.insertion_max_ps [format %.1f $most]
  result $clock.insertion_min_ps [format %.1f $least]
  result $clock.early_min_ps [format %.1f $early_least]
  result $clock.skew_ps [format %.1f $skew]
  puts $report "\n$clock: [llength $entries] sinks, latest [format %.1f $most] at $last_sink, earliest latest arrival [format %.1f $least] at $first_sink"
  if {$most > $max_insertion} {
    fail [format "%s insertion delay %.1f ps at %s, limit %s ps" $clock $most $last_sink $max_insertion]
  }
  if {$skew > $max_skew} {
    fail [format "%s skew %.1f ps (%s to %s), limit %s ps" $clock $skew $first_sink $last_sink $max_skew]
  }

  # Spine registers and each partition's flops and SRAMs
  puts $report [format "%-16s %-5s %7s %9s %9s" group kind sinks min max]
  foreach group [concat top $partitions] {
    foreach kind {flop sram} {
      set members [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $entries $kind] $group]
      if {![llength $members]} {
        continue
      }
      lassign [spread $members] least most
      set label [expr {$group eq "top" ? "spine" : $group}]
      result $clock.$label.${kind}_min_ps [format %.1f $least]
      result $clock.$label.${kind}_max_ps [format %.1f $most]
      puts $report [format "%-16s %-5s %7d %9.1f %9.1f" $label $kind [llength $members] $least $most]
    }
  }
}

# PARTITION CLOCK PINS
# The arrival at a partition's clock pin is read at the first cells inside it on that net.
puts $report "\nArrival at each partition's clock pin (first loads inside the partition)"
foreach partition $partitions {
  set net [get_nets -quiet $partition/clk]
  if {[llength $net] != 1} {
    fail "$partition has no net clk"
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  set times {}
  foreach pin $loads {
    set found [latency $pin]
    if {[dict exists $found clk max]} {
      lappend times [dict get $found clk max]
    }
  }
  if {![llength $times] || [llength $times] != [llength $loads]} {
    fail "$partition/clk: [llength $times] of [llength $loads] first loads have a clk arrival"
    continue
  }
  set most [tcl::mathfunc::max {*}$times]
  result clk.$partition.pin_ps [format %.1f $most]
  puts $report [format "%-16s %9.1f ps (%d loads)" $partition/clk $most [llength $loads]]
}
close $report
stop
