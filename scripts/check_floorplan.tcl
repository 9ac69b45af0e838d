read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set top_layer [[ord::get_db_tech] findLayer M6]
if {[dict get $settings MAX_ROUTING_LAYER] ne "M6"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M6"
}
set target [dict get $settings FLOORPLAN_UTILIZATION]

# UTILIZATION
# The core was sized for 52% with the scan flops in. Taps, port buffers and repair may add a few points.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization %.1f%% of %.0f um2 (%.2f x %.2f um)" $utilization $core_area [um [$core dx]] [um [$core dy]]]
if {$utilization < $target - 2 || $utilization > $target + 5} {
  fail [format "utilization %.1f%% outside %d%% - 2 to + 5 points" $utilization $target]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 5} {
  fail "[llength $macros] SRAMs, expected 5"
}

set edge_gap 14.0
set site_width 0.054
set halo [dict get $settings MACRO_ROWS_HALO_X]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set gaps [list [expr {[um [$box xMin]] - [um [$core xMin]]}] [expr {[um [$core xMax]] - [um [$box xMax]]}] \
    [expr {[um [$box yMin]] - [um [$core yMin]]}] [expr {[um [$core yMax]] - [um [$box yMax]]}]]
  foreach gap $gaps side {west east south north} {
    if {$gap < -0.001 || ($gap > $site_width && $gap < $edge_gap)} {
      fail [format "%s is %.2f um from the core's %s edge, neither flush nor %.0f um away" $name $gap $side $edge_gap]
    }
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is [$inst getOrient], so its pins are not on a vertical edge facing a channel"
  }

  # Keep-out: no row and no cell within the halo
  set margin [ord::microns_to_dbu $halo]
  set keep_left [expr {[$box xMin] - $margin}]
  set keep_right [expr {[$box xMax] + $margin}]
  set keep_bottom [expr {[$box yMin] - $margin}]
  set keep_top [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_right && $keep_left < [$row_box xMax]
        && [$row_box yMin] < $keep_top && $keep_bottom < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}

# Pairs: each pair's pin edges face one channel of at least 12 um, covariance west and weights east
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach pair {u_cov_* u_wgt_*} half {west east} {
  set members {}
  foreach inst $macros {
    if {[string match "${pair}u_ram" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] != 2} {
    fail "pair $pair has [llength $members] SRAMs"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "pair $pair: pin edges do not face each other ([$west getOrient], [$east getOrient])"
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < 12.0} {
    fail [format "pair %s: channel %.2f um, less than 12 um" $pair $channel]
  }
  foreach inst $members {
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    if {($half eq "west") != ($centre < $core_middle)} {
      fail "[$inst getName] is not in the $half half"
    }
  }
  puts [format "Pair %s: channel %.2f um" $pair $channel]
}

# Every SRAM stands on the south edge, away from the spine, and the basis SRAM halfway between the pairs.
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    fail [format "%s is %.2f um above the south edge of the core" [$inst getName] [um [expr {[$box yMin] - [$core yMin]}]]]
  }
  if {[string match "u_basis*" [$inst getName]]} {
    set off_x [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $core_middle)}]]
    if {$off_x > 0.1 * [um [$core dx]]} {
      fail [format "basis SRAM %.1f um from the middle of the south edge" $off_x]
    }
  }
}

# PINS
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "pin $name on [$layer getName], above M6"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M6"} {
          fail "supply pin $name on [$layer getName], not M6"
        }
        continue
      }
      if {[$box yMax] != [$die yMax]} {
        fail "pin $name is not on the north edge"
      }
      if {$name eq "clk"} {
        set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
        if {$offset > 1.0} {
          fail [format "clk is %.2f um from the centre of the north edge" $offset]
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in through SI and QN, across any buffers that repair added, to scan_out.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr flops
  }
}

array set on_chain {}
set chain_count [dict get $settings SCAN_CHAINS]
for {set c 0} {$c < $chain_count} {incr c} {
  set bterm [$block findBTerm "scan_in\[$c\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$c\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $c breaks after $length flops at net [$net getName] ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match "*dbBTerm*" $load]} {
      if {[$load getName] ne "scan_out\[$c\]"} {
        fail "chain $c ends at [$load getName]"
      }
      set ended 1
      continue
    }
    set inst [$load getInst]
    if {[info exists on_chain([$inst getName])]} {
      fail "[$inst getName] is on chains $on_chain([$inst getName]) and $c"
      break
    }
    set on_chain([$inst getName]) $c
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $c: [$inst getName] has no output net"
      break
    }
  }
  puts "Chain $c: $length flops"
}
set chained [array size on_chain]
if {$chained != $flops} {
  fail "$chained of $flops flops are on a chain"
}
puts "Scan: $chained of $flops flops on $chain_count chains"

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: pass"
