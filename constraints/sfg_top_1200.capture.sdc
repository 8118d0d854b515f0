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

# scan_en at the ring's chain
# Both clocks run at 100 MHz from the tester in this mode, and scan_en also reaches the ring's
# chain (chain 15), whose flops run on ring_clk. Bound that path by the capture period in place
# of the 941 ps bound of the settings handshake, which reads the half-period input delay of
# scan_en as a miss of several nanoseconds.
set_max_delay $ring_period -from [get_ports scan_en] -to [get_clocks ring_clk]
