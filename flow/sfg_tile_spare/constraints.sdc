# Engine tile, spare-cell base of release 1.4, layout constraints

source [file join [file dirname [info script]] .. .. constraints sfg_tile_spare.func.sdc]

# Release scan_en, so that placement buffers it and hold repair covers the chains
unset_case_analysis [get_ports scan_en]

# Time scan_en for hold only. It is static in function and has 10 ns in shift, so its setup at 941 ps binds nothing.
set_false_path -setup -from [get_ports scan_en]
