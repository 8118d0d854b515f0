# Slack at the top's pins on the tile boundary

lassign [split $::env(LAYOUT_STAGE) .] view corner mode
set checks $::env(BOUNDARY_CHECKS)
set dump $::env(TIMING_DUMP)
file mkdir [file dirname $dump]
puts "Boundary timing: $view, $corner corner, mode $mode"

# Load the top with the tile netlist in every tile, or with the tile's timing view
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
if {$view eq "views"} {
  read_liberty $::env(BOUNDARY_TILE_LIB)
}
read_verilog $checks/sfg_top/netlist.v
if {$view eq "flat"} {
  read_verilog $checks/sfg_tile/netlist.v
}
link_design sfg_top

# Read the top's parasitics, and each tile's at its own instance
read_spef $checks/sfg_top/parasitics.spef
set tiles [get_cells -filter "ref_name == sfg_tile" *]
set tile_names [lmap tile $tiles {get_full_name $tile}]
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $checks/sfg_tile/parasitics.spef
  }
}

# Constraints against the routed tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return INF
  }
  return [format %.4f $value]
}

# Every top pin on a net to a tile pin other than the clock, named by its direction at the tile
set boundary [dict create]
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_name $pin] eq "core_clk"} {
      continue
    }
    set direction [get_property $pin direction]
    foreach net [get_nets -of_objects $pin] {
      foreach other [get_pins -of_objects $net] {
        if {[get_full_name [get_cells -of_objects $other]] ni $tile_names} {
          dict set boundary [get_full_name $other] $direction
        }
      }
    }
  }
}
if {[llength $tiles] == 0 || ![dict size $boundary]} {
  puts "Boundary timing: FAIL no top pin faces a tile"
  exit 1
}

# Write them in the form of a port dump
set stream [open $dump w]
puts $stream "session $view $corner $::env(LAYOUT_SDC)"
dict for {name direction} $boundary {
  set pin [get_pins $name]
  puts $stream "port $name $direction [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]"
}
puts $stream "worst [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]"
puts $stream "done"
close $stream
puts "Boundary timing: [dict size $boundary] top pins on the tile boundary written to $dump"
