# SUPPLY CHECK
# Cells are not placed yet, so only the grid is checked here. The placed design is checked with every cell after placement.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
