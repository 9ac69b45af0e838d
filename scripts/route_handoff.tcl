# ROUTING HAND-OFF
# Detailed routing of a whole routed block rips up and visits every wire in each pass (about 32 GB at the
# partition). A stage that changed a few nets hands them to scripts/route_changed.tcl instead: their
# names, their guides from the stage's incremental global route, and the block as DEF, all under the
# stem given. scripts/splice_fill.tcl then splices their wires into the stage's database.
proc write_route_handoff {nets stem} {
  set block [ord::get_db_block]
  set file [open $::env(RESULTS_DIR)/${stem}_nets.txt w]
  foreach net $nets {
    puts $file [$net getName]
  }
  close $file

  set file [open $::env(RESULTS_DIR)/${stem}_guides.txt w]
  set guides 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $file [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      incr guides
    }
  }
  close $file
  write_def $::env(RESULTS_DIR)/${stem}.def
  write_db $::env(RESULTS_DIR)/${stem}.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/${stem}.sdc
  return $guides
}

# NETS OVER CHANGED CELLS
# A held wire that crosses a new or resized cell on the pin layers blocks its pins: the router then
# shorts the cell's new net to it (run pfix2: 4 shorts on M2, each against a held net over a new buffer).
# Such nets lose their wires too and are routed again with the changed ones. Returns those nets.
proc nets_over_cells {insts layer_names} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 10]
  set boxes [dict create]
  set own [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend boxes "$x $y" $rect
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own [$iterm getNet] 1
      }
    }
  }
  set found {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $own $net] || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {$layer eq "NULL" || [$layer getName] ni $layer_names} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set x [expr {$x1 / $bin}]} {!$hit && $x <= $x2 / $bin} {incr x} {
          for {set y [expr {$y1 / $bin}]} {!$hit && $y <= $y2 / $bin} {incr y} {
            if {![dict exists $boxes "$x $y"]} {
              continue
            }
            foreach rect [dict get $boxes "$x $y"] {
              lassign $rect bx1 by1 bx2 by2
              if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
