# SPLICE AND FILL
# The changed nets of a stage (ROUTE_STEM) take their wires from scripts/route_changed.tcl's session;
# every other net keeps its own. With ROUTE_DETAILED = 0 the stage stops at global routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_STEM).odb $::env(ROUTE_STEM).sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# WIRE CODEC
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set ::op($name) [set ::odb::dbWireDecoder_$name]
}

proc rule_name {rule} {
  return "[[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]"
}

# A RECT keeps its four deltas at its own index of the wire's data.
proc rect_deltas {wire index} {
  set deltas {}
  for {set offset 0} {$offset < 4} {incr offset} {
    lappend deltas [$wire getData [expr {$index + $offset}]]
  }
  return $deltas
}

# The wire as text, by layer, via and rule names, which two databases share
proc wire_text {wire} {
  global op
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {[set code [$decoder next]] != $op(END_DECODE)} {
    lappend text $code
    if {$code in [list $op(PATH) $op(SHORT) $op(VWIRE)]} {
      lappend text [[$decoder getLayer] getName] [$decoder getWireType]
    } elseif {$code == $op(JUNCTION)} {
      lappend text [$decoder getWireType]
    } elseif {$code == $op(POINT)} {
      lappend text {*}[$decoder getPoint]
    } elseif {$code == $op(POINT_EXT)} {
      lappend text {*}[$decoder getPoint_ext]
    } elseif {$code == $op(VIA)} {
      lappend text [[$decoder getVia] getName]
    } elseif {$code == $op(TECH_VIA)} {
      lappend text [[$decoder getTechVia] getName]
    } elseif {$code == $op(RECT)} {
      lappend text {*}[rect_deltas $wire [$decoder getJunctionId]]
    } elseif {$code == $op(RULE)} {
      lappend text [rule_name [$decoder getRule]]
    } elseif {$code == $op(ITERM)} {
      set iterm [$decoder getITerm]
      lappend text [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    } elseif {$code == $op(BTERM)} {
      lappend text [[$decoder getBTerm] getName]
    }
  }
  return $text
}

# Copies a wire of another database onto a net of this block. A junction's own point follows its
# JUNCTION code, and the encoder writes it itself.
proc copy_wire {source net} {
  global op block tech
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $net]
  set junction [dict create]
  while {[set code [$decoder next]] != $op(END_DECODE)} {
    if {$code in [list $op(PATH) $op(SHORT) $op(VWIRE) $op(JUNCTION)]} {
      set type [$decoder getWireType]
      if {$code != $op(JUNCTION)} {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
      }
      if {$code != $op(PATH)} {
        set from [dict get $junction [$decoder getJunctionValue]]
      }
      set rule {}
      if {[$decoder peek] == $op(RULE)} {
        $decoder next
        lassign [rule_name [$decoder getRule]] definition_name layer_name
        set definition [$block findNonDefaultRule $definition_name]
        if {$definition eq "NULL"} {
          set definition [$tech findNonDefaultRule $definition_name]
        }
        set rule [$definition getLayerRule [$tech findLayer $layer_name]]
      }
      if {$code == $op(PATH)} {
        $encoder newPath $layer $type {*}$rule
      } elseif {$code == $op(SHORT)} {
        $encoder newPathShort $from $layer $type {*}$rule
      } elseif {$code == $op(VWIRE)} {
        $encoder newPathVirtualWire $from $layer $type {*}$rule
      } else {
        set point [$decoder next]
        if {$point == $op(POINT_EXT)} {
          $encoder newPathExt $from [lindex [$decoder getPoint_ext] 2] $type {*}$rule
        } elseif {$point == $op(POINT)} {
          $encoder newPath $from $type {*}$rule
        } else {
          utl::error FLW 971 "Net [$net getName]: a junction without its point."
        }
        dict set junction [$decoder getJunctionId] $from
      }
    } elseif {$code == $op(POINT)} {
      dict set junction [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$code == $op(POINT_EXT)} {
      dict set junction [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif {$code == $op(VIA)} {
      set via [$decoder getVia]
      set target [$block findVia [$via getName]]
      if {$target eq "NULL"} {
        set target [odb::dbVia_copy $block $via]
      }
      dict set junction [$decoder getJunctionId] [$encoder addVia $target]
    } elseif {$code == $op(TECH_VIA)} {
      dict set junction [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
    } elseif {$code == $op(RECT)} {
      $encoder addRect {*}[rect_deltas $source [$decoder getJunctionId]]
    } elseif {$code == $op(ITERM)} {
      set iterm [$decoder getITerm]
      $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
    } elseif {$code == $op(BTERM)} {
      $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
    } else {
      utl::error FLW 972 "Net [$net getName]: wire code $code out of place."
    }
  }
  $encoder end
}

# WIRE SPLICE
# The changed nets take their wires from the routing session. Every other net keeps its own.
if {$::env(ROUTE_DETAILED)} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(RESULTS_DIR)/${::env(ROUTE_STEM)}_route.odb
  set routed [[$routed_db getChip] getBlock]
  set file [open $::env(RESULTS_DIR)/${::env(ROUTE_STEM)}_nets.txt]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set copied 0
  set same 0
  set unrouted {}
  foreach name $names {
    set net [$block findNet $name]
    set source [[$routed findNet $name] getWire]
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 973 "Changed net $name has a wire before the splice."
    }
    if {$source eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
      }
      continue
    }
    copy_wire $source $net
    incr copied
    if {[wire_text [$net getWire]] eq [wire_text $source]} {
      incr same
    }
  }
  puts "Splice: $copied wires copied, $same equal to the routed copy, [llength $unrouted] changed nets unrouted"
  if {$same != $copied || [llength $unrouted]} {
    utl::error FLW 974 "The splice lost wires: [join [lrange $unrouted 0 4] {, }]"
  }
}

# FILL AND RESULT
filler_placement $::env(FILL_CELLS)
check_placement
# The fill cells and every new cell take their supply pins from the block's connection rules.
global_connect
if {$::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
