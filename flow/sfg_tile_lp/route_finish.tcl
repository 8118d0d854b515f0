# Take out the hold buffers that the routed wires leave with slack to spare

source [file join [file dirname [info script]] .. lp route_hold_recover.tcl]

# Buffer the scan_en port
source [file join [file dirname [info script]] .. lp route_port_buffer.tcl]
