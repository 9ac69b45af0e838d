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

# The RTL ties scan_out low. The tie cell goes, and the port joins the last flop's output net.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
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
