# SCAN FLOP SWAP
# The kit's scan_replace fails on ASAP7, so every DFFHQNx1..x3 becomes the SDFH of the same drive here.
# SDFH has the same D, CLK and QN, so only SE and SI are new. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "No scan_en net in [$block getName]."
}

# KEPT OUT OF THE CHAINS
# SCAN_EXCLUDE lists instance patterns, such as synchronizers and lockup latches, that keep their own
# cell. A pattern that matches no sequential cell stops the flow, so that a renamed module is not missed.
set excluded_patterns {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded_patterns $::env(SCAN_EXCLUDE)
}
array set pattern_hits {}
foreach pattern $excluded_patterns {
  set pattern_hits($pattern) 0
}

set swapped 0
set excluded 0
set missed {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[llength $excluded_patterns] && [regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    set kept 0
    foreach pattern $excluded_patterns {
      if {[string match $pattern [$inst getName]]} {
        incr pattern_hits($pattern)
        set kept 1
      }
    }
    if {$kept} {
      incr excluded
      continue
    }
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $name] && ![string match SDFH* $name]} {
      lappend missed "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "No SDFHx${drive}_ASAP7_75t_$flavor in the loaded libraries."
  }

  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${flop_name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  incr swapped
}

if {[llength $missed]} {
  utl::error FLW 903 "Flops without a scan twin: [join [lrange $missed 0 9] {, }]"
}
foreach pattern $excluded_patterns {
  if {$pattern_hits($pattern) == 0} {
    utl::error FLW 904 "SCAN_EXCLUDE pattern $pattern matches no flop or latch."
  }
}
puts "Scan swap: $swapped flops replaced by SDFH"
if {$excluded} {
  puts "Scan swap: $excluded flops and latches kept out of the chains"
}
