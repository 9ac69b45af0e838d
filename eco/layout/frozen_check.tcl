set parasitics $::env(ECO_CHECK_PARASITICS)
if {$parasitics ne ""} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_ODB)
set frozen [[$frozen_db getChip] getBlock]
set prefix "$::env(ECO_STAGE_PATH)/"
set failures {}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# OUTLINE
foreach {what method} {die getDieArea core getCoreArea} {
  if {[box_text [$frozen $method]] ne [box_text [$block $method]]} {
    lappend failures "$what area [box_text [$frozen $method]] became [box_text [$block $method]]"
  }
}
set frozen_rows {}
foreach row [$frozen getRows] {
  lappend frozen_rows "[$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount]"
}
set rows {}
foreach row [$block getRows] {
  lappend rows "[$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount]"
}
if {[lsort $frozen_rows] ne [lsort $rows]} {
  lappend failures "the rows changed"
}

# PINS
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
    }
  }
  return [lsort $shapes]
}
set pin_changes 0
foreach bterm [$frozen getBTerms] {
  set name [$bterm getName]
  set eco_bterm [$block findBTerm $name]
  if {$eco_bterm eq "NULL"} {
    lappend failures "pin $name is gone"
    incr pin_changes
  } elseif {[pin_shapes $bterm] ne [pin_shapes $eco_bterm] || [$bterm getIoType] ne [$eco_bterm getIoType]} {
    lappend failures "pin $name changed: [pin_shapes $bterm] became [pin_shapes $eco_bterm]"
    incr pin_changes
  }
}
if {[llength [$block getBTerms]] != [llength [$frozen getBTerms]]} {
  lappend failures "[llength [$frozen getBTerms]] pins became [llength [$block getBTerms]]"
}

# CELLS
# Fillers are placed anew after routing, so they are left out. The stage's cells are all replaced.
# Every other frozen cell keeps its master, place and orientation.
set fence [lindex [[[$frozen findGroup output_stage] getRegion] getBoundaries] 0]
set eco_group [$block findGroup output_stage]
if {$eco_group eq "NULL" || [box_text [lindex [[$eco_group getRegion] getBoundaries] 0]] ne [box_text $fence]} {
  lappend failures "the output_stage fence changed"
}
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
# Frozen cells of drive 1 that the ECO grew in place, by name. Each keeps its place and function.
set resized_by_name [dict create]
if {[info exists ::env(ECO_CHECK_RESIZED)] && [file exists $::env(ECO_CHECK_RESIZED)]} {
  set file [open $::env(ECO_CHECK_RESIZED)]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set resized_by_name $name 1
  }
  close $file
}
proc cell_function {master} {
  regsub {x\d+[a-z]*_ASAP7.*$} $master {} function
  return $function
}
set resized_in_place 0
set removed 0
set removed_outside {}
set moved {}
set resized {}
foreach inst [$frozen getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  set eco_inst [$block findInst $name]
  if {[string first $prefix $name] == 0} {
    incr removed
    continue
  }
  if {$eco_inst eq "NULL"} {
    incr removed
    lappend removed_outside $name
    continue
  }
  set master [[$inst getMaster] getName]
  set eco_master [[$eco_inst getMaster] getName]
  if {$master ne $eco_master} {
    if {[dict exists $resized_by_name $name] && [cell_function $master] eq [cell_function $eco_master]} {
      incr resized_in_place
    } else {
      lappend resized "$name $master -> $eco_master"
    }
  }
  if {[$inst getLocation] ne [$eco_inst getLocation] || [$inst getOrient] ne [$eco_inst getOrient]} {
    lappend moved "$name [$inst getLocation] [$inst getOrient] -> [$eco_inst getLocation] [$eco_inst getOrient]"
  }
}
set added 0
set outside_fence {}
foreach inst [$block getInsts] {
  set under_path [expr {[string first $prefix [$inst getName]] == 0}]
  if {[is_filler $inst] || (!$under_path && [$frozen findInst [$inst getName]] ne "NULL")} {
    continue
  }
  incr added
  set box [$inst getBBox]
  if {!$under_path || [$box xMin] < [$fence xMin] || [$box yMin] < [$fence yMin]
      || [$box xMax] > [$fence xMax] || [$box yMax] > [$fence yMax]} {
    lappend outside_fence "[$inst getName] at [box_text $box]"
  }
}
foreach {list what} [list $moved "frozen cells moved" $resized "frozen cells resized" \
    $outside_fence "new cells outside the fence or the stage's path"] {
  if {[llength $list]} {
    lappend failures "[llength $list] $what, such as [lindex $list 0]"
  }
}

