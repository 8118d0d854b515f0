# Buffer behind the scan_en port on the routed tile

source $::env(LAYOUT_PROCS)

# Port buffering leaves alone a port whose net reaches a kept cell, so the RTL
# clock gates, kept at ICGx1 for the bench's probes, hang their test enables on
# the scan_en port itself. Put a buffer behind the port here, after routing,
# so that the placement and clock tree of the rest stay as they are.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "Port buffer: no scan_en port net"
}
set port_net [$port getNet]
foreach iterm [$port_net getITerms] {
  if {[string match "BUF*" [[[$iterm getInst] getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
    puts "Port buffer: scan_en already meets [[$iterm getInst] getName] alone"
    return
  }
}

# Place it in the core next to the port's pin
set pin_box [$port getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# Note each net's pins and each cell's place, to find the nets that the edit touches
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

# Insert and legalize the buffer, then route the touched nets again
global_route -start_incremental
set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets scan_en] -location $location \
  -buffer_name scan_en_port -net_name scan_en_port]
detailed_placement
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {!$moved && (![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne [$inst getLocation])} {
      set moved 1
    }
  }
  if {$moved} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Port buffer: [get_full_name $buffer] behind scan_en at $location, $touched nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args
set left [mend_route_violations]
if {$left > 0} {
  error "Port buffer: $left routing violations left"
}

# Check that the edit cost no slack
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "Port buffer: worst setup slack %.1f ps before and %.1f ps after, hold %.1f ps and %.1f ps" \
  $setup_before $setup_after $hold_before $hold_after]
if {$setup_after < min($setup_before, 0.0) - 0.05 || $hold_after < min($hold_before, 0.0) - 0.05} {
  error "Port buffer: the edit lost slack"
}
