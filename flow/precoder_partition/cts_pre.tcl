# CLOCK WIRES
# The platform's clock wire estimate is near M2's resistance. The tree runs on M5 and M6, so M5 is a closer guess.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops around them.
# Their clock pins are taken off here and hung on the register tree after it is built.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
puts "Clock pins of [llength $sram_clock_pins] SRAMs taken off the tree"
