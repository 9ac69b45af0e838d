# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM joins the leaf net nearest to its clock pin among the leaves of the tree that the tree builder grew
# from its own clock net, so that an SRAM never moves behind another branch's clock gate.
global sram_clock_pins
set block [ord::get_db_block]

proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # Dummy loads of the tree builder drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match "*DF*" $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $sram_clock_pins {
  lassign $entry pin old_net
  set leaves [tree_leaves $old_net]
  if {![llength $leaves]} {
    utl::error FLW 930 "No register leaf under [$old_net getName] for [[$pin getInst] getName]."
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $old_net
  }
  $pin connect $best
  puts [format "%s/clk on %s under %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [$old_net getName] [ord::dbu_to_microns $best_distance]]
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
