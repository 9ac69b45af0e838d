# RECHECK OF THE SPLICED WIRES
# scripts/route_changed.tcl holds every other net as special wiring, and its router does not judge some
# rules between a changed wire and a held one: after the partition's fix stage (run pfix3) that session
# reported no marker, while sign-off's checker found 42, each between a changed and a held net (corner
# spacing on M2 and M3, end-of-line on M4 and M5). Here the router's checker reads the spliced block
# around the changed wires. At each marker one changed net loses its wires and goes to
# scripts/route_changed.tcl again under the stem RECHECK_STEM, with a routing blockage over the marker.
# Every net keeps its global-route guides in the database, so no new global routing is needed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set stem $::env(RECHECK_STEM)
set start_time [clock seconds]

# CHANGED NETS
# RECHECK_NET_FILES lists the stage's and the earlier rounds' nets, oldest first. A net's rank is the
# latest list that holds it.
set rank [dict create]
set index 0
foreach list_file $::env(RECHECK_NET_FILES) {
  set file [open $::env(RESULTS_DIR)/$list_file]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set rank [string map {\\ {}} $name] $index
  }
  close $file
  incr index
}

# BOXES
# The die is cut into tiles of RECHECK_TILE um, and the tiles that changed wires touch are checked in
# boxes of at most RECHECK_ROWS tiles in a column, each in a session of its own at four threads at most.
# Memory follows a box's area: the whole partition at once took 39 GB, a 24 x 153 um column 15 GB.
set tile [ord::microns_to_dbu $::env(RECHECK_TILE)]
set die [$block getDieArea]
set touched [dict create]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [dict keys $rank] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      for {set x [expr {[$shape xMin] / $tile}]} {$x <= [$shape xMax] / $tile} {incr x} {
        for {set y [expr {[$shape yMin] / $tile}]} {$y <= [$shape yMax] / $tile} {incr y} {
          dict set touched $x $y 1
        }
      }
    }
  }
}
set runs {}
foreach x [lsort -integer [dict keys $touched]] {
  set run {}
  foreach y [lsort -integer [dict keys [dict get $touched $x]]] {
    if {[llength $run] && ($y != [lindex $run end] + 1 || [llength $run] == $::env(RECHECK_ROWS))} {
      lappend runs [list $x [lindex $run 0] [lindex $run end]]
      set run {}
    }
    lappend run $y
  }
  lappend runs [list $x [lindex $run 0] [lindex $run end]]
}

# CHECK
# Each box is checked with a halo of RECHECK_HALO um, and a marker counts only in the box that holds its
# centre, since the bare checker reports false markers at a box's edges. RECHECK_JOBS boxes are checked
# at once.
set report $::env(REPORTS_DIR)/${stem}_check.rpt
set halo [ord::microns_to_dbu $::env(RECHECK_HALO)]
set check_script [file dirname [file normalize [info script]]]/route_check_box.tcl
set threads [expr {min($::env(NUM_CORES), 4)}]
set jobs_file $::env(RESULTS_DIR)/${stem}_boxes.txt
set jobs [open $jobs_file w]
set cores {}
set boxes 0
foreach run $runs {
  lassign $run x y1 y2
  set core [list [expr {max([$die xMin], $x * $tile)}] [expr {max([$die yMin], $y1 * $tile)}] \
    [expr {min([$die xMax], ($x + 1) * $tile)}] [expr {min([$die yMax], ($y2 + 1) * $tile)}]]
  lassign $core x1 y1 x2 y2
  set box [list [expr {max([$die xMin], $x1 - $halo)}] [expr {max([$die yMin], $y1 - $halo)}] \
    [expr {min([$die xMax], $x2 + $halo)}] [expr {min([$die yMax], $y2 + $halo)}]]
  puts $jobs "$box $report.$boxes"
  lappend cores $core
  file delete $report.$boxes
  incr boxes
}
close $jobs
exec xargs -P $::env(RECHECK_JOBS) -L 1 sh -c \
  "CHECK_BOX=\"\$1 \$2 \$3 \$4\" CHECK_BOX_REPORT=\$5 CHECK_BOX_ODB=$::env(RESULTS_DIR)/6_1_fill.odb \
  CHECK_GCELL=$::env(RECHECK_GCELL) $::env(OPENROAD_EXE) -no_init -exit -threads $threads $check_script \
  > \$5.log 2>&1 || exit 255" sh < $jobs_file >@ stdout 2>@ stderr