# WIRES
# A net that reaches no cell of the stage and keeps its pins must keep its frozen wire exactly, unless the
# ECO routed it again by name: a held net over a new cell, or one at a marker of the recheck rounds.
set listed [dict create]
foreach list_file [expr {[info exists ::env(ECO_CHECK_NET_FILES)] ? $::env(ECO_CHECK_NET_FILES) : ""}] {
  set file [open $list_file]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set listed $name 1
  }
  close $file
}
proc pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc same_wire {wire other} {
  if {$wire eq "NULL" || $other eq "NULL"} {
    return [expr {$wire eq $other}]
  }
  if {[$wire length] != [$other length]} {
    return 0
  }
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {[$wire getOpcode $index] != [$other getOpcode $index] || [$wire getData $index] != [$other getData $index]} {
      return 0
    }
  }
  return 1
}
set held 0
set held_wires 0
set wire_changes {}
set listed_changes 0
foreach net [$frozen getNets] {
  set eco_net [$block findNet [$net getName]]
  if {[$net isSpecial] || $eco_net eq "NULL"} {
    continue
  }
  set pins [pin_names $net]
  if {[lsearch -glob $pins "$prefix*"] >= 0 || $pins ne [pin_names $eco_net]} {
    continue
  }
  incr held
  if {[$net getWire] ne "NULL"} {
    incr held_wires
  }
  if {[same_wire [$net getWire] [$eco_net getWire]]} {
    continue
  }
  if {[dict exists $listed [$net getName]] && [$eco_net getWire] ne "NULL"} {
    incr listed_changes
  } else {
    lappend wire_changes [$net getName]
  }
}
puts "Held nets: $held keep their pins, $held_wires of them with wires, $listed_changes wires routed again by name,\
  [llength $wire_changes] other wires changed"
if {[llength $wire_changes]} {
  lappend failures "[llength $wire_changes] nets outside the ECO changed their wires, such as [lindex $wire_changes 0]"
}

set rerouted [odb::dbIntProperty_find $block eco_rerouted_nets]
if {$rerouted eq "NULL"} {
  lappend failures "the database holds no count of rerouted nets, so it did not come from the ECO script"
}

if {[llength $removed_outside]} {
  puts "Frozen cells removed outside $prefix: [join $removed_outside {, }]"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}

# TIMING
# The result's own extracted parasitics, read once for each corner. A result that has global routes
# only is timed with their estimate.
if {$parasitics eq ""} {
  utl::error FLW 960 "No parasitics for the ECO's timing."
}
read_sdc $::env(ECO_CHECK_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "global_routing"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set basis "global route estimate"
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
  set basis "extracted"
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

# Paths that start or end at the stage's flops
set clock_pins {}
set data_pins {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend clock_pins [sta::find_pin "[$inst getName]/CLK"]
    lappend data_pins [sta::find_pin "[$inst getName]/D"]
  }
}
foreach delay {max min} {
  set stage($delay) 1e30
  foreach direction {-from -to} pins [list $clock_pins $data_pins] {
    foreach path [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1] {
      set stage($delay) [expr {min($stage($delay), [$path slack] * 1e12)}]
    }
  }
}
puts [format "ECO %s: %d cells removed, %d cells added, %d nets rerouted, worst setup %.1f ps (stage %.1f), worst hold %.1f ps (stage %.1f), %s, %d frozen cells moved, %d frozen cells removed outside the stage, %d frozen cells resized in place by name" \
  $::env(ECO_STAGE_PATH) $removed $added [$rerouted getValue] $setup $stage(max) $hold $stage(min) $basis \
  [llength $moved] [llength $removed_outside] $resized_in_place]
