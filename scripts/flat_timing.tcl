# Flat timing of the top with its tiles

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set view $::env(FLAT_VIEW)
set top_routed $::env(FLAT_TOP_ROUTED)
set tiles 12

# Load the libraries of this corner, and the tile's own view when the tiles stay black boxes
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {$view eq "views"} {
  read_liberty $::env(FLAT_TILE_LIB)
}

# Link the top, with the tile netlist under every tile instance in the flat view
read_verilog $::env(FLAT_TOP_NETLIST)
if {$view eq "flat"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
}
link_design sfg_top

# Read the top's parasitics, and each tile's at its own instance
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq "flat"} {
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $::env(FLAT_TILE_SPEF)
  }
}

# Read the constraints after the parasitics and, on a routed top, with the tree marked as built, so that the port budgets count from the mean arrival of the routed clock rather than its ideal edge
if {$top_routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# Clocks
# Before the top has its tree, every clock stays ideal at both levels, as the tile's timing view assumes that the top's tree will line the tile's registers up with its own.
if {$top_routed} {
  set_propagated_clock [all_clocks]
  set source "routed top, extracted parasitics, propagated clocks"
} else {
  set source "placed top, estimated parasitics, ideal clocks"
}

# Mean clock arrival of the tiles' registers and of the top's own, midway between early and late
if {$top_routed && $view eq "flat"} {
  set arrivals [dict create tile {} top {}]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no core_clk arrival at [get_full_name $pin]"
    }
    set group [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}]
    dict lappend arrivals $group [expr {($early + $late) / 2.0}]
  }
  dict for {group values} $arrivals {
    puts [format "ARRIVAL %s %s %s registers %d mean %.1f" $corner $mode $group [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  }
}

# Report the worst paths and the slack
puts "== $view timing, $corner corner, mode $mode ($source)"
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
puts [format "SLACK %s %s %s setup %.1f hold %.1f (%s)" \
  $view $corner $mode [worst_slack -max] [worst_slack -min] $source]
