# ROUTE REPAIR ON THE WHOLE ROUTED BLOCK
# The recheck rounds route their nets in a session that holds every other wire as special wiring, and
# that router does not judge corner-spacing and end-of-line rules against a held wire. In run m9 the
# top's last rounds handed one M2 corner-spacing marker between the same two nets for five rounds, and
# sign-off found it. Here the flow's router reads the routed block with every wire as it stands. The
# nets of REPAIR_NET_FILES lose their wires first. With wires already in place the router works
# incrementally: its first three passes route only the nets that have no wires, judging every rule
# against every wire, and its later passes repair the markers that remain as in the route stage, with
# the nets around a marker routed again. REPAIR_END_ITERATION ends it after the incremental passes, so
# that no other wire moves.
#
# A pin without access point (DRT-1231) stops the router (run m10, in its third pass, on the SI pin of a
# scan flop whose net no stage had changed). The stage then runs again with that pin's net unrouted too:
# REPAIR_PIN_FILE lists such pins, one a line, as the router names them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(SCRIPTS_DIR)/util.tcl
set block [ord::get_db_block]
set start_time [clock seconds]

remove_fillers
# $net loses its wires, once it has global-route guides to be routed again by
set unrouted [dict create]
proc unroute {net what} {
  global unrouted
  if {![llength [$net getGuides]]} {
    utl::error FLW 961 "Net [$net getName] ($what) has no global-route guides."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set unrouted [$net getName] 1
  }
}
if {[info exists ::env(REPAIR_NET_FILES)]} {
  foreach list_file $::env(REPAIR_NET_FILES) {
    set file [open $::env(RESULTS_DIR)/$list_file]
    foreach name [split [string trim [read $file]] "\n"] {
      set name [string map {\\ {}} $name]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 960 "Net $name of $list_file is not in the block."
      }
      unroute $net "of $list_file"
    }
    close $file
  }
}
if {[info exists ::env(REPAIR_PIN_FILE)] && [file exists $::env(REPAIR_PIN_FILE)]} {
  set file [open $::env(REPAIR_PIN_FILE)]
  foreach pin [split [string trim [read $file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 963 "Pin $pin of $::env(REPAIR_PIN_FILE) has no instance in the block."
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 964 "Pin $pin of $::env(REPAIR_PIN_FILE) has no net."
    }
    unroute [$iterm getNet] "at pin $pin"
  }
  close $file
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report $::env(REPORTS_DIR)/5_6_route_repair_drc.rpt
set route_args [list -output_drc $report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
lappend route_args -droute_end_iter $::env(REPAIR_END_ITERATION)
detailed_route {*}$route_args

# Markers in all, and those that name a net that this stage routed
set markers 0
set own 0
set file [open $report]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[string match "srcs:*" $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {[dict exists $unrouted [string map {\\ {}} $name]] || [dict exists $unrouted $name]} {
        incr own
        break
      }
    }
  }
}
close $file
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_6_route_repair_antennas.log]
if {![design_is_routed]} {
  utl::error FLW 962 "The route repair left nets unrouted."
}

# FILL AND RESULT, as scripts/splice_fill.tcl
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {$::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "Route repair: %d nets routed again, %d violations, %d of them on those nets, %d antenna violations, %.0f s" \
  [dict size $unrouted] $markers $own $antennas [expr {[clock seconds] - $start_time}]]
