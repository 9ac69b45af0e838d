source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_frozen.odb eco_frozen.sdc
set_propagated_clock [all_clocks]
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

set db [ord::get_db]
set block [ord::get_db_block]
set stage_module $::env(ECO_STAGE_MODULE)
set start_time [clock seconds]

# TIMING BASIS
# Global routing parasitics where every net has its guides, else placement parasitics. These figures
# steer repair only, and the ECO's timing is read from the extracted result.
set routable 0
set guided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1} {
    incr routable
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
}
set parasitics [expr {$guided == $routable ? "-global_routing" : "-placement"}]
proc report_estimate {when} {
  global parasitics
  estimate_parasitics $parasitics
  puts [format "%s, with %s parasitics: worst setup slack %.1f ps, worst hold slack %.1f ps" $when \
    [string range $parasitics 1 end] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_estimate "Frozen database"

# NETLIST PARSING
# Yosys writes one cell a statement, with escaped names ending at a space. odb keeps the brackets
# of an escaped name with backslashes.
proc odb_name {identifier} {
  if {[string index $identifier 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $identifier 1 end]]
  }
  return $identifier
}

proc module_text {text module} {
  if {![regexp -indices "\n\\s*module\\s+\\\\?$module\\s*\\(" $text start]} {
    utl::error FLW 930 "Module $module not found in the netlist."
  }
  set end [string first "\nendmodule" $text [lindex $start 1]]
  return [string range $text [lindex $start 0] $end]
}

# Port name -> {direction msb lsb}
proc module_ports {text} {
  set ports [dict create]
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text] {
    set msb 0
    set lsb 0
    regexp {\[(\d+):(\d+)\]} $range -> msb lsb
    dict set ports [odb_name $name] [list $direction $msb $lsb]
  }
  return $ports
}

proc port_bits {ports name} {
  lassign [dict get $ports $name] direction msb lsb
  if {$msb == 0 && $lsb == 0} {
    return [list $name]
  }
  set bits {}
  for {set bit $msb} {$msb >= $lsb ? $bit >= $lsb : $bit <= $lsb} {incr bit [expr {$msb >= $lsb ? -1 : 1}]} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Cells of a module as {master name {pin net ...}}
proc module_cells {text} {
  set cells {}
  foreach {- master name body} [regexp -all -inline {\n\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);} $text] {
    if {$master in {module input output inout wire assign}} {
      continue
    }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      lappend pins $pin $net
    }
    lappend cells [list $master $name $pins]
  }
  return $cells
}

# FROZEN NETLIST
# Partition net on each port bit of the stage's instance
set file [open $::env(ECO_FROZEN_NETLIST)]
set frozen_text [read $file]
close $file
set frozen_stage_text [module_text $frozen_text $stage_module]
set frozen_ports [module_ports $frozen_stage_text]
set top_text [module_text $frozen_text $::env(DESIGN_NAME)]
set instances [regexp -all -inline "\n\\s*\\\\?$stage_module\\s+(\\\\\\S+|\\w+)\\s*\\((\[^;\]*)\\);" $top_text]
if {[llength $instances] != 3} {
  utl::error FLW 931 "Expected one $stage_module instance in $::env(DESIGN_NAME), found [expr {[llength $instances] / 3}]."
}
lassign $instances - stage_identifier connections
set stage_path [odb_name $stage_identifier]
set prefix "$stage_path/"

set parent_net [dict create]
set parent_identifier [dict create]
foreach {- port expression} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $connections] {
  set bits [port_bits $frozen_ports $port]
  set nets [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+} $expression]
  if {[llength $nets] == 1 && [llength $bits] > 1} {
    set base [lindex $nets 0]
    set nets {}
    foreach bit $bits {
      regexp {\[(\d+)\]$} $bit -> index
      lappend nets "$base\[$index\]"
    }
  }
  if {[llength $nets] != [llength $bits]} {
    utl::error FLW 932 "Port $port of $stage_path: [llength $bits] bits, [llength $nets] nets."
  }
  foreach bit $bits net $nets {
    if {![regexp {'} $net]} {
      dict set parent_net $bit [odb_name $net]
      dict set parent_identifier $bit $net
    }
  }
}

# The database net of a partition net that the flow renamed, found through the cell that drives it
# in the frozen netlist. A driver that the flow removed was one of ABC's buffers: its input is taken.
proc frozen_net {identifier depth} {
  global top_text block
  if {$depth > 8} {
    return ""
  }
  set pattern [expr {[string index $identifier 0] eq "\\" ? "($identifier )" : "($identifier)"}]
  foreach output {Y QN Q CON SN H L} {
    set at [string first ".$output$pattern" $top_text]
    if {$at < 0} {
      continue
    }
    set header_end [string last " (\n" $top_text $at]
    set header_start [string last "\n" $top_text [expr {$header_end - 1}]]
    regexp {^\s*(\S+)\s+(\S+)} [string range $top_text $header_start $header_end] -> master name
    set inst [$block findInst [odb_name $name]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $output]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [lindex [signal_source [$iterm getNet]] 0]
      }
      return ""
    }
    set body_end [string first ");" $top_text $at]
    if {[regexp {^BUFx} $master]
        && [regexp {\.A\(\s*(\S+)\s*\)} [string range $top_text $header_end $body_end] -> input]} {
      return [frozen_net $input [expr {$depth + 1}]]
    }
    return ""
  }
  return ""
}
set signal_port [dict create]
dict for {bit net} $parent_net {
  dict lappend signal_port $net $bit
}

