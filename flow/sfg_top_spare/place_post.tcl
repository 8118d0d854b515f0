# After the placement repair: the spare groups

source $::env(SPARE_LEVEL_RESIZE_TCL)
source [file join [file dirname [info script]] .. spare place_spares.tcl]
