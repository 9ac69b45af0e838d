# EDGES OF THE ROWS
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set spine_bottom 0.0
set spine_top $die_height
set east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "precoder_partition"} {
    continue
  }
  set box [$inst getBBox]
  regexp {(\d+)\D*$} [$inst getName] -> index
  set left($index) [ord::dbu_to_microns [$box xMin]]
  set right($index) [ord::dbu_to_microns [$box xMax]]
  set east [expr {max($east, $right($index))}]
  if {$index < 4} {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set north_channel [expr {($right(1) + $left(2)) / 2}]
set south_channel [expr {($right(5) + $left(6)) / 2}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# CLOCK
# clk enters at the northeast corner, above the east margin that carries the trunk.
set clk_x [expr {floor(($east + $die_width) / 2 / 0.064) * 0.064 + 0.016}]
place_pin -pin_name clk -layer M7 -location [list $clk_x $die_height] -pin_size {0.032 0.256}

# WEIGHTS IN AND OUT
# Both streams take the south edge either side of the south row's middle channel, and reach
# the spine on M7 over partitions 5 and 6.
set_io_pin_constraint -pin_names [ports_matching s_axis_wgt_*] \
  -region [span bottom [expr {$south_channel - 46}] [expr {$south_channel - 1}]]
set_io_pin_constraint -pin_names [ports_matching m_axis_prj_*] \
  -region [span bottom [expr {$south_channel + 1}] [expr {$south_channel + 46}]]

# SNAPSHOTS
set_io_pin_constraint -pin_names [ports_matching s_axis_snp_*] \
  -region [span left [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]]

# APB, SCAN AND THE APB CLOCK
set_io_pin_constraint -pin_names [ports_matching {apb_* scan_* test_mode pclk presetn}] \
  -region [span top [expr {$north_channel - 24}] [expr {$north_channel + 24}]]

# CORE RESET
set_io_pin_constraint -pin_names [ports_matching rst_n] \
  -region [span right [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]]
