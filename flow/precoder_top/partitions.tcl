# PARTITIONS BY QUERY
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "precoder_partition"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 1 "Expected 8 instances of precoder_partition, found [llength $partitions]"
}
set partitions [lsort -integer -index 0 $partitions]

# PIN EDGE OF THE PARTITION
# The rows must face the spine with their pin edges, so the orientation follows the edge
# that holds the abstract's signal pins.
set master [[lindex $partitions 0 1] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set pin_y 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
    continue
  }
  set box [$mterm getBBox]
  set pin_y [expr {$pin_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  incr pin_count
}
set pins_north [expr {$pin_y / $pin_count > $partition_height / 2}]
if {$pins_north} {
  set north_orient MX
  set south_orient R0
} else {
  set north_orient R0
  set south_orient MX
}
puts "Partition pins on its [expr {$pins_north ? {north} : {south}}] edge: north row $north_orient, south row $south_orient"

# ROWS AND CHANNELS
# The core holds the partition rows and the spine, and the channel pitch keeps to the grid of
# the floorplan step.
set grid 0.432
set core [$block getCoreArea]
set pitch [expr {floor(($partition_width + $::env(PARTITION_CHANNEL)) / $grid) * $grid}]
set west [ord::dbu_to_microns [$core xMin]]
set south_y [ord::dbu_to_microns [$core yMin]]
set north_y [expr {[ord::dbu_to_microns [$core yMax]] - $partition_height}]

foreach entry $partitions {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [expr {$west + $column * $pitch}]
  if {$index < 4} {
    set y $north_y
    set orient $north_orient
  } else {
    set y $south_y
    set orient $south_orient
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

