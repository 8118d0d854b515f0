# Power recovery by sizing on the routed wires

source $::env(LAYOUT_PROCS)

# Setup slack that the level keeps, its margin in release 1.1
if {![info exists ::env(LP_SETUP_KEEP)]} {
  error "Power recovery: LP_SETUP_KEEP is not set"
}
set keep $::env(LP_SETUP_KEEP)

extract_parasitics -ext_model_file $::env(RCX_RULES)
set block [ord::get_db_block]

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
  }
  return $area
}

# Ends under the hold margin at any corner, with their worst slack
proc hold_short {} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(LP_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}

set setup_before [sta::worst_slack -max]
set short_before [hold_short]
set area_before [cell_area $block]
set period [get_property [get_clocks core_clk] period]
if {$setup_before <= $keep + 0.01 * $period} {
  puts [format "Power recovery: setup slack %.1f ps leaves nothing above the kept %.1f ps" $setup_before $keep]
  return
}

# Note each net's pins and each cell's place, to find the nets that sizing touches
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Size down where paths have slack beyond the kept margin and room for the
# wires that routing again changes, which cost 60 ps on a first trial, and
# leave hold alone. A build may give less room where its worst path already
# lies under the kept margin and the room, because the repair takes back all
# of its sizing when the worst slack falls at all.
set room [expr {[info exists ::env(LP_RECOVER_ROOM)] ? $::env(LP_RECOVER_ROOM) : 60.0}]

# Name the cells that sizing must not use, because the routing step does not carry them over from placement
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin [expr {$keep + $room}] -skip_buffering
detailed_placement

# Take the wires off every net whose pins changed or whose cells moved or changed, and route them again
set touched {}
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 1] ne [[$inst getMaster] getName]} {
    incr sized
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {!$moved && (![dict exists $places_before [$inst getName]]
        || [dict get $places_before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]])} {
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
puts "Power recovery: $sized cells sized, [llength $touched] nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args
set left [mend_route_violations]
if {$left > 0} {
  error "Power recovery: $left routing violations left"
}

# Repair slew and load, which sizing down breaks on long nets, and size up
# again where the routed wires left a path under the kept margin
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Give the repair the level's rounds, three unless its settings say otherwise
set rounds [expr {[info exists ::env(LP_RECOVER_ROUNDS)] ? $::env(LP_RECOVER_ROUNDS) : 3}]
repair_routed_paths -setup_margin $keep -rounds $rounds -slew_margin 20 -cap_margin 20 \
  -rules $::env(RCX_RULES)
set left [mend_route_violations]
if {$left > 0} {
  error "Power recovery: $left routing violations left after the repair"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Put a chain of delay buffers in front of each end that sizing took under the
# hold margin, or further under it, one for every 12 ps that it lacks, because
# sizing down speeds up short paths too, and route the touched nets again.
# A register's data or scan input is held to the margin itself, because the
# sign-off's own extraction read an end that the routed wires left near zero
# 2 ps lower.
proc new_short {before} {
  set worse [dict create]
  dict for {end slack} [hold_short] {
    set target [expr {[dict exists $before $end] ? min([dict get $before $end], $::env(LP_HOLD_MARGIN)) : $::env(LP_HOLD_MARGIN)}]
    if {[regexp {/(D|SI)$} $end]} {
      set target $::env(LP_HOLD_MARGIN)
    }
    if {$slack < $target - 0.05} {
      dict set worse $end [expr {$target - $slack}]
    }
  }
  return $worse
}
set margin $::env(LP_HOLD_MARGIN)
set step 12.0
set delay_cell BUFx2_ASAP7_75t_R
set added 0
set round 0
set mended [new_short $short_before]
while {[dict size $mended] && $round < 3} {
  incr round
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  dict for {name lack} $mended {
    set pin [get_pins $name]
    set count [expr {int(ceil($lack / $step))}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set i 0} {$i < $count} {incr i} {
      set buffer hold[expr {1000000 + [incr added]}]
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
        -buffer_name $buffer -net_name $buffer
    }
  }
  detailed_placement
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
  puts "Power recovery: round $round, [dict size $mended] ends under the hold margin or under their slack before, $added buffers in all, [llength $touched] nets to route again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  set left [mend_route_violations]
  if {$left > 0} {
    error "Power recovery: $left routing violations left after the hold buffers"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set mended [new_short $short_before]
}

set setup_after [sta::worst_slack -max]
set added_short [new_short $short_before]
puts [format "Power recovery: setup slack %.1f ps before and %.1f ps after, kept %.1f ps; cell area %.1f um2 before and %.1f um2 after" \
  $setup_before $setup_after $keep $area_before [cell_area $block]]
puts "Power recovery: [dict size $short_before] ends under the hold margin before, [dict size $added_short] under it or under their slack before after"
if {$setup_after < $keep - 0.05} {
  error [format "Power recovery: setup slack fell to %.1f ps" $setup_after]
}
if {[dict size $added_short]} {
  error "Power recovery: [dict size $added_short] ends under the hold margin or under their slack before, such as [lindex [dict keys $added_short] 0]"
}
