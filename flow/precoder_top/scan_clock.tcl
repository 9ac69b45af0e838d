# CLOCK PORT OF A SCAN CELL
# Traced back through clock gates and buffers. Hook scripts run inside a proc, so the cache is global.
array unset ::scan_clock_port
proc scan_clock_port {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_port($name)]} {
    return $::scan_clock_port($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 930 "Clock net $name has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } else {
      utl::error FLW 931 "Clock net $name comes from $master [$inst getName], which the trace does not pass."
    }
    set port [scan_clock_port [$input getNet]]
  }
  set ::scan_clock_port($name) $port
  return $port
}
