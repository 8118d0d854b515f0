# Sackville-SFG engine tile, 1.2 GHz grade, mode capture

set core_period 10000.0

# Clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Mode
# Leave scan_en free, so that its turn from shift to capture is timed from the port with its
# half-period input delay, at the scan flops' SE pins and at the clock gates' test enables.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] sfg_tile_1200.common.sdc]
