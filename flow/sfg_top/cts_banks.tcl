# Tile and bank clocks

source $::env(LAYOUT_PROCS)

set scenes [lmap scene [sta::scenes] {$scene name}]
set tile_libs [dict create slow $::env(SFG_TILE_SLOW_LIB) fast $::env(SFG_TILE_FAST_LIB)]
set tile_clocks [get_pins -of_objects [get_cells -filter "ref_name == sfg_tile" *] -filter "is_clock"]

# Arrival of a rising core_clk edge at a pin, midway between early and late
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Read a one-dimensional table of the tile's clock pin from its timing view
proc clock_tree_table {lib_file timing_type} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "timing_type : $timing_type;" $text]
  if {$start < 0} {
    error "$lib_file has no $timing_type"
  }
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]*)"\)} $text -> index
  return [list [split $index ","] [split $values ","]]
}

proc interpolate {table x} {
  lassign $table xs ys
  for {set i 1} {$i < [llength $xs] - 1 && $x > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Insertion delay inside the tile, from its clock pin to its flops, midway between the shortest and longest path
proc tile_insertion {lib_file slew} {
  set shortest [interpolate [clock_tree_table $lib_file min_clock_tree_path] $slew]
  set longest [interpolate [clock_tree_table $lib_file max_clock_tree_path] $slew]
  return [expr {($shortest + $longest) / 2.0}]
}

# Mean arrival at the top's own flops, clock gates and macros left out
proc register_mean {scene} {
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    lappend arrivals [rise_arrival $pin $scene]
  }
  return [mean $arrivals]
}

# Arrival at the flops inside one tile
proc tile_arrival {pin scene lib_file} {
  set slew [get_property $pin slew_max_rise]
  return [expr {[rise_arrival $pin $scene] + [tile_insertion $lib_file $slew]}]
}

# Report the arrivals of each group against the top's flops
proc report_clock_groups {label scenes tile_clocks tile_libs} {
  foreach scene $scenes {
    set registers [register_mean $scene]
    set tiles [lmap pin $tile_clocks {tile_arrival $pin $scene [dict get $tile_libs $scene]}]
    set banks {}
    foreach pair $::bank_clocks {
      if {![catch {rise_arrival [get_pins [lindex $pair 0]] $scene} arrival]} {
        lappend banks $arrival
      }
    }
    set line [format "Clock %s, %s: top flops %.1f ps, tile flops %+.1f ps (%+.1f to %+.1f)" $label $scene $registers \
      [expr {[mean $tiles] - $registers}] [expr {[tcl::mathfunc::min {*}$tiles] - $registers}] [expr {[tcl::mathfunc::max {*}$tiles] - $registers}]]
    if {[llength $banks]} {
      append line [format ", banks %+.1f ps (%+.1f to %+.1f)" [expr {[mean $banks] - $registers}] \
        [expr {[tcl::mathfunc::min {*}$banks] - $registers}] [expr {[tcl::mathfunc::max {*}$banks] - $registers}]]
    }
    puts $line
  }
}

estimate_parasitics -placement
report_clock_groups "after the tree" $scenes $tile_clocks $tile_libs

# Delay each tile clock pin by one buffer where its flops see the edge before the top's flops by more than
# TILE_CLOCK_STEP_EARLY, about half the buffer's delay: by default one BUFx4_ASAP7_75t_L (TILE_CLOCK_STEP_CELL) at 16 ps.
# The tree builder balances a tile against its longest internal clock path, which leaves the tile's flops early by half the spread of that path.
set slow [lindex $scenes 0]
set registers [register_mean $slow]
set delay_cell [expr {[info exists ::env(TILE_CLOCK_STEP_CELL)] ? $::env(TILE_CLOCK_STEP_CELL) : "BUFx4_ASAP7_75t_L"}]
set least_early [expr {[info exists ::env(TILE_CLOCK_STEP_EARLY)] ? $::env(TILE_CLOCK_STEP_EARLY) : 16.0}]
set delayed 0
foreach pin $tile_clocks {
  set early [expr {$registers - [tile_arrival $pin $slow [dict get $tile_libs $slow]]}]
  puts [format "Clock: %s flops %.1f ps before the top flops" [get_full_name [get_cells -of_objects $pin]] $early]
  if {$early < $least_early} {
    continue
  }
  set name [get_name [get_cells -of_objects $pin]]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set iterm [[[ord::get_db_block] findInst $name] findITerm core_clk]
  set pin_box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
  set_dont_touch $buffer
  incr delayed
}
puts "Clock: $delayed tile clock pins delayed by one $delay_cell"

# Give each tile's five banks a branch of their own, fed from the net at the tile's clock pin.
# A bank then follows its own tile's edge, and its lead on the tile flops is the tile's insertion delay less the branch, both built of the same low threshold buffers, so that the lead scales with the corner as the tile's tree does.
set block [ord::get_db_block]
set bank_nets {}
set roots [dict create]
foreach pin $tile_clocks {
  set tile [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
  regexp {^u_tile_([0-9]+)$} [$tile getName] -> t
  set iterm [$tile findITerm core_clk]
  set pin_box [$iterm getBBox]
  set net [odb::dbNet_create $block bank_clock_$t]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] bank_clock_root_$t]
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $root setPlacementStatus PLACED
  [$root findITerm Y] connect $net
  [$root findITerm A] connect [$iterm getNet]
  lappend bank_nets bank_clock_$t
  dict set roots $t [list $root $pin]
}
set bank_pins [dict create]
foreach pair $::bank_clocks {
  regexp {^u_(?:frame0|frame1|resid|sub0|sub1)_([0-9]+)[./]} [lindex $pair 0] -> t
  connect_pin [get_nets bank_clock_$t] [get_pins [lindex $pair 0]]
  dict lappend bank_pins $t [get_pins [lindex $pair 0]]
}
foreach t [dict keys $roots] {
  if {![dict exists $bank_pins $t] || [llength [dict get $bank_pins $t]] != 5} {
    error "tile $t does not have exactly five bank clock pins"
  }
}
clock_tree_synthesis -clk_nets $bank_nets {*}[tree_limit_options -skew 10 -sink_slew 50] -buf_list $::bank_clock_buffers
estimate_parasitics -placement

