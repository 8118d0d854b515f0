# After detailed routing: the hold recovery of release 1.3, then hold closure on the extracted wires

source [file join [file dirname [info script]] .. sfg_tile_lp route_finish.tcl]

# Close hold on the extracted wires, as the top of release 1.3 does, because
# the recovery judges global-route estimates and left an input pin 1.1 ps short
# of hold at the slow corner in the first spare-cell build
source [file join [file dirname [info script]] .. lp route_hold_close.tcl]
