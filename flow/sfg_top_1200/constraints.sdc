# Top level, 1.2 GHz grade, layout constraints

source [file join [file dirname [info script]] .. .. constraints sfg_top_1200.func.sdc]

# Release scan_en, so that placement buffers it and hold repair covers the chains
unset_case_analysis [get_ports scan_en]

# Time scan_en for hold only. It is static in function and has 10 ns in shift, so its setup at 833 ps binds nothing.
set_false_path -setup -from [get_ports scan_en]

# Keep 25 ps more at the stream outputs. Flat timing takes their reference
# from the mean arrival over the tiles' flops as well, whose clock shares less
# of the launch path, and read out_data[53] 23 ps later than the top's views.
set_output_delay {*}$core_edge -max [expr {380 + 25}] [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_edge -max [expr {360 + 25}] [get_ports s_axis_tready]
