# Layout steps on the router's own commands

# Extract the routed wires and hand them to the timer at once
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# Mend the markers of detailed routing and return the count left
proc mend_route_violations {args} {
  return [finish_route {*}$args]
}

# Repair setup, and hold where a margin is given, on extracted wires.
# Keys: -rules (extraction rules), -setup_margin, -hold_margin, -rounds,
# -slew_margin and -cap_margin (both or neither).
proc repair_routed_paths {args} {
  array set option {-hold_margin {} -rounds {} -slew_margin {} -cap_margin {}}
  array set option $args
  foreach key {-rules -setup_margin} {
    if {![info exists option($key)]} {
      error "repair_routed_paths: $key is missing"
    }
  }

  set command [list repair_routed_timing -setup_margin $option(-setup_margin)]
  if {$option(-hold_margin) eq ""} {
    lappend command -skip_hold
  } else {
    lappend command -hold_margin $option(-hold_margin)
  }
  if {$option(-rounds) ne ""} {
    lappend command -rounds $option(-rounds)
  }
  if {$option(-slew_margin) ne ""} {
    lappend command -design_args [list -slew_margin $option(-slew_margin) -cap_margin $option(-cap_margin)]
  }
  lappend command -extract_args [list -ext_model_file $option(-rules)]
  {*}$command
}

# Clock tree limits as options of the tree builder, in the order given.
# Keys: -skew (all skew), -sink_slew (slew limit at register pins) and
# -slew (slew aim at register pins), each in ps.
proc tree_limit_options {args} {
  set names {-skew -max_skew -sink_slew -max_sink_slew -slew -max_slew}
  set options {}
  foreach {key value} $args {
    if {![dict exists $names $key]} {
      error "tree_limit_options: unknown key $key"
    }
    lappend options [dict get $names $key] $value
  }
  return $options
}
