# Engine tile, layout constraints

source [file join [file dirname [info script]] .. .. constraints sfg_tile.func.sdc]

# Release scan_en, so that placement buffers it and hold repair covers the chains
unset_case_analysis [get_ports scan_en]
