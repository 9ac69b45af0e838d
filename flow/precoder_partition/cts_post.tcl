# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM joins the leaf net, driven by a tree buffer, whose driver is nearest to its clock pin.
global sram_clock_pins
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match "*DF*" [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [list $net $driver]
  }
}
if {![llength $leaves]} {
  utl::error FLW 930 "No leaf nets of the register tree found."
}

foreach entry $sram_clock_pins {
  lassign $entry pin old_net
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "%s/clk on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement
report_clock_latency -clock clk > $::env(REPORTS_DIR)/4_clock_latency.rpt
puts "Mean clock arrival at the registers: [mean_clock_arrival clk slow] ps (slow), [mean_clock_arrival clk fast] ps (fast)"

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