# MARKERS
# Markers that name no changed net lie between held wires, which sign-off passed before the stage.
set marker_pattern {^violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\n}
set kept {}
set dropped 0
for {set index 0} {$index < $boxes} {incr index} {
  if {![file exists $report.$index]} {
    utl::error FLW 987 "The check of box [lindex $cores $index] wrote no report; see $report.$index.log"
  }
  lassign [lindex $cores $index] x1 y1 x2 y2
  set part [open $report.$index]
  set text [read $part]
  close $part
  while {[string length [string trim $text]]} {
    if {![regexp $marker_pattern $text marker type sources bx1 by1 bx2 by2 layer]} {
      utl::error FLW 988 "Unparsed marker in $report.$index: [string range $text 0 300]"
    }
    set text [string range $text [string length $marker] end]
    set cx [ord::microns_to_dbu [expr {($bx1 + $bx2) / 2.0}]]
    set cy [ord::microns_to_dbu [expr {($by1 + $by2) / 2.0}]]
    if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} {
      lappend kept [list $marker $sources $layer $bx1 $by1 $bx2 $by2]
    } else {
      incr dropped
    }
  }
  file delete $report.$index $report.$index.log
}
puts "Recheck $stem: $dropped markers in the halos left to their own boxes"

# NETS TO ROUTE AGAIN
# One net a marker: the changed net of the latest list, whose wires the held-net session laid without
# judging the other net's. Rerouting both nets doubled the nets of each round, and with them the new
# markers (partition, p5's database: 19 markers, then 17 after one such round). Each marker becomes a
# blockage on its layer, 10 nm larger all round, for this round's session and every later one
# (scripts/route_changed.tcl, ROUTE_BLOCKAGES), since nets went back to an earlier round's place. Where
# a marker stands on an earlier blockage (RECHECK_BLOCKAGE_FILES), the chosen net could not keep clear
# of it, as at a pin, and the marker's other net goes instead.
set bloat [ord::microns_to_dbu 0.01]
set earlier [dict create]
if {[info exists ::env(RECHECK_BLOCKAGE_FILES)]} {
  foreach blockage_file $::env(RECHECK_BLOCKAGE_FILES) {
    set file [open $::env(RESULTS_DIR)/$blockage_file]
    while {[gets $file line] >= 0} {
      dict set earlier $line 1
    }
    close $file
  }
}
set repeated 0
set markers 0
set names [dict create]
set file [open $report w]
set blockages [open $::env(RESULTS_DIR)/${stem}_blockages.txt w]
foreach record $kept {
  lassign $record marker sources layer bx1 by1 bx2 by2
  set chosen ""
  set chosen_rank -1
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set plain [string map {\\ {}} $name]
    if {[dict exists $rank $plain] && [dict get $rank $plain] > $chosen_rank} {
      set chosen $name
      set chosen_rank [dict get $rank $plain]
    }
  }
  if {$chosen eq ""} {
    continue
  }
  set blockage [list $layer [expr {[ord::microns_to_dbu $bx1] - $bloat}] \
    [expr {[ord::microns_to_dbu $by1] - $bloat}] [expr {[ord::microns_to_dbu $bx2] + $bloat}] \
    [expr {[ord::microns_to_dbu $by2] + $bloat}]]
  if {[dict exists $earlier $blockage]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$name ne $chosen && $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        set chosen $name
        incr repeated
        break
      }
    }
  }
  incr markers
  puts -nonewline $file $marker
  dict set names $chosen 1
  puts $blockages $blockage
}
close $file
close $blockages
puts "Recheck $stem: $repeated markers on earlier blockages, whose other net goes instead"

set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    utl::error FLW 984 "Changed net $name at a marker has no wires to route again."
  }
  if {![llength [$net getGuides]]} {
    utl::error FLW 985 "Net $name at a marker has no global-route guides."
  }
  lappend nets $net
}
set file [open $::env(RESULTS_DIR)/${stem}_markers.txt w]
puts $file $markers
close $file
puts [format "Recheck %s: %d markers on changed nets in %d boxes, %d signal nets to route again, %.0f s" $stem \
  $markers $boxes [llength $nets] [expr {[clock seconds] - $start_time}]]
if {$markers == 0} {
  exit
}

remove_fillers
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
source [file dirname [file normalize [info script]]]/route_handoff.tcl
write_route_handoff $nets $stem