# Lead of a tile's flops on its banks at one corner
proc bank_lead {pin banks scene lib_file} {
  return [expr {[tile_arrival $pin $scene $lib_file] - [mean [lmap bank $banks {rise_arrival $bank $scene}]]}]
}

# Delay each branch by buffers at its root until the lead suits both corners.
# At the fast corner the lead must cover the bank's 55 ps hold against the tile's write data, less the tile's own clock-to-output, so it is held to 20 ps or more.
# At the slow corner the lead comes off the read data's way into the tile, whose hold failed at 144 ps of lead, so it is held to 120 ps or less.
# A buffer is kept only while it raises the smaller of the two margins.
# A speed grade whose tile takes less lead in its bank budgets gives its own most slow lead, and a build whose tile
# takes more lead in its request budget gives its own least fast lead.
set least_fast_lead [expr {[info exists ::env(BANK_LEAD_LEAST_FAST)] ? $::env(BANK_LEAD_LEAST_FAST) : 20.0}]
set most_slow_lead [expr {[info exists ::env(BANK_LEAD_MOST_SLOW)] ? $::env(BANK_LEAD_MOST_SLOW) : 120.0}]
set fast [lindex $scenes end]
set branch_cell BUFx4_ASAP7_75t_L
foreach t [lsort -integer [dict keys $roots]] {
  lassign [dict get $roots $t] root pin
  set banks [dict get $bank_pins $t]
  set root_input [$root findITerm A]
  set leads [lmap scene [list $slow $fast] {bank_lead $pin $banks $scene [dict get $tile_libs $scene]}]
  set margin [expr {min([lindex $leads 1] - $least_fast_lead, $most_slow_lead - [lindex $leads 0])}]
  set count 0
  while {$count < 12} {
    lassign [$root getLocation] x y
    set name bank_clock_delay_${t}_$count
    set feed [$root_input getNet]
    insert_buffer -buffer_cell $branch_cell -load_pins [get_pins [$root getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set trial [lmap scene [list $slow $fast] {bank_lead $pin $banks $scene [dict get $tile_libs $scene]}]
    set trial_margin [expr {min([lindex $trial 1] - $least_fast_lead, $most_slow_lead - [lindex $trial 0])}]

    # Take the buffer out again where it lowers the margin
    set buffer_net [$root_input getNet]
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$trial_margin <= $margin} {
      $root_input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      $root_input connect $feed
      estimate_parasitics -placement
      break
    }
    set_dont_touch [get_cells [$buffer getName]]
    set leads $trial
    set margin $trial_margin
    incr count
  }
  set_dont_touch [get_cells [$root getName]]
  puts [format "Clock: banks of tile %d behind %d %s, for a lead of %.1f ps slow and %.1f ps fast" $t $count $branch_cell {*}$leads]

  # A build that asks for its own floor fails where a branch cannot reach it, because its tile's request budget takes that floor
  if {[info exists ::env(BANK_LEAD_LEAST_FAST)] && [lindex $leads 1] < $least_fast_lead} {
    error [format "Clock: banks of tile %d lead by %.1f ps fast, under the floor of %.1f ps" $t [lindex $leads 1] $least_fast_lead]
  }
}

estimate_parasitics -placement
report_clock_groups "with banks" $scenes $tile_clocks $tile_libs

# Budgets and repair against the finished tree
source [file join [file dirname [info script]] .. common cts_budgets.tcl]

# Repair the hold misses that remain where the first pass stopped at its buffer cap.
# The margin on the bank writes of the tiles takes most of that cap, which left the input stream short.
# At a margin of zero the repair also pads ends that already meet, so the margin is set just under it.
repair_timing -hold -hold_margin -1
detailed_placement
foreach scene $scenes {
  puts [format "Clock: worst hold after repair, %s: %.1f ps" $scene [sta::worst_slack -min -scene $scene]]
}

report_clock_groups "after repair" $scenes $tile_clocks $tile_libs
