# PINS ON THE SPINE EDGE
# The partition is placed R0 in the north row and MX in the south row, so its north edge always faces the spine.
set block [ord::get_db_block]
set die [$block getDieArea]
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ne "clk"} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins -region top:*

# clk on the M5 track nearest the centre of the edge
set clock_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
set clock_y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.192} \
  -location [list $clock_x $clock_y] -force_to_die_boundary
