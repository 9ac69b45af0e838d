set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel $::env(MACRO_CHANNEL)

# Lower left corners on the site grid in x and on both the row and the M4 track grid in y.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 910 "No SRAM matches $pattern."
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [snap $y 2.16]] -orientation $orient
}

# FROZEN SRAM PLACEMENTS
# Fixed at RTL freeze (plan, Floorplan) for the frozen outline: lower left corners in um, on the site grid in x
# and on the row grid in y. All five stand on the south edge, away from the spine. The covariance pair is
# west and the weight pair east, each pair mirrored so that both pin edges face the channel between them;
# the basis SRAM stands halfway between the pairs so that the logic above them is one block.
lassign [sram u_cov_*u_ram] cov_west cov_east
lassign [sram u_wgt_*u_ram] weight_west weight_east
set basis [sram u_basis*u_ram]
set sram_width [ord::dbu_to_microns [[$cov_west getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$cov_west getMaster] getHeight]]
put $cov_west 2.160 2.160 MY
put $cov_east 37.206 2.160 R0
put $basis 86.238 2.160 R0
put $weight_west 135.216 2.160 MY
put $weight_east 170.316 2.160 R0

foreach inst [list $cov_west $cov_east $weight_west $weight_east $basis] {
  $inst setPlacementStatus FIRM
}

# OUTPUT STAGE AREA
# The later ECO rewrites prc_output_stage in place, so its cells get a fence of their own at low density,
# north of the weight pair's channel where its data goes into the weight banks.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set module ""
array set children {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
    set module [string trimleft $name "\\"]
  } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> master inst_name]} {
    lappend children($module) [list [string trimleft $master "\\"] [string trimleft $inst_name "\\"]]
  }
}
close $netlist

proc find_module {children_name module path target} {
  upvar 1 $children_name children
  set found {}
  if {![info exists children($module)]} {
    return {}
  }
  foreach child $children($module) {
    lassign $child master name
    set child_path [expr {$path eq "" ? $name : "$path/$name"}]
    if {[string match "*prc_output_stage" $master]} {
      lappend found $child_path
    } else {
      lappend found {*}[find_module children $master $child_path $target]
    }
  }
  return $found
}
set stage_paths [find_module children $::env(DESIGN_NAME) "" prc_output_stage]
if {[llength $stage_paths] != 1} {
  utl::error FLW 911 "Expected one prc_output_stage instance, found [llength $stage_paths]: $stage_paths"
}
set stage_path [lindex $stage_paths 0]

set stage_cells {}
set stage_area 0.0
foreach inst [$block getInsts] {
  if {[string first "$stage_path/" [string map {\\ {}} [$inst getName]]] == 0} {
    lappend stage_cells $inst
    set master [$inst getMaster]
    set stage_area [expr {$stage_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {![llength $stage_cells]} {
  utl::error FLW 912 "No cells under $stage_path."
}

set side [expr {sqrt($stage_area / $::env(OUTPUT_STAGE_DENSITY))}]
set centre_x [expr {$core_right - $sram_width - $channel / 2}]
set fence_left [snap [expr {$centre_x - $side / 2}] 0.054]
set fence_right [snap [expr {$centre_x + $side / 2}] 0.054]
set fence_bottom [snap [expr {$core_bottom + $sram_height + 2 * $::env(MACRO_HALO)}] 0.27]
set fence_top [snap [expr {$fence_bottom + $side}] 0.27]
set region [odb::dbRegion_create $block output_stage]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $fence_left] [ord::microns_to_dbu $fence_bottom] \
  [ord::microns_to_dbu $fence_right] [ord::microns_to_dbu $fence_top]
set group [odb::dbGroup_create $region output_stage]
foreach inst $stage_cells {
  $group addInst $inst
}
puts [format "Output stage %s: %d cells, %.1f um2 in a fence of %.1f x %.1f um" \
  $stage_path [llength $stage_cells] $stage_area [expr {$fence_right - $fence_left}] [expr {$fence_top - $fence_bottom}]]
