# RECHECK OF THE SPLICED WIRES
# scripts/route_changed.tcl holds every other net as special wiring, and its router does not judge some
# rules between a changed wire and a held one: after the partition's fix stage (run pfix3) that session
# reported no marker, while sign-off's checker found 42, each between a changed and a held net (corner
# spacing on M2 and M3, end-of-line on M4 and M5). Here the router's checker reads the whole spliced
# block. The nets at each marker, on both sides, lose their wires and go to scripts/route_changed.tcl
# again under the stem RECHECK_STEM, now both routed as regular nets. Every net keeps its global-route
# guides in the database, so no new global routing is needed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set stem $::env(RECHECK_STEM)
set start_time [clock seconds]

# CHECK AROUND THE CHANGED NETS
# A marker counts when it names a net that a stage changed (RECHECK_NET_FILES, the stage's and earlier
# rounds' lists). The die is cut into columns of RECHECK_TILE um, and each column is checked over the
# rows that changed wires touch, each in a session of its own at four threads at most: the whole
# partition at once took 39 GB, a 40 um column of it up to 26 GB at eight threads.
set changed [dict create]
foreach list_file $::env(RECHECK_NET_FILES) {
  set file [open $::env(RESULTS_DIR)/$list_file]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set changed [string map {\\ {}} $name] $name
  }
  close $file
}
set tile [ord::microns_to_dbu $::env(RECHECK_TILE)]
set die [$block getDieArea]
set touched [dict create]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {- name} $changed {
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
set report $::env(REPORTS_DIR)/${stem}_check.rpt
# Each column is checked with a halo of RECHECK_HALO um, and a marker counts only in the column that holds
# its centre: the bare checker reports false markers at a box's edges (round 3 of the partition's first
# recheck counted 21 markers where sign-off found 9), and each false one sent two nets to be routed again.
# RECHECK_JOBS columns are checked at once, each at four threads at most.
set halo [ord::microns_to_dbu $::env(RECHECK_HALO)]
set check_script [file dirname [file normalize [info script]]]/route_check_box.tcl
set threads [expr {min($::env(NUM_CORES), 4)}]
set jobs_file $::env(RESULTS_DIR)/${stem}_boxes.txt
set jobs [open $jobs_file w]
set cores {}
set boxes 0
foreach x [lsort -integer [dict keys $touched]] {
  set rows [lsort -integer [dict keys [dict get $touched $x]]]
  set core [list [expr {max([$die xMin], $x * $tile)}] [expr {max([$die yMin], [lindex $rows 0] * $tile)}] \
    [expr {min([$die xMax], ($x + 1) * $tile)}] [expr {min([$die yMax], ([lindex $rows end] + 1) * $tile)}]]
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
  $::env(OPENROAD_EXE) -no_init -exit -threads $threads $check_script > \$5.log 2>&1 || exit 255" sh \
  < $jobs_file >@ stdout 2>@ stderr

# The markers of each column whose centre lies inside it
set text {}
set dropped 0
for {set index 0} {$index < $boxes} {incr index} {
  if {![file exists $report.$index]} {
    utl::error FLW 987 "The check of box [lindex $cores $index] wrote no report; see $report.$index.log"
  }
  lassign [lindex $cores $index] x1 y1 x2 y2
  set part [open $report.$index]
  set marker {}
  while {[gets $part line] >= 0} {
    if {[string match "violation type:*" [string trim $line]] && $marker ne ""} {
      utl::error FLW 988 "Unparsed marker in $report.$index: $marker"
    }
    append marker $line "\n"
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> bx1 by1 bx2 by2]} {
      set cx [ord::microns_to_dbu [expr {($bx1 + $bx2) / 2.0}]]
      set cy [ord::microns_to_dbu [expr {($by1 + $by2) / 2.0}]]
      if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} {
        append text $marker
      } else {
        incr dropped
      }
      set marker {}
    }
  }
  close $part
  if {[string trim $marker] ne ""} {
    utl::error FLW 989 "Unparsed lines at the end of $report.$index: $marker"
  }
  file delete $report.$index $report.$index.log
}
set file [open $report w]
puts -nonewline $file $text
close $file
puts "Recheck $stem: $dropped markers in the halos left to their own columns"

# Markers that name no changed net lie between held wires, which sign-off passed before the stage;
# the bare checker also reports false markers at its boxes' edges.
set markers 0
set names [dict create]
foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
  set marker_nets {}
  set on_changed 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    lappend marker_nets $name
    if {[dict exists $changed [string map {\\ {}} $name]]} {
      set on_changed 1
    }
  }
  if {$on_changed} {
    incr markers
    foreach name $marker_nets {
      dict set names $name 1
    }
  }
}

set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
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
if {![llength $nets]} {
  utl::error FLW 986 "$markers markers name no signal net to route again; see $report"
}

remove_fillers
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
source [file dirname [file normalize [info script]]]/route_handoff.tcl
write_route_handoff $nets $stem