array set frozen_pin {}
foreach cell [module_cells $frozen_stage_text] {
  lassign $cell master name pins
  foreach {pin net} $pins {
    set key "[odb_name $name] $pin"
    set frozen_pin($key) [odb_name $net]
  }
}

# NEW NETLIST
set file [open $::env(ECO_STAGE_NETLIST)]
set new_text [module_text "\n[read $file]" $stage_module]
close $file
if {[regexp -line {^\s*assign\s} $new_text]} {
  utl::error FLW 933 "The ECO netlist has assign statements."
}
set new_ports [module_ports $new_text]
dict for {port info} $new_ports {
  if {![dict exists $frozen_ports $port] || [dict get $frozen_ports $port] ne $info} {
    utl::error FLW 934 "Port $port differs between the frozen and the ECO netlist."
  }
}
set new_cells [module_cells $new_text]

# Port bit of a netlist net, or empty
proc port_bit {ports net} {
  set base $net
  regexp {^([^\[]+)\[\d+\]$} $net -> base
  if {[dict exists $ports $base]} {
    return $net
  }
  return ""
}

# ABC's buffers go, as in the partition flow, unless they join two ports or take an input port to
# the stage's loads. Repair may not buffer nets that reach frozen cells, so those stay.
array set alias {}
proc net_root {name} {
  global alias
  while {[info exists alias($name)]} {
    set name $alias($name)
  }
  return $name
}
set kept_cells {}
set removed_buffers 0
foreach cell $new_cells {
  lassign $cell master name pins
  if {[regexp {^BUFx} $master] && [dict size $pins] == 2} {
    set input [net_root [dict get $pins A]]
    set output [net_root [dict get $pins Y]]
    set input_bit [port_bit $new_ports $input]
    if {$input_bit ne "" && [lindex [dict get $new_ports [regsub {\[\d+\]$} $input_bit {}]] 0] eq "input"} {
      lappend kept_cells $cell
      continue
    }
    if {[port_bit $new_ports $output] eq ""} {
      set alias($output) $input
      incr removed_buffers
      continue
    }
    if {[port_bit $new_ports $input] eq ""} {
      set alias($input) $output
      incr removed_buffers
      continue
    }
  }
  lappend kept_cells $cell
}
set new_cells $kept_cells
puts "ECO netlist: [llength $new_cells] cells after removing $removed_buffers buffers"

# OLD CELLS
# The flow's repair buffers carry the stage's path but join no group, so both count.
set group [$block findGroup output_stage]
if {$group eq "NULL"} {
  utl::error FLW 935 "No output_stage group in the frozen database."
}
set region [$group getRegion]
set fence [lindex [$region getBoundaries] 0]
array set old {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0 || [$inst getGroup] eq $group} {
    set old([$inst getName]) $inst
  }
}
if {![array size old]} {
  utl::error FLW 936 "No cells under $prefix."
}

# The database must come from the frozen netlist. Sizing, Vt swaps and the scan swap keep a cell's
# name and function, so nearly every cell that is not a buffer is found with its function.
proc cell_function {master} {
  regsub {x\d.*$|xp\d.*$} $master {} function
  return [string map {DFFHQN SDFH} $function]
}
set frozen_total 0
set frozen_found 0
foreach {text path} [list $top_text "" $frozen_stage_text $prefix] {
  foreach {- master name} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $text] {
    if {[regexp {^(BUF|HB\d)} $master] || [$db findMaster $master] eq "NULL"} {
      continue
    }
    incr frozen_total
    set inst [$block findInst "$path[odb_name $name]"]
    if {$inst ne "NULL" && [cell_function [[$inst getMaster] getName]] eq [cell_function $master]} {
      incr frozen_found
    }
  }
}
puts [format "Frozen netlist: %d of %d cells found in the database" $frozen_found $frozen_total]
if {$frozen_found < 0.95 * $frozen_total} {
  utl::error FLW 937 "$::env(ECO_FROZEN_NETLIST) is not the netlist of the frozen database."
}

