# SCAN CHAINS OF THE PLACED TOP
# Each chain is followed from scan_in to scan_out through scan flops, lockup latches, partitions and
# the buffers of placement. A break, a fork, a wrong clock or order, or a flop left out fails the run.
# Standalone it reads SCAN_ODB; as a flow hook it takes the design in memory.
source [file join [file dirname [info script]] scan_clock.tcl]

if {![info exists ::env(SCAN_EXCLUDE)] || $::env(SCAN_EXCLUDE) eq ""} {
  utl::error FLW 950 "SCAN_EXCLUDE is not set."
}
if {[info exists ::env(SCAN_ODB)] && $::env(SCAN_ODB) ne ""} {
  read_db $::env(SCAN_ODB)
}
set block [ord::get_db_block]
set problems {}

# SCAN SINKS OF A NET
# Returns the scan inputs that a net reaches through buffers and inverters: a flop's SI, a latch's D,
# a partition's scan_in or a scan_out port. Functional loads are not followed.
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen([$net getName]) 1
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {$master eq "precoder_partition" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend sinks [list partition $inst $index]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
            if {![info exists seen([$next getName])]} {
              set seen([$next getName]) 1
              lappend queue $next
            }
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
  }
  return $sinks
}

# Returns the elements of one chain, each as {kind name detail}, or an empty list after a problem.
proc scan_trace {block start end} {
  upvar problems problems
  set bterm [$block findBTerm $start]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "$start: no such port, or not connected"
    return {}
  }
  set net [$bterm getNet]
  set elements {}
  set last $start
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend problems "$start: [llength $sinks] scan loads after $last, not 1"
      return {}
    }
    set sink [lindex $sinks 0]
    set kind [lindex $sink 0]
    if {$kind eq "port"} {
      if {[lindex $sink 1] ne $end} {
        lappend problems "$start: ends at [lindex $sink 1], not $end"
        return {}
      }
      return $elements
    }
    set inst [lindex $sink 1]
    set last [$inst getName]
    set key $last
    if {$kind eq "partition"} {
      append key "/scan_in\[[lindex $sink 2]\]"
    }
    if {[info exists ::scan_seen($key)]} {
      lappend problems "$start: passes $key a second time"
      return {}
    }
    set ::scan_seen($key) 1
    switch -- $kind {
      flop {
        set output [$inst findITerm QN]
        set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
        lappend elements [list flop $last $clock]
      }
      latch {
        set output [$inst findITerm Q]
        set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
        lappend elements [list latch $last $clock]
      }
      partition {
        set index [lindex $sink 2]
        set output [$inst findITerm "scan_out\[$index\]"]
        lappend elements [list partition $last $index]
      }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend problems "$start: chain stops at $last"
      return {}
    }
  }
}

# PARTITION CHAINS
# Read from the partition's placed database when one is given, so that the full length can be printed.
set partition_length {}
if {[info exists ::env(PARTITION_ODB)] && $::env(PARTITION_ODB) ne ""} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(PARTITION_ODB)
  set partition_block [[$partition_db getChip] getBlock]
  for {set index 0} {$index < 4} {incr index} {
    set elements [scan_trace $partition_block "scan_in\[$index\]" "scan_out\[$index\]"]
    lappend partition_length [llength $elements]
  }
  array unset ::scan_seen
  array unset ::scan_clock_port
}

# TOP CHAINS
set rows {}
set chained 0
for {set chain 0} {$chain < 9} {incr chain} {
  set elements [scan_trace $block "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {![llength $elements] && $chain < 8} {
    continue
  }
  set pattern ""
  set flops 0
  set latches 0
  set partitions {}
  set expected_clock [expr {$chain < 8 ? "clk" : "pclk"}]
  foreach element $elements {
    lassign $element kind name detail
    switch -- $kind {
      flop {
        append pattern F
        incr flops
        if {$detail ne $expected_clock} {
          lappend problems "scan_in\[$chain\]: $name is clocked from $detail"
        }
      }
      latch {
        append pattern L
        incr latches
        if {$detail ne "clk"} {
          lappend problems "scan_in\[$chain\]: lockup latch $name is clocked from $detail"
        }
      }
      partition {
        append pattern P
        lappend partitions "$name\[$detail\]"
      }
    }
  }
  incr chained $flops

  # Spine flops, the row's partitions in order, each between two lockup latches, then spine flops.
  if {$chain < 8} {
    set expected_partitions {}
    for {set column 0} {$column < 4} {incr column} {
      lappend expected_partitions "u_partition_[expr {4 * ($chain / 4) + $column}]\[[expr {$chain % 4}]\]"
    }
    if {![regexp {^(F+)LPLPLPLPL(F+)$} $pattern -> head tail]} {
      lappend problems "scan_in\[$chain\]: order is not flops, then latch and partition in turn, then flops"
    }
    if {$partitions ne $expected_partitions} {
      lappend problems "scan_in\[$chain\]: passes $partitions, not $expected_partitions"
    }
  } elseif {![regexp {^F+$} $pattern]} {
    lappend problems "scan_in\[8\]: holds no pclk flop, or something other than flops"
  }

  set length $flops
  set detail "-"
  if {[llength $partition_length] && $chain < 8} {
    set detail 0
    foreach part $partitions {
      regexp {\[(\d+)\]$} $part -> index
      incr detail [lindex $partition_length $index]
    }
    incr length $detail
  }
  lappend rows [list $chain [llength $partitions] $latches $flops $detail $length]
}

# LEFT OUT
# Every scan flop must be in a chain, and every other flop or latch must be one that SCAN_EXCLUDE keeps out.
set scan_flops 0
set kept_out 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![info exists ::scan_seen($name)]} {
      lappend problems "scan flop $name is in no chain"
    }
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern $name]} {
        lappend problems "scan flop $name should be kept out of the chains"
      }
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![info exists ::scan_seen($name)]} {
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded && ![string match DLL* $master]} {
      incr kept_out
    } else {
      lappend problems "$master $name is not a scan flop and is in no chain"
    }
  }
}

puts [format "%-6s %10s %8s %10s %16s %8s" chain partitions latches "top flops" "partition flops" length]
foreach row $rows {
  puts [format "%-6s %10s %8s %10s %16s %8s" {*}$row]
}
if {[llength $partition_length]} {
  puts "Partition chains 0 to 3: [join $partition_length {, }] flops"
}
puts "Top scan flops $scan_flops, of which $chained in chains; $kept_out flops kept out"

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "FAIL: $problem"
  }
  if {[llength $problems] > 20} {
    puts "FAIL: [expr {[llength $problems] - 20}] more"
  }
  utl::error FLW 951 "[llength $problems] scan chain problems."
}
puts "PASS: 9 chains"
