# Hold closure on the extracted wires

source $::env(LAYOUT_PROCS)

# The recovery steps before judge paths on the estimates of global routing, so
# every register input that the routed wires leave under 3 ps of hold slack at
# any corner gets delay buffers up to 8 ps, one for every 12 ps that it lacks
extract_for_timing -ext_model_file $::env(RCX_RULES)
set block [ord::get_db_block]
set floor 3.0
set target 8.0
set step 12.0
set delay_cell BUFx2_ASAP7_75t_R

# Mend the markers that detailed routing leaves, and route again from these
# wires while some remain, as the closing pass after detailed routing does
proc close_route {} {
  set left [mend_route_violations]
  set round 0
  while {$left > 0 && $round < 2} {
    puts "Hold closure: $left routing violations left, routing again"
    detailed_route -droute_end_iter 64 -verbose 1
    set left [mend_route_violations]
    incr round
  }

  # A marker that stays marks a spot where the wires already there leave too
  # few tracks, and routing again from them puts the same nets back: take the
  # wires off every net and route the whole die again. The guides of the
  # incremental routes overflow by then, so the global route is made anew too.
  if {$left > 0} {
    puts "Hold closure: $left routing violations left, routing every net again"
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -congestion_iterations 30
    detailed_route -droute_end_iter 64 -verbose 1
    set left [mend_route_violations]
  }
  if {$left > 0} {
    write_db [file join $::env(RESULTS_DIR) 5_2_route-failed.odb]
    error "Hold closure: $left routing violations left after $round more rounds and a route of every net"
  }
}

# Note each net's pins and each cell's place and size, and route again the nets
# that an edit touched
proc note_layout {block} {
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    dict set ::pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set ::places_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

proc route_touched {block} {
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set moved [expr {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {!$moved && (![dict exists $::places_before [$inst getName]]
          || [dict get $::places_before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]])} {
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
  global_route -end_incremental
  detailed_route {*}$::all_args
  close_route
  extract_for_timing -ext_model_file $::env(RCX_RULES)
  return [llength $touched]
}

# Repair slew and load on the extracted wires, where a long net of the
# recovery steps still breaks the limit
note_layout $block
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
puts "Hold closure: slew and load repaired on the extracted wires, [route_touched $block] nets routed again"

# Size up again where that repair left a path under the level's kept setup
# margin (0 ps where the level keeps none), because its buffers on long nets
# can be slow: one BUFx2 on a routed net of the release 1.3 top took 310 ps
set keep [expr {[info exists ::env(LP_SETUP_KEEP)] ? $::env(LP_SETUP_KEEP) : 0.0}]
set setup [sta::worst_slack -max]
if {$setup < $keep} {
  repair_routed_paths -setup_margin $keep -rounds 3 -rules $::env(RCX_RULES)
  close_route
  extract_for_timing -ext_model_file $::env(RCX_RULES)
  puts [format "Hold closure: setup slack %.1f ps after the slew and load repair, %.1f ps after sizing up, kept %.1f ps" \
    $setup [sta::worst_slack -max] $keep]
  if {[sta::worst_slack -max] < 0.0} {
    error "Hold closure: setup slack [format %.1f [sta::worst_slack -max]] ps after sizing up"
  }
}

proc short_inputs {floor} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {![regexp {/(D|SI)$} $name]} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

set added 0
set round 0
set short [short_inputs $floor]
puts "Hold closure: [dict size $short] register inputs under $floor ps on the routed wires"
while {[dict size $short] && $round < 3} {
  incr round
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
  }

  # Put the buffers in front of each end
  global_route -start_incremental
  dict for {name slack} $short {
    set pin [get_pins $name]
    set count [expr {int(ceil(($target - $slack) / $step))}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set i 0} {$i < $count} {incr i} {
      set buffer hold[expr {2000000 + [incr added]}]
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
        -buffer_name $buffer -net_name $buffer
    }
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
      if {!$moved && (![dict exists $places_before [$inst getName]]
          || [dict get $places_before [$inst getName]] ne [$inst getLocation])} {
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
  puts "Hold closure: round $round, $added buffers in all, [llength $touched] nets to route again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  close_route
  extract_for_timing -ext_model_file $::env(RCX_RULES)
  set short [short_inputs $floor]
}
if {[dict size $short]} {
  error "Hold closure: [dict size $short] register inputs still under $floor ps, such as [lindex [dict keys $short] 0]"
}
puts "Hold closure: every register input keeps $floor ps of hold slack on the routed wires"