proc is_old {inst} {
  global old
  return [info exists old([$inst getName])]
}

proc is_iterm {object} {
  return [string match *_p_odb__dbITerm $object]
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB\d)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# The net that carries a signal before any buffer, and its driver
proc signal_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver $net]
    if {$source eq "" || ![is_iterm $source] || ![is_buffer [$source getInst]]} {
      return [list $net $source]
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  utl::error FLW 938 "Buffer chain without end at [$net getName]."
}

# BOUNDARY
# Nets between old cells and the rest, by the signal they carry
set flop_names {}
array set flop {}
set boundary {}
array set seen {}
foreach name [lsort [array names old]] {
  set inst $old($name)
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    if {![string match SDFH* $master]} {
      utl::error FLW 939 "Old sequential cell $name is a $master, not a scan flop."
    }
    lappend flop_names $name
    set base [string range $name [string length $prefix] end]
    regsub {\$_.*$} $base {} base
    set flop($name,base) $base
    foreach pin {CLK SE SI} {
      set flop($name,$pin) [[$inst findITerm $pin] getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    set outside [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {![is_old [$other getInst]]} {
        incr outside
      }
    }
    if {$outside} {
      lappend boundary $net
    }
  }
}

# A signal is matched with a port by its partition net's name, or else by the port that the old
# cells' pins read in the frozen netlist. The flow's buffer removal renamed some partition nets.
proc frozen_port {iterm} {
  global frozen_pin frozen_ports prefix
  set key "[string range [[$iterm getInst] getName] [string length $prefix] end] [[$iterm getMTerm] getName]"
  if {[info exists frozen_pin($key)]} {
    return [port_bit $frozen_ports $frozen_pin($key)]
  }
  return ""
}

# Input signals: source net -> branches that fed old cells, with their count of such pins
array set branches {}
array set votes {}
# Nets that old cells drove: net -> {port bits} or {chain flop}
array set feeds {}
set unmapped {}
foreach net $boundary {
  lassign [signal_source $net] source_net source
  set from_old [expr {$source ne "" && [is_iterm $source] && [is_old [$source getInst]]}]
  set direct [driver $net]
  set direct_old [expr {$direct ne "" && [is_iterm $direct] && [is_old [$direct getInst]]}]
  set source_name [$source_net getName]
  if {!$direct_old} {
    set functional 0
    foreach iterm [$net getITerms] {
      if {[is_old [$iterm getInst]] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        incr functional
        set bit [frozen_port $iterm]
        if {$bit ne ""} {
          lappend votes($source_name) $bit
        }
      }
    }
    # An old signal that reaches old cells through a buffer outside the stage needs no source.
    # The buffer's input follows the signal's new driver.
    if {$functional && !$from_old} {
      lappend branches($source_name) [list $net $functional]
    }
    continue
  }
  set bits {}
  if {$from_old} {
    set bits [frozen_port $source]
  }
  if {$bits eq "" && [dict exists $signal_port $source_name]} {
    set bits [dict get $signal_port $source_name]
  }
  if {$bits ne ""} {
    set feeds($net) [list port $bits]
  } elseif {$from_old && [[$source getMTerm] getName] eq "QN" && [[$source getInst] getName] in $flop_names} {
    set feeds($net) [list chain [[$source getInst] getName]]
  } else {
    lappend unmapped "[$net getName] (output from $source_name)"
  }
}

# Input port bit -> source net
array set input_source {}
foreach source_name [array names branches] {
  if {[dict exists $signal_port $source_name]} {
    set bits [dict get $signal_port $source_name]
  } elseif {[info exists votes($source_name)]} {
    set counts [dict create]
    foreach bit $votes($source_name) {
      dict incr counts $bit
    }
    set bits [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    if {[dict get $counts $bits] * 2 <= [llength $votes($source_name)]} {
      lappend unmapped "$source_name (ports [dict keys $counts] read it)"
      continue
    }
  } else {
    lappend unmapped "$source_name (read by old cells that the frozen netlist lacks)"
    continue
  }
  foreach bit $bits {
    set input_source($bit) $source_name
  }
}
if {[llength $unmapped]} {
  utl::error FLW 940 "[llength $unmapped] boundary signals match no port: [join [lrange $unmapped 0 4] {, }]"
}

# Scan pins only on a flop output that leaves the stage
foreach net $boundary {
  if {![info exists feeds($net)]} {
    continue
  }
  lassign $feeds($net) kind signal
  if {$kind ne "chain"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_old [$iterm getInst]] || [$iterm isOutputSignal]} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {$mterm ne "SI" && ![is_buffer [$iterm getInst]]} {
      utl::error FLW 941 "[[$iterm getInst] getName] pin $mterm reads flop $signal outside the stage."
    }
  }
}

