# Sackville-SFG top, 1.2 GHz grade, mode capture

set core_period 10000.0
set ring_period 10000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Mode
# Hold test_mode high, because a capture cycle clocks the functional paths once at the shift rate with the bank enables still masked.
set_case_analysis 1 [get_ports test_mode]

# Leave scan_en free, so that its turn from shift to capture is timed from the port with its
# half-period input delay, at the scan flops' SE pins and at the clock gates' test enables.

source [file join [file dirname [info script]] sfg_top_1200.common.sdc]
