# Route closure before the port hold repair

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

# Repair the nets that routing leads round the channel's crowded places, on extracted wires, and route them again.
# Name the cells that repair must not use again, because the routing step does not carry them over from placement.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_paths -setup_margin 5 -hold_margin 10 -rules $::env(RCX_RULES)

source $::env(GRADE_FLOW_DIR)/../grade/route_thresholds.tcl
source $::env(TOP_FLOW_DIR)/route_ports.tcl