# Scan predecessor of each old flop: an old flop, or a net that stays
array set chain_from {}
foreach name $flop_names {
  set net $flop($name,SI)
  set direct [driver $net]
  if {$direct ne "" && [is_iterm $direct] && [is_old [$direct getInst]]} {
    lassign [signal_source $net] source_net source
    if {$source ne "" && [is_iterm $source] && [[$source getInst] getName] in $flop_names} {
      set chain_from($name) [list flop [[$source getInst] getName]]
    } else {
      set chain_from($name) [list net $source_net]
    }
  } else {
    set chain_from($name) [list net $net]
  }
}

puts [format "Old stage: %d cells, %d flops, %d boundary nets, %d input signals" \
  [array size old] [llength $flop_names] [llength $boundary] [array size branches]]

# Outside pins that follow each old flop's scan output
array set chain_pins {}
# Output port bit -> nets that the old stage drove for it, with their pins outside
array set port_nets {}
foreach net $boundary {
  if {![info exists feeds($net)]} {
    continue
  }
  lassign $feeds($net) kind signal
  set pins {}
  foreach iterm [$net getITerms] {
    if {![is_old [$iterm getInst]] && ![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins $bterm
  }
  if {$kind eq "chain"} {
    lappend chain_pins($signal) {*}$pins
  } else {
    foreach bit $signal {
      lappend port_nets($bit) $net
    }
  }
}

# Handles carry addresses, so lists of them keep their first order rather than a sorted one.
proc unique {items} {
  set seen [dict create]
  foreach item $items {
    dict set seen $item 1
  }
  return [dict keys $seen]
}

# REMOVAL
# The old cells, their empty nets and the wires of the nets that stay are removed before the
# incremental session starts. On a routed database the session reads every wire as a blockage when
# it starts, so a wire removed later still blocks its space.
set stage_nets {}
foreach name [lsort [array names old]] {
  foreach iterm [$old($name) getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend stage_nets $net
    }
  }
}
set stage_nets [unique $stage_nets]
set old_count [array size old]
remove_fillers

foreach name [lsort [array names old]] {
  odb::dbInst_destroy $old($name)
}
array unset old
array set old {}

proc is_empty {net} {
  return [expr {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0}]
}
set living_nets {}
foreach net $stage_nets {
  if {[is_empty $net]} {
    odb::dbNet_destroy $net
  } else {
    lappend living_nets $net
  }
}
set stage_nets $living_nets
foreach net $stage_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Global routing follows every change from here on and routes the changed nets at the end.
# Congestion is allowed in every session, and detailed routing resolves it. On a routed database
# the incremental router answers any overflow by destroying the wires of every net in the
# overflowing cells, from a list made when the session started. That list still holds the nets
# that the edit destroyed since, and the router crashed on them (SIGSEGV in updateDirtyRoutes).
global_route -start_incremental -allow_congestion

# INSERTION
# Registers keep their names and become the scan flops of the same drive, as in the flow's scan swap.
array set new_net {}
array set port_pins {}
array set new_flop {}
set new_insts {}
foreach cell $new_cells {
  lassign $cell master name pins
  set local [odb_name $name]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    set master SDFHx${drive}_ASAP7_75t_$flavor
    set inst_name "$prefix$local"
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    utl::error FLW 942 "The ECO netlist has a $master, which the scan swap does not take."
  } else {
    set inst_name "${prefix}eco$local"
  }
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 943 "No master $master."
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 944 "Instance $inst_name exists already."
  }
  set inst [odb::dbInst_create $block $db_master $inst_name]
  lappend new_insts $inst
  if {[string match SDFH* $master]} {
    set base $local
    regsub {\$_.*$} $base {} base
    set new_flop($base) $inst
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set net [net_root $net]
    set bit [port_bit $new_ports $net]
    if {$bit ne ""} {
      lappend port_pins($bit) $iterm
      continue
    }
    if {![info exists new_net($net)]} {
      set net_name "${prefix}eco$net"
      if {[$block findNet $net_name] ne "NULL"} {
        utl::error FLW 945 "Net $net_name exists already."
      }
      set new_net($net) [odb::dbNet_create $block $net_name]
    }
    $iterm connect $new_net($net)
  }
}

proc move_pin {pin net} {
  $pin disconnect
  $pin connect $net
}

