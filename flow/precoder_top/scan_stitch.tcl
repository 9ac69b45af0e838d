# SPINE STRETCHES AND THE PCLK CHAIN
# Runs after global placement. The RTL already joins the partition chains through lockup latches, so
# only the top's own scan flops are stitched here: the clk flops at both ends of chains 0 to 7, and the
# pclk flops between scan_in[8] and scan_out[8]. SDFH has only QN, so the data inverts at every stage.
set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
source [file join [file dirname [info script]] scan_clock.tcl]

set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 932 "Scan flop [$inst getName] has no clock."
  }
  switch -- [scan_clock_port $clock_net] {
    clk {
      lappend core_flops [list $inst $x $y]
    }
    pclk {
      lappend bus_flops [list $inst $x $y]
    }
    default {
      utl::error FLW 933 "Scan flop [$inst getName] is clocked from [scan_clock_port $clock_net]."
    }
  }
}
puts "Scan stitch: [llength $core_flops] clk flops, [llength $bus_flops] pclk flops"
if {[llength $core_flops] < 8 || [llength $bus_flops] < 1} {
  utl::error FLW 934 "Too few scan flops for nine chains."
}

# TAIL OF A CHAIN
# Walks back from the scan_out port through the buffers that placement may have added, and stops at
# the port's own input buffer. Returns the net to stitch onto, the pin or port to move off it, and the
# instance that drives the net.
proc scan_tail_point {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 935 "No port $port."
  }
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net $sink ""]
    }
    set inst [$driver getInst]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {![string match BUF* [[$inst getMaster] getName]] || $loads != 1} {
      return [list $net $sink $inst]
    }
    set input [$inst findITerm A]
    set input_net [$input getNet]
    set input_driven 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input_driven 1
      }
    }
    if {!$input_driven} {
      return [list $net $sink $inst]
    }
    set sink $input
    set net $input_net
  }
}

# HEAD OF A CHAIN
# Walks forward from the scan_in port through buffers to the D pin of the entry latch.
proc scan_head_point {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 938 "No connected port $port."
  }
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      utl::error FLW 939 "$port reaches [llength $loads] pins before its entry latch, not 1."
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master]} {
      return $load
    }
    if {![string match BUF* $master]} {
      utl::error FLW 940 "$port reaches $master [$inst getName] before a lockup latch."
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# Nearest neighbour from a start point, which keeps a stretch short without a full tour.
proc scan_order {flops x y} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ordered [lindex $entry 0]
    set x [lindex $entry 1]
    set y [lindex $entry 2]
  }
  return $ordered
}

# Puts the ordered flops on net, and moves sink, a pin or a port, behind the last of them.
proc scan_insert {block net sink flops} {
  set previous $net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [scan_output_net $block $inst]
  }
  $sink disconnect
  $sink connect $previous
}

# LOCKUP LATCHES AT THEIR PARTITION PINS
# Global placement put each latch by the nets that it had then, which the stretches change, and it
# buffers the way from there. Each latch goes next to the partition pin that it feeds or that feeds it,
# and the buffers between the two are taken out: the half cycle from the latch into a partition is
# then short, and the resizer buffers whatever else needs it.
proc scan_remove_buffers {buffers} {
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc scan_latch_pin {latch} {
  set output_net [[$latch findITerm Q] getNet]
  set net $output_net
  set buffers {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "precoder_partition"} {
      if {[llength $buffers]} {
        $load disconnect
        $load connect $output_net
        scan_remove_buffers $buffers
      }
      return $load
    }
    if {![string match BUF* $master]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }

  set input [$latch findITerm D]
  set net [$input getNet]
  set buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "precoder_partition"} {
      if {[llength $buffers]} {
        $input disconnect
        $input connect $net
        scan_remove_buffers $buffers
      }
      return $driver
    }
    if {![string match BUF* $master] || [llength [$net getITerms]] != 2} {
      return ""
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set latch_offset [ord::microns_to_dbu 4.0]
set latches 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [scan_latch_pin $inst]
  if {$pin eq ""} {
    utl::error FLW 941 "Lockup latch [$inst getName] neither feeds nor is fed by a partition."
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {$y > $core_middle ? $y - $latch_offset : $y + $latch_offset}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr latches
}
puts "Scan stitch: $latches lockup latches moved to their partition pins"

# CHAINS 0 TO 7
# Each port of these chains meets a scan flop, because a lockup latch at a port would give half the
# functional port budget away. A chain thus starts with a stretch of spine flops ahead of its entry
# latch and ends with another behind its exit latch. The north half of the clk flops goes to the north
# row's chains and the south half to the south row's. Each half is cut into eight stripes of equal count
# from west to east: the western four give the heads, near the first partition, the eastern four the tails.
set by_y [lsort -integer -decreasing -index 2 $core_flops]
set half [expr {[llength $by_y] / 2}]
set rows [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]]
for {set row 0} {$row < 2} {incr row} {
  set by_x [lsort -integer -index 1 [lindex $rows $row]]
  set count [llength $by_x]
  for {set lane 0} {$lane < 4} {incr lane} {
    set chain [expr {4 * $row + $lane}]
    set head [lrange $by_x [expr {$lane * $count / 8}] [expr {($lane + 1) * $count / 8 - 1}]]
    set tail [lrange $by_x [expr {($lane + 4) * $count / 8}] [expr {($lane + 5) * $count / 8 - 1}]]

    # The head is ordered back from the entry latch, so that its last flop lies next to the latch.
    set entry [scan_head_point $block "scan_in\[$chain\]"]
    lassign [[$entry getInst] getLocation] x y
    scan_insert $block [$entry getNet] $entry [lreverse [scan_order $head $x $y]]

    lassign [scan_tail_point $block "scan_out\[$chain\]"] net sink driver
    if {$driver eq "" || ![string match DLL* [[$driver getMaster] getName]]} {
      utl::error FLW 936 "scan_out\[$chain\] does not come from a lockup latch."
    }
    lassign [$driver getLocation] x y
    scan_insert $block $net $sink [scan_order $tail $x $y]
    puts "Scan chain $chain: [llength $head] clk flops ahead of the partitions, [llength $tail] behind them"
  }
}

# CHAIN 8
lassign [scan_tail_point $block "scan_out\[8\]"] net sink driver
if {$driver ne "" && ![string match BUF* [[$driver getMaster] getName]]} {
  utl::error FLW 937 "scan_out\[8\] does not come from scan_in\[8\]."
}
if {$driver ne ""} {
  lassign [$driver getLocation] x y
} else {
  set box [[$block findBTerm "scan_in\[8\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
}
scan_insert $block $net $sink [scan_order $bus_flops $x $y]
puts "Scan chain 8: [llength $bus_flops] pclk flops"
