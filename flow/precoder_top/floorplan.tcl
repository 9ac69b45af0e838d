# DIE FROM THE PARTITION OUTLINE
set partition [[ord::get_db] findMaster precoder_partition]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set row_height 0.27

# The core is exactly the two rows of partitions and the spine between them, so that top cells
# can only be placed in the spine and the channels. The margins outside it hold pins and wires.
# Partition origins keep to a grid of 0.432 um, which holds both the placement site and the
# M5 pin tracks.
set grid 0.432
set pitch [expr {floor(($partition_width + $::env(PARTITION_CHANNEL)) / $grid) * $grid}]
set spine_rows [expr {round($::env(SPINE_HEIGHT) / $row_height)}]
set core_width [expr {3 * $pitch + $partition_width}]
set core_height [expr {2 * $partition_height + $spine_rows * $row_height}]
set margin_x [expr {ceil($::env(DIE_MARGIN) / $grid) * $grid}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Partition outline %.3f x %.3f um, channels %.3f um, spine %.3f um" \
  $partition_width $partition_height [expr {$pitch - $partition_width}] [expr {$spine_rows * $row_height}]]
puts [format "Top die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