# PORTS
# An input's new loads go on the branch that fed most of the old ones. An output's new driver takes
# the net that the partition names for it, and the pins of the output's other branches join it.
proc direction {bit} {
  global new_ports
  regexp {^([^\[]+)} $bit -> base
  return [lindex [dict get $new_ports $base] 0]
}

proc input_target {bit} {
  global input_source branches parent_net parent_identifier block
  if {[info exists input_source($bit)]} {
    set target ""
    set most 0
    foreach branch $branches($input_source($bit)) {
      lassign $branch net count
      if {$count > $most} {
        set target $net
        set most $count
      }
    }
    return $target
  }
  if {![dict exists $parent_net $bit]} {
    utl::error FLW 947 "Input $bit has no net in the partition."
  }
  set target [$block findNet [dict get $parent_net $bit]]
  if {$target eq "NULL"} {
    set target [frozen_net [dict get $parent_identifier $bit] 0]
  }
  if {$target eq ""} {
    utl::error FLW 946 "Input $bit was unused and its net [dict get $parent_net $bit] is gone."
  }
  return $target
}

proc join_nets {nets target} {
  foreach net $nets {
    if {$net ne $target} {
      foreach iterm [$net getITerms] {
        move_pin $iterm $target
      }
      foreach bterm [$net getBTerms] {
        move_pin $bterm $target
      }
    }
  }
}

foreach bit [lsort [array names port_pins]] {
  if {$bit eq "clk"} {
    continue
  }
  if {[direction $bit] eq "input"} {
    set target [input_target $bit]
  } else {
    set drivers {}
    foreach iterm $port_pins($bit) {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      utl::error FLW 948 "Output $bit has [llength $drivers] drivers in the ECO netlist."
    }
    if {[info exists port_nets($bit)]} {
      set target [lindex $port_nets($bit) 0]
      foreach net $port_nets($bit) {
        if {[dict exists $parent_net $bit] && [$net getName] eq [dict get $parent_net $bit]} {
          set target $net
        }
      }
    } else {
      set target [odb::dbNet_create $block "${prefix}eco_[string map {[ \\[ ] \\]} $bit]"]
      lappend stage_nets $target
    }
  }
  if {[info exists port_nets($bit)]} {
    join_nets $port_nets($bit) $target
  }
  foreach iterm $port_pins($bit) {
    $iterm connect $target
  }
}

# Old buffers that passed an input on to cells outside the stage leave their loads on the input.
foreach bit [array names port_nets] {
  if {[info exists port_pins($bit)]} {
    continue
  }
  if {[direction $bit] ne "input"} {
    utl::error FLW 949 "Output $bit has loads in the partition and no driver in the ECO netlist."
  }
  join_nets $port_nets($bit) [input_target $bit]
}

# CLOCK AND SCAN
# Clock leaf and scan enable of the old flop with the same name
proc most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
array set old_by_base {}
set clock_nets {}
set enable_nets {}
foreach name $flop_names {
  set old_by_base($flop($name,base)) $name
  lappend clock_nets $flop($name,CLK)
  lappend enable_nets $flop($name,SE)
}
set common_clock [most_common $clock_nets]
set common_enable [most_common $enable_nets]

set matched {}
set unmatched {}
foreach base [lsort [array names new_flop]] {
  set inst $new_flop($base)
  set clock [$inst findITerm CLK]
  if {[lsearch -exact $port_pins(clk) $clock] < 0} {
    utl::error FLW 950 "[$inst getName] is not clocked by the stage's clock port."
  }
  if {[info exists old_by_base($base)]} {
    set name $old_by_base($base)
    lappend matched $name
    set counterpart($name) $inst
    $clock connect $flop($name,CLK)
    [$inst findITerm SE] connect $flop($name,SE)
  } else {
    lappend unmatched $inst
    $clock connect $common_clock
    [$inst findITerm SE] connect $common_enable
  }
}
foreach iterm $port_pins(clk) {
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 951 "[[$iterm getInst] getName] reads the clock outside a flop."
  }
}
if {![llength $matched]} {
  utl::error FLW 952 "No new flop matches an old one by name."
}

proc scan_output {inst} {
  global block
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
  }
  return [$output getNet]
}

# The new flops without an old twin follow the first matched flop in its chain.
set anchor [lindex $matched 0]
set previous [scan_output $counterpart($anchor)]
foreach inst $unmatched {
  [$inst findITerm SI] connect $previous
  set previous [scan_output $inst]
}
set anchor_output $previous

proc chain_in {name} {
  global chain_from
  lassign $chain_from($name) kind source
  if {$kind eq "net"} {
    return $source
  }
  return [chain_out $source]
}

proc chain_out {name} {
  global counterpart anchor anchor_output
  if {$name eq $anchor} {
    return $anchor_output
  }
  if {[info exists counterpart($name)]} {
    return [scan_output $counterpart($name)]
  }
  return [chain_in $name]
}

