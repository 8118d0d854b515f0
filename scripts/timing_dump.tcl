# Slack at every port and endpoint

lassign [split $::env(LAYOUT_STAGE) .] session corner mode
set design $::env(LAYOUT_DESIGN)
set view_name ${design}_$corner.lib
if {$mode ne ""} {
  if {![info exists ::env(VIEW_MODE_SDC)] || ![file readable $::env(VIEW_MODE_SDC)]} {
    puts "Timing dump: FAIL mode $mode needs the view's mode constraints in VIEW_MODE_SDC"
    exit 1
  }
  set view_name ${design}_${mode}_$corner.lib
}
set dump $::env(TIMING_DUMP)
file mkdir [file dirname $dump]
puts "Timing dump: $session session, $corner corner, [file tail $::env(LAYOUT_SDC)]"

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}

# Load the routed level, or a wrapper around the level's timing view
if {$session eq "model"} {
  read_liberty $::env(LAYOUT_OUT)/abstract/$view_name

  # Copy the port declarations of the routed netlist into a wrapper with one instance of the view
  set stream [open $::env(LAYOUT_OUT)/final.v]
  set text [read $stream]
  close $stream
  if {![regexp "module $design\\s*\\((\[^;\]*)\\);(.*?)\\nendmodule" $text -> port_list declarations]} {
    puts "Timing dump: FAIL no module $design in final.v"
    exit 1
  }
  set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list]
  set wrapper $::env(LAYOUT_OUT)/view_check/${design}_view.v
  file mkdir [file dirname $wrapper]
  set stream [open $wrapper w]
  puts $stream "module ${design}_view ([join $ports {, }]);"
  foreach line [split $declarations "\n"] {
    if {[regexp {^\s*(input|output)\s} $line]} {
      puts $stream $line
    }
  }
  puts $stream "  $design u_view ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${design}_view
} else {
  read_db $::env(LAYOUT_DB)
  source [file join [file dirname [info script]] liberty_cells.tcl]
  require_liberty_cells

  # Extract the routed wires at this corner, through a SPEF that the session
  # removes, ahead of the constraints, which read the clock arrivals
  set spef $dump.spef
  extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Constraints: the routed sessions against the built tree, the view sessions as the views were written
if {$session eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
if {$mode ne ""} {
  read_sdc $::env(VIEW_MODE_SDC)
}
set_propagated_clock [all_clocks]
if {$session ne "routed"} {
  set_clock_latency -source 0 [all_clocks]
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return INF
  }
  return [format %.4f $value]
}

# Ports, then endpoints, then the worst slack
set stream [open $dump w]
puts $stream "session $session $corner $::env(LAYOUT_SDC)"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [expr {$name in $clock_ports ? "clock" : [get_property $port direction]}]
  puts $stream "port $name $direction [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
  incr ports
}
set ends 0
if {$session eq "routed"} {
  foreach pin [sta::endpoints] {
    puts $stream "end [get_full_name $pin] [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]"
    incr ends
  }
}
puts $stream "worst [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]"
puts $stream "done"
close $stream
puts "Timing dump: $ports ports and $ends endpoints written to $dump"
