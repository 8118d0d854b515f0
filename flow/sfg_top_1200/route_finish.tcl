# Route closure before the port hold repair

# Mend the markers that detailed routing leaves where the channel's pin fields crowd it, and route again from these wires while some remain, because extraction refuses a layout with shorts
set left [finish_route]
set round 0
while {$left > 0 && $round < 2} {
  puts "Route: $left violations left, routing again"
  detailed_route -droute_end_iter 64 -verbose 1
  set left [finish_route]
  incr round
}
if {$left > 0} {
  error "Route: $left violations left after $round more rounds"
}
puts "Route: no violation left"

# Repair the nets that routing leads round the channel's crowded places, on extracted wires, and route them again.
# Name the cells that repair must not use again, because the routing step does not carry them over from placement.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin 5 -hold_margin 10 -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $::env(GRADE_FLOW_DIR)/../grade/route_thresholds.tcl
source $::env(TOP_FLOW_DIR)/route_ports.tcl