foreach name $matched {
  [$counterpart($name) findITerm SI] connect [chain_in $name]
}
foreach name $flop_names {
  if {[info exists chain_pins($name)]} {
    set net [chain_out $name]
    foreach pin $chain_pins($name) {
      move_pin $pin $net
    }
  }
}

# UNUSED LOGIC
# New cells that drive nothing, such as the driver of an output port that the partition leaves unread
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set unused {}
set changed 1
while {$changed} {
  set changed 0
  set living {}
  foreach inst $new_insts {
    set outputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend outputs $net
        if {[load_count $net]} {
          set used 1
        }
      }
    }
    if {$used} {
      lappend living $inst
      continue
    }
    lappend unused [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[is_empty $net]} {
        set index [lsearch -exact $stage_nets $net]
        if {$index >= 0} {
          set stage_nets [lreplace $stage_nets $index $index]
        }
        odb::dbNet_destroy $net
      }
    }
    set changed 1
  }
  set new_insts $living
}
if {[llength $unused]} {
  puts "Unused new cells removed: [join $unused {, }]"
}

# DEAD BUFFERS
# A kept buffer whose loads were all old cells now drives nothing and goes. Such buffers lie outside
# the stage's path, so they are listed.
set dead {}
set changed 1
while {$changed} {
  set changed 0
  set living_nets {}
  foreach net $stage_nets {
    if {[is_empty $net]} {
      odb::dbNet_destroy $net
      set changed 1
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    set source [driver $net]
    if {!$loads && $source ne "" && [is_iterm $source] && [is_buffer [$source getInst]]
        && [lsearch -exact $new_insts [$source getInst]] < 0} {
      set input [[[$source getInst] findITerm A] getNet]
      lappend dead [[$source getInst] getName]
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $net
      if {$input ne "NULL" && [lsearch -exact $stage_nets $input] < 0} {
        lappend living_nets $input
      }
      set changed 1
      continue
    }
    lappend living_nets $net
  }
  set stage_nets [unique $living_nets]
}
if {[llength $dead]} {
  puts "Removed [llength $dead] buffers outside the stage's path that fed only old cells: [join $dead {, }]"
}

# Connection checks
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 953 "[$inst getName] pin [[$iterm getMTerm] getName] is unconnected."
    }
  }
}
# Changed nets are kept by name, because repair may destroy some of them.
set touched [dict create]
proc touch_nets {insts} {
  global touched
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
proc touched_nets {} {
  global block touched
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
touch_nets $new_insts
foreach net $stage_nets {
  dict set touched [$net getName] 1
}
set unread {}
foreach net [touched_nets] {
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
      incr loads -1
    }
  }
  if {$drivers != 1} {
    utl::error FLW 954 "Net [$net getName] has $drivers drivers after the edit."
  }
  if {$loads < 1} {
    lappend unread [$net getName]
  }
}
if {[llength $unread]} {
  puts "Signals that only old cells read, now without a load: [join $unread {, }]"
}
global_connect
puts [format "Edit: %d old cells removed, %d new cells, %d flops matched by name, %d new flops, %d old flops dropped" \
  $old_count [llength $new_insts] [llength $matched] [llength $unmatched] [expr {[llength $flop_names] - [llength $matched]}]]

array set is_new {}
foreach inst $new_insts {
  set is_new($inst) 1
}

# BOUNDARY BUFFERS
# Repair may not change a net that reaches a frozen cell, so such nets kept the stage's loads
# unrepaired (run e2: gain_shift[0], whose scan output also fed a frozen SI, drove 42 pins at 453 ps).
# Each such net keeps its driver, its frozen loads and one new buffer, which takes over the stage's
# pins on it, and repair works on the buffer's side. Where a new cell's output reaches frozen cells
# only at SI pins, those pins move behind the buffer instead, because a faster scan hop into a frozen
# flop would cut its hold margin, which repair cannot restore there. Clock nets and partition pins
# stay as they are.
set boundary_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set boundary_inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set boundary_buffers {}

