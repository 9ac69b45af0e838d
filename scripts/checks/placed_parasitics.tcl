# Parasitics do not depend on the corner, so the slow libraries serve only to set units and pin capacitances.
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps carry no signal pin, and the routed netlist leaves them out as well.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

# NETLIST AND ESTIMATED PARASITICS
write_verilog -remove_cells $physical_only $::env(PLACED_VERILOG)
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
