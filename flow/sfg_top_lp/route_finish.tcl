# Route closure before the port hold repair of release 1.0

source $::env(LAYOUT_PROCS)

# Mend the markers that detailed routing leaves where the channel's pin fields crowd it, and route again from these wires while some remain, because extraction refuses a layout with shorts
set left [mend_route_violations]
set round 0
while {$left > 0 && $round < 2} {
  puts "Route: $left violations left, routing again"
  detailed_route -droute_end_iter 64 -verbose 1
  set left [mend_route_violations]
  incr round
}
if {$left > 0} {
  error "Route: $left violations left after $round more rounds"
}
puts "Route: no violation left"

source [file join [file dirname [info script]] .. sfg_top route_ports.tcl]

# Take out the hold buffers that the routed wires leave with slack to spare
source [file join [file dirname [info script]] .. lp route_hold_recover.tcl]

# Size down on paths with slack, keeping the top's setup margin of release 1.1
source [file join [file dirname [info script]] .. lp route_power_recover.tcl]

# Close hold on the extracted wires
source [file join [file dirname [info script]] .. lp route_hold_close.tcl]