# WEAK FROZEN DRIVERS
# A frozen cell of drive 1 far from the fence cannot take the new branch to its boundary buffer (run e8:
# 18 slew pins up to 387 ps on acc_im[32] and acc_im[38] of lane 0, each driven by an INVx1 some 55 to
# 75 um from the fence). [frozen] keeps every frozen cell in place and every new cell in the fence, so
# such a driver grows in place where the sites to its right are free. Else, if it is an inverter with a
# stronger driver on its input, the boundary cell becomes an inverter on that input, and the frozen
# inverter keeps its frozen loads alone.
set weak_driver_distance [ord::microns_to_dbu 40]
set resized_frozen {}
set tapped_frozen {}
proc drive_strength {master} {
  if {[regexp {x(\d+)[a-z]*_ASAP7} $master -> drive]} {
    return $drive
  }
  return 0
}
proc fence_distance {inst} {
  global fence
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {max(0, [$fence xMin] - $x, $x - [$fence xMax]) + max(0, [$fence yMin] - $y, $y - [$fence yMax])}]
}
proc sites_free {inst right} {
  global block
  set box [$inst getBBox]
  if {$right > [[$block getCoreArea] xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}
# Grows a frozen cell in place to drive 2 or 3 of its own flavour; returns 1 when it fits.
proc resize_in_place {inst} {
  global db
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+)x1_(ASAP7_75t_\w+)$} $master -> function flavor]} {
    return 0
  }
  set location [$inst getLocation]
  foreach drive {3 2} {
    set bigger [$db findMaster ${function}x${drive}_$flavor]
    if {$bigger eq "NULL" || [$bigger getHeight] != [[$inst getMaster] getHeight]} {
      continue
    }
    if {![sites_free $inst [expr {[[$inst getBBox] xMin] + [$bigger getWidth]}]]} {
      continue
    }
    if {![$inst swapMaster $bigger]} {
      continue
    }
    if {[$inst getLocation] eq $location} {
      return 1
    }
    $inst swapMaster [$db findMaster $master]
    $inst setLocation {*}$location
  }
  return 0
}
foreach net [touched_nets] {
  set source [driver $net]
  if {$source eq "" || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set stage_pins {}
  set frozen_pins {}
  set frozen_functional 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[info exists is_new([$iterm getInst])]} {
      lappend stage_pins $iterm
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock 1
      }
    } else {
      lappend frozen_pins $iterm
      if {[[$iterm getMTerm] getName] ne "SI"} {
        set frozen_functional 1
      }
    }
  }
  set new_source [info exists is_new([$source getInst])]
  if {$clock || ![llength $stage_pins] || ($new_source && ![llength $frozen_pins])
      || (!$new_source && ![llength $frozen_pins] && [llength $stage_pins] == 1)} {
    continue
  }
  set moved_pins $stage_pins
  if {$new_source && !$frozen_functional} {
    set moved_pins $frozen_pins
  }
  set master $boundary_buffer_master
  set input_net $net
  set source_inst [$source getInst]
  if {!$new_source && [drive_strength [[$source_inst getMaster] getName]] == 1
      && [fence_distance $source_inst] > $weak_driver_distance} {
    set source_input [$source_inst findITerm A]
    set input_driver [expr {$source_input eq "NULL" ? "" : [driver [$source_input getNet]]}]
    if {[resize_in_place $source_inst]} {
      lappend resized_frozen $source_inst
    } elseif {[string match INV* [[$source_inst getMaster] getName]] && $input_driver ne ""
        && [is_iterm $input_driver] && [drive_strength [[[$input_driver getInst] getMaster] getName]] > 2} {
      set master $boundary_inverter_master
      set input_net [$source_input getNet]
      lappend tapped_frozen $source_inst
    }
  }
  set index [llength $boundary_buffers]
  set buffer [odb::dbInst_create $block $master "${prefix}eco_boundary_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "${prefix}eco_boundary_$index"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $moved_pins {
    move_pin $iterm $buffer_net
  }
  lappend boundary_buffers $buffer
  lappend new_insts $buffer
  set is_new($buffer) 1
}
touch_nets $boundary_buffers
# A resized cell's pins moved, so every net on it is routed again, and the check takes its name.
touch_nets $resized_frozen
set file [open $::env(RESULTS_DIR)/5_eco_resized.txt w]
foreach inst $resized_frozen {
  puts $file [$inst getName]
}
close $file
global_connect
puts "Boundary buffers: [llength $boundary_buffers]"
proc inst_names {insts} {
  set names {}
  foreach inst $insts {
    lappend names "[$inst getName] ([[$inst getMaster] getName])"
  }
  return [join $names {, }]
}
puts "Weak frozen drivers: [llength $resized_frozen] resized in place [inst_names $resized_frozen],\
  [llength $tapped_frozen] read through a boundary inverter [inst_names $tapped_frozen]"

# PLACEMENT
# Global placement of the new cells alone inside the stage's fence, then legalization and detailed
# improvement. Every other cell is LOCKED meanwhile, so neither the placer nor the improver's flips
# move it.
set fence_left [$fence xMin]
set fence_bottom [$fence yMin]
set fence_right [$fence xMax]
set fence_top [$fence yMax]
foreach inst $new_insts {
  $inst setOrient R0
  $inst setLocation [expr {($fence_left + $fence_right) / 2}] [expr {($fence_bottom + $fence_top) / 2}]
  $inst setPlacementStatus PLACED
  $group addInst $inst
}

