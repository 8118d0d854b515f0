# Tile and bank clocks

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

# Delay each tile clock pin by one buffer where its flops see the edge more than half a buffer before the top's flops.
# The tree builder balances a tile against its longest internal clock path, which leaves the tile's flops early by half the spread of that path.
set slow [lindex $scenes 0]
set registers [register_mean $slow]
set delay_cell BUFx4_ASAP7_75t_R
set delayed 0
foreach pin $tile_clocks {
  set early [expr {$registers - [tile_arrival $pin $slow [dict get $tile_libs $slow]]}]
  if {$early < 16.0} {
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

# Find the buffers of the ungated register tree by walking down from the clock port through buffers and inverters
set block [ord::get_db_block]
set free_buffers {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match *INV* $master]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend free_buffers $inst
      }
      lappend next [$output getNet]
    }
  }
  set nets $next
}

# Arrival at the output of each buffer of the ungated tree, with its place
set taps {}
foreach inst $free_buffers {
  if {[string match *_clock_delay* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set arrival [rise_arrival [get_pins [$inst getName]/Y] $slow]
  lappend taps [list [[[$inst findITerm Y] getNet] getName] $x $y $arrival]
}

# Pick the tree net whose arrival lies nearest to the aim among those that start within 60 um of a point, or else 120 um.
# A farther net would carry a long wire on a trunk of the register tree and delay every flop behind it.
proc pick_tap {taps x y aim} {
  foreach reach {60000 120000} {
    set best ""
    set best_error 0
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
        continue
      }
      set error [expr {abs($arrival - $aim)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "no clock tree net within 120 um of [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Put the banks on a tree of their own under one root buffer in the middle of the channel
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bank_net [odb::dbNet_create $block bank_clock]
$bank_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] bank_clock_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm Y] connect $bank_net
foreach pair $::bank_clocks {
  connect_pin [get_nets bank_clock] [get_pins [lindex $pair 0]]
}
[$root findITerm A] connect [$block findNet [pick_tap $taps $root_x $root_y 0.0]]
clock_tree_synthesis -clk_nets bank_clock -max_skew 20 -max_sink_slew 50
estimate_parasitics -placement

# Feed the root from the tree net that clocks the banks ahead of the tile flops by a lead that both corners accept.
# At the fast corner the lead must cover the bank's 55 ps hold against the tile's write data, less the tile's own clock-to-output, so it is held to 20 ps or more.
# At the slow corner the lead comes off the read data's way into the tile, whose hold failed at 144 ps of lead, so it is held to 120 ps or less.
set least_fast_lead 20.0
set most_slow_lead 120.0
set bank_pins [lmap pair $::bank_clocks {get_pins [lindex $pair 0]}]
set fast [lindex $scenes end]
set reference [dict create]
foreach scene [list $slow $fast] {
  set tile_mean [mean [lmap pin $tile_clocks {tile_arrival $pin $scene [dict get $tile_libs $scene]}]]
  set bank_latency [expr {[mean [lmap pin $bank_pins {rise_arrival $pin $scene}]] - [rise_arrival [get_pins bank_clock_root/A] $scene]}]
  dict set reference $scene [expr {$tile_mean - $bank_latency}]
}
set best ""
set best_margin 0
foreach tap $taps {
  lassign $tap net tap_x tap_y
  if {abs($tap_x - $root_x) + abs($tap_y - $root_y) > 120000} {
    continue
  }
  set source [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set leads [lmap scene [list $slow $fast] {expr {[dict get $reference $scene] - [rise_arrival $source $scene]}}]
  lassign $leads slow_lead fast_lead
  set margin [expr {min($fast_lead - $least_fast_lead, $most_slow_lead - $slow_lead)}]
  if {$best eq "" || $margin > $best_margin} {
    set best $net
    set best_margin $margin
    set best_leads $leads
  }
}
set tap $best
set root_input [$root findITerm A]
$root_input disconnect
$root_input connect [$block findNet $tap]
set_dont_touch [get_cells bank_clock_root]
puts [format "Clock: banks fed from %s, for a lead of %.1f ps slow and %.1f ps fast" $tap {*}$best_leads]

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
