source $::env(SCRIPTS_DIR)/util.tcl
set start_time [clock seconds]

# ROUTING OF CHANGED NETS
# A stage that changed a routed database (the partition ECO, a level's fix stage) hands over its block as
# DEF, the names of the nets it changed and their global-route guides, under the stem ROUTE_STEM.
#
# SCRATCH DESIGN
# The router rips up and reroutes every regular wire that it reads. Here every net that the stage left
# alone becomes special, with its shapes as special wires, so that the router holds them as fixed
# shapes and routes the changed nets only. The block is read from DEF, because the router crashes on
# a database from read_db that is changed this way.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/${::env(ROUTE_STEM)}.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set file [open $::env(RESULTS_DIR)/${::env(ROUTE_STEM)}_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 970 "Changed net $name is not in the DEF."
  }
  dict set changed $name 1
}
close $file

# WINDOW
# With ROUTE_WINDOW (um), held wires farther than that from every guide of the changed nets are left out
# of this session: the router's first two passes visit the whole die, 12 of the top's 25 minutes for
# 81 nets. Without it every held wire stays.
set bin [ord::microns_to_dbu 10]
set near [dict create]
if {[info exists ::env(ROUTE_WINDOW)]} {
  set reach [ord::microns_to_dbu $::env(ROUTE_WINDOW)]
  set file [open $::env(RESULTS_DIR)/${::env(ROUTE_STEM)}_guides.txt]
  while {[gets $file line] >= 0} {
    lassign $line - - - x1 y1 x2 y2
    for {set x [expr {($x1 - $reach) / $bin}]} {$x <= ($x2 + $reach) / $bin} {incr x} {
      for {set y [expr {($y1 - $reach) / $bin}]} {$y <= ($y2 + $reach) / $bin} {incr y} {
        dict set near "$x $y" 1
      }
    }
  }
  close $file
}
proc in_window {shape} {
  global bin near
  if {![dict size $near]} {
    return 1
  }
  for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin} {incr x} {
    for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} {
      if {[dict exists $near "$x $y"]} {
        return 1
      }
    }
  }
  return 0
}

# HELD NETS
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

set held 0
set held_shapes 0
set left_out 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![in_window $shape]} {
          incr left_out
          continue
        }
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special_wire [shape_via $shape] $x $y NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Held nets: $held made special with $held_shapes shapes, $left_out shapes outside the window left out"

# GUIDES
# The guides of the stage's incremental global route, with their via layers and pin flags
set guides 0
set file [open $::env(RESULTS_DIR)/${::env(ROUTE_STEM)}_guides.txt]
while {[gets $file line] >= 0} {
  lassign $line name layer via_layer x1 y1 x2 y2 congested to_term jumper
  set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
  $guide setIsConnectedToTerm $to_term
  $guide setIsJumper $jumper
  incr guides
}
close $file
puts "Guides: $guides for [dict size $changed] changed nets"

# BLOCKAGES AT EARLIER MARKERS
# A recheck round (scripts/route_recheck.tcl) lists the markers that the router's checker found between a
# changed and a held wire, a rule that this session does not judge against special wiring. Each becomes
# a routing blockage, so that the net routed again keeps clear of the place.
set blocked 0
if {[info exists ::env(ROUTE_BLOCKAGES)]} {
  foreach blockage_file $::env(ROUTE_BLOCKAGES) {
    set file [open $::env(RESULTS_DIR)/$blockage_file]
    while {[gets $file line] >= 0} {
      lassign $line layer x1 y1 x2 y2
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
      incr blocked
    }
    close $file
  }
}
puts "Blockages: $blocked at earlier markers"

# DETAILED ROUTING
# DEF does not carry the routing layers that the database keeps, and without them the router used
# M7 to M9 as well.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The flow's arguments, without the repair of power vias, which would change the scratch copy alone
set route_args [list -output_drc $::env(REPORTS_DIR)/${::env(ROUTE_STEM)}_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# ROUTE_ARGS adds the stage's own arguments, such as -droute_end_iter 1.
if {[info exists ::env(ROUTE_ARGS)]} {
  lappend route_args {*}$::env(ROUTE_ARGS)
}
detailed_route {*}$route_args

# Markers and antennas count the changed nets alone, since the held nets are special now.
proc marker_count {report} {
  set markers 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  return $markers
}
set markers [marker_count $::env(REPORTS_DIR)/${::env(ROUTE_STEM)}_route_drc.rpt]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${::env(ROUTE_STEM)}_route_antennas.log]

set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set unrouted 0
set above_top 0
dict for {name -} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[shape_via $shape] getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr above_top
      }
    }
  }
}
if {$above_top} {
  utl::error FLW 975 "$above_top shapes of the changed nets lie above $::env(MAX_ROUTING_LAYER)."
}
write_db $::env(RESULTS_DIR)/${::env(ROUTE_STEM)}_route.odb

set file [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $file] -> peak_kb
close $file
puts [format "Changed-net routing: %d changed nets, %d unrouted, %d violations, %d antenna violations, %.0f s, peak memory %.1f GB" \
  [dict size $changed] $unrouted $markers $antennas [expr {[clock seconds] - $start_time}] [expr {$peak_kb / 1048576.0}]]
