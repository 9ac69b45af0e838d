# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis. The values are the
# extraction rules' figures.
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  if {[[[ord::get_db] getTech] findLayer $layer] ne "NULL" && [[[[ord::get_db] getTech] findLayer $layer] getResistance] == 0} {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
