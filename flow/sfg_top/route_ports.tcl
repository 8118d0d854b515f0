# Input port hold on the routed wires

# The input budgets count from the mean clock arrival, which no clock path shares with a capture flop, so these ends carry the full early and late spread of the tree.
# Their hold is repaired here on extracted wires, because the repair of long port wires at global routing speeds up the scan inputs by up to 60 ps after the last hold repair has seen them.
set margin 5.0
set step 12.0
set delay_cell BUFx2_ASAP7_75t_R

# Time the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scenes [lmap scene [sta::scenes] {$scene name}]
set inputs [all_inputs -no_clocks]

# Collect the input ends under the margin, each with its worst slack over the corners
set ends [dict create]
set end_pins [dict create]
foreach scene $scenes {
  foreach path [find_timing_paths -from $inputs -path_delay min -scene $scene -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
      dict set end_pins $name $pin
    }
  }
}
puts "Route: [dict size $ends] input ends under a hold slack of $margin ps"
if {![dict size $ends]} {
  return
}

# Note each net's pins and each cell's place, to find the nets that the edit touches
set block [ord::get_db_block]
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

# Put a chain of delay buffers in front of each end, one for every 12 ps that it lacks
global_route -start_incremental
set added 0
dict for {name slack} $ends {
  set pin [dict get $end_pins $name]
  set count [expr {int(ceil(($margin - $slack) / $step))}]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set i 0} {$i < $count} {incr i} {
    set buffer port_hold_[incr added]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
      -buffer_name $buffer -net_name $buffer
  }
  puts [format "Route: %s at %.1f ps gets %d buffers" $name $slack $count]
}
detailed_placement

# Take the wires off every net whose pins changed or whose cells moved, and route them again
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {!$moved && [dict get $places_before [$inst getName]] ne [$inst getLocation]} {
      set moved 1
    }
  }
  if {$moved} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Route: $added buffers added, [llength $touched] nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args

# Report what remains at the input ends
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach scene $scenes {
  set path [lindex [find_timing_paths -from $inputs -path_delay min -scene $scene -group_path_count 1] 0]
  puts [format "Route: worst input hold on the routed wires, %s: %.1f ps" $scene [get_property $path slack]]
}
