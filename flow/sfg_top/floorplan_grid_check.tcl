# Supply checks

# Stop on any part of either supply net that the grid leaves cut off, the pins of the tiles and banks included
foreach net {VDD VSS} {
  check_power_grid -net $net
}
