# PORT BUFFERS OF THE SCAN PORTS
# The port buffering before global placement leaves out scan_en, which that step holds constant, and
# scan_in[8], which then still fed scan_out[8] directly. Every scan port that does not meet exactly one
# buffer gets one here, at its pin, ahead of detailed placement.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_* $name] && $name ne "test_mode"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 945 "Scan port $name is not connected."
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend cells $iterm
    }
  }
  if {[llength $cells] == 1 && [string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    continue
  }

  # The buffer takes over every pin of the port's net, and the port keeps only the buffer.
  set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_$added"]
  set inner_net [odb::dbNet_create $block "scan_port_net_$added"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan port $name: buffer [$buffer getName] added"
  incr added
}
