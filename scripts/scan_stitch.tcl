# SCAN CHAINS BY LOCATION
# Runs after global placement. Chain c takes the c-th quarter of the flops from west to east, runs south
# through the western half of its stripe and back north through the eastern half, so that both of its
# ends lie near the pins. SDFH has only QN, so the data inverts at every stage.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 920 "Only $flop_count scan flops for $chain_count chains."
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# The RTL ties scan_out low. Port buffering (global placement, ahead of this script) has put a buffer
# between the tie and the port; the buffer stays, its input moves to the chain, and the tie cell goes once
# nothing else reads it. Without the buffer the last flop would drive the port directly (signoff
# port_buffers, run s5).
proc drop_tie {net} {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      if {$old_net ne "NULL"} {
        drop_tie $old_net
      }
      return
    }
    $bterm disconnect
    drop_tie $port_net
  }
  # No buffer on the port (a constant is not buffered): one is added beside the port, and detailed
  # placement legalizes it.
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set safe [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $master "${safe}_buffer"]
  set port_side [odb::dbNet_create $block "${safe}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_side
  $bterm connect $port_side
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
}

set by_x [lsort -integer -index 1 $flops]
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $flop_count / $chain_count}]
  set last [expr {($c + 1) * $flop_count / $chain_count - 1}]
  set stripe [lrange $by_x $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set south_going [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
  set north_going [lsort -integer -increasing -index 2 [lrange $stripe $middle end]]

  set previous [port_net $block "scan_in\[$c\]"]
  foreach entry [concat $south_going $north_going] {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }
  drive_port $block "scan_out\[$c\]" $previous
  puts "Scan chain $c: [expr {$last - $first + 1}] flops"
}
