set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES OF ONE CORNER
foreach vt {L R SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner_tag}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# DESIGN
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  # A database with its clock tree (VIEW_PROPAGATED) gives the tree's latency to the model.
  estimate_parasitics -placement
  if {[info exists ::env(VIEW_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
  }
}

# VIEWS
# The model would otherwise hold the clock's source latency.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/precoder_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/precoder_partition.lef
}
