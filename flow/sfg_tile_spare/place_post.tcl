# After detailed placement: the spare groups

source [file join [file dirname [info script]] .. spare place_spares.tcl]