proc place_new {global_placement} {
  global block is_new
  set kept {}
  foreach inst [$block getInsts] {
    if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  if {$global_placement} {
    global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
      -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  improve_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
}

# Half-perimeter wirelength of the nets on the new cells, in microns
proc stage_wirelength {} {
  global block is_new
  set total 0
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![info exists is_new($inst)]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set xs {}
      set ys {}
      foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach pin [$net getBTerms] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      incr total [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
  }
  return [expr {$total / 1000.0}]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

place_new 1
puts [format "Placement: stage wirelength %.0f um after global and detailed placement" [stage_wirelength]]
destroy_wires [touched_nets]
global_route -end_incremental -allow_congestion -verbose

# REPAIR
# Every other cell, and every net that reaches one, is dont_touch during repair. A net with frozen
# loads must be held too, or the resizer stops on it (RSZ-3006). As in the flow's global route step,
# repair runs outside an incremental routing session.
set_dont_use $::env(DONT_USE_CELLS)
report_estimate "After the edit"
set held_insts {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
proc reaches_frozen {net} {
  global is_new
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![info exists is_new([$iterm getInst])]} {
      return 1
    }
  }
  return 0
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch]
      && (![dict exists $touched [$net getName]] || [reaches_frozen $net])} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
array set before_repair {}
foreach inst [$block getInsts] {
  set before_repair($inst) 1
}

# The estimator keeps the nets that the edit changed, destroyed ones too, as invalid until a placement
# estimate clears them all. Without that the resizer stops (EST-0104).
estimate_parasitics -placement
estimate_parasitics $parasitics
# The new stage's nets get twice the flow's slew and capacitance margin, because their estimate comes
# from global routes, and the detailed routes in the fence are longer.
repair_design -verbose -slew_margin [expr {2 * $::env(SLEW_MARGIN)}] -cap_margin [expr {2 * $::env(CAP_MARGIN)}]
estimate_parasitics $parasitics
repair_timing_helper

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_insts {}
foreach inst [$block getInsts] {
  if {![info exists before_repair($inst)]} {
    set name [$inst getName]
    if {[string first $prefix $name] != 0} {
      $inst rename "${prefix}eco_$name"
    }
    $group addInst $inst
    set is_new($inst) 1
    lappend new_insts $inst
    lappend repair_insts $inst
  }
}
touch_nets $repair_insts
puts "Repair added [llength $repair_insts] cells"
global_connect
global_route -start_incremental -allow_congestion
place_new 0
puts [format "Placement: stage wirelength %.0f um after repair" [stage_wirelength]]

# NETS OVER NEW CELLS
# A held wire over a new cell on M1 or M2 blocks its pins, as in the fix stage (run e8: the held side of
# every router marker in the fence). Such nets lose their wires and are routed with the changed ones.
source $::env(PROJECT_SCRIPTS)/route_handoff.tcl
set crossing [nets_over_cells [concat $new_insts $resized_frozen] {M1 M2}]
foreach net $crossing {
  dict set touched [$net getName] 1
}
puts "Nets over new cells: [llength $crossing] routed again"
destroy_wires [touched_nets]
global_route -end_incremental -allow_congestion -verbose

report_estimate "After repair"

# Paths that start or end at the new flops
proc stage_slack {delay} {
  global new_flop
  set clock_pins {}
  set data_pins {}
  foreach base [array names new_flop] {
    lappend clock_pins [sta::find_pin "[$new_flop($base) getName]/CLK"]
    lappend data_pins [sta::find_pin "[$new_flop($base) getName]/D"]
  }
  set worst 1e30
  foreach direction {-from -to} pins [list $clock_pins $data_pins] {
    foreach path [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1] {
      set worst [expr {min($worst, [$path slack])}]
    }
  }
  return [expr {$worst * 1e12}]
}
puts [format "Paths of the new stage, with %s parasitics: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [string range $parasitics 1 end] [stage_slack max] [stage_slack min]]

# ROUTING HAND-OFF
# The changed nets are routed in a session of their own (scripts/route_changed.tcl), and
# scripts/splice_fill.tcl splices their wires into this database.
set rerouted_nets [touched_nets]
# The count of rerouted nets goes into the database for the frozen check's report.
odb::dbIntProperty_create $block eco_rerouted_nets [llength $rerouted_nets]
set guides [write_route_handoff $rerouted_nets 5_eco]

puts [format "ECO layout: %d cells removed, %d cells added (%d by repair), %d nets rerouted with %d guides, %.0f s" \
  [expr {$old_count + [llength $dead]}] [llength $new_insts] [llength $repair_insts] \
  [llength $rerouted_nets] $guides [expr {[clock seconds] - $start_time}]]
