# Top level scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set ring_chain 15

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[single_input $inst] getNet]
    }
  }
  return ""
}

# Place roughly first if the step before left the cells unplaced
set placed 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set placed [$inst isPlaced]
    break
  }
}
if {!$placed} {
  global_placement -skip_io -density [place_density_with_lb_addon] -overflow 0.3
}

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set entry [concat [$inst getName] [centre [$inst getBBox]]]
  switch -- [clock_port [$inst findITerm CLK]] {
    core_clk {lappend core_flops $entry}
    ring_clk {lappend ring_flops $entry}
    default {error "scan flop [$inst getName] has no clock port"}
  }
}
puts "Scan: [llength $core_flops] core_clk flops, [llength $ring_flops] ring_clk flops"

# Find each link of chains 0 to 14: from a scan input or a tile's scan output to the next tile's scan input or a scan output
proc link_sink {block net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        }
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        return [link_sink $block [$output getNet]]
      }
    }
  }
  error "scan net [$net getName] ends nowhere"
}

set die_box [$block getDieArea]
set links {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set sink [link_sink $block [$port getNet]]
  set from_xy ""
  set tile_count 0
  while {1} {
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        error "scan chain $chain leaves at [$sink getName]"
      }
      set to_xy [list [lindex $from_xy 0] [$die_box yMin]]
      lappend links [list $chain $from_xy $to_xy $sink]
      break
    }
    set tile [$sink getInst]
    set to_xy [centre [$sink getBBox]]
    if {$from_xy eq ""} {
      set from_xy [list [lindex $to_xy 0] [$die_box yMin]]
    }
    lappend links [list $chain $from_xy $to_xy $sink]
    incr tile_count

    # Check the tile chain order: tile chain c of tile t belongs to top chain (8t + c) mod 15
    regexp {^u_tile_([0-9]+)$} [$tile getName] -> t
    regexp {\[([0-9]+)\]$} [[$sink getMTerm] getName] -> c
    if {(8 * $t + $c) % $core_chains != $chain} {
      error "tile chain $c of tile $t found on top chain $chain"
    }
    set out_pin [$tile findITerm "scan_out\[$c\]"]
    set from_xy [centre [$out_pin getBBox]]
    set sink [link_sink $block [$out_pin getNet]]
  }
  dict set tile_links $chain $tile_count
}
puts "Scan: [llength $links] links through the tiles on $core_chains chains"

# Distance from a point to a link
proc link_distance {x y from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set dx [expr {double($x2 - $x1)}]
  set dy [expr {double($y2 - $y1)}]
  set length2 [expr {$dx * $dx + $dy * $dy}]
  set along [expr {$length2 > 0 ? (($x - $x1) * $dx + ($y - $y1) * $dy) / $length2 : 0.0}]
  set along [expr {min(1.0, max(0.0, $along))}]
  set px [expr {$x1 + $along * $dx}]
  set py [expr {$y1 + $along * $dy}]
  return [list [expr {hypot($x - $px, $y - $py)}] $along]
}

# Start each chain with the core flop nearest to its first tile, because the tile's scan input is captured by the tile's own early clock and leaves too little of the period for the wire from the south edge
set room [expr {int(ceil(1.1 * [llength $core_flops] / $core_chains))}]
set chain_fill [dict create]
set link_flops [dict create]
set first_flops [dict create]
set index 0
foreach link $links {
  lassign $link chain from to
  if {![dict exists $chain_fill $chain]} {
    set best ""
    set best_distance 0
    foreach flop $core_flops {
      lassign $flop name x y
      set distance [expr {abs($x - [lindex $to 0]) + abs($y - [lindex $to 1])}]
      if {![dict exists $first_flops $name] && ($best eq "" || $distance < $best_distance)} {
        set best $name
        set best_distance $distance
      }
    }
    dict set first_flops $best 1
    dict set chain_fill $chain 1
    dict lappend link_flops $index [list $best 1.0]
  }
  incr index
}

# End each chain on the reset flop nearest to its scan output, so that the port leaves a top register and shows a known value in function mode.
# Synthesis names a flop with a synchronous reset $_SDFF*, and only those hold a known state once the core reset has acted.
set end_flops [dict create]
set index 0
foreach link $links {
  lassign $link chain from to sink
  if {[string match *dbBTerm* $sink]} {
    set best ""
    set best_distance 0
    foreach flop $core_flops {
      lassign $flop name x y
      if {![string match {*$_SDFF*} $name] || [dict exists $first_flops $name] || [dict exists $end_flops $name]} {
        continue
      }
      set distance [expr {abs($x - [lindex $to 0]) + abs($y - [lindex $to 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no reset flop left to end scan chain $chain"
    }
    dict set end_flops $best $index
    dict incr chain_fill $chain
  }
  incr index
}

# Give every other core flop to the nearest link whose chain has room, so that no chain takes over a tenth more than an even share
foreach flop $core_flops {
  lassign $flop name x y
  if {[dict exists $first_flops $name] || [dict exists $end_flops $name]} {
    continue
  }
  set choices {}
  set index 0
  foreach link $links {
    lassign $link chain from to
    lappend choices [concat $index [link_distance $x $y $from $to]]
    incr index
  }
  foreach choice [lsort -real -index 1 $choices] {
    lassign $choice index distance along
    set chain [lindex $links $index 0]
    if {[dict exists $chain_fill $chain] && [dict get $chain_fill $chain] >= $room} {
      continue
    }
    dict incr chain_fill $chain
    dict lappend link_flops $index [list $name $along]
    break
  }
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Put a list of flops in front of a sink pin
proc stitch {block names sink report chain} {
  if {[llength $names] == 0} {
    return
  }
  set net [$sink getNet]
  $sink disconnect
  foreach name $names {
    set inst [$block findInst $name]
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $net
    set net [output_net $block $inst]
    puts $report "$chain $name"
  }
  $sink connect $net

  # Give a scan output's name back to the net of its port.
  # The port's first net now links the chain inside, and a netlist writer would join the two nets that share the name.
  if {[string match *dbBTerm* $sink]} {
    set port_name [$sink getName]
    set old_net [$block findNet $port_name]
    if {$old_net ne "NULL" && $old_net ne $net} {
      $old_net rename "scan_link_$chain"
      $net rename $port_name
    }
  }
}

# Stitch each link in the order of its flops along it
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach link $links {
  lassign $link chain from to sink
  set names {}
  if {[dict exists $link_flops $index]} {
    foreach entry [lsort -real -index 1 [dict get $link_flops $index]] {
      lappend names [lindex $entry 0]
    }
  }
  dict for {name end_index} $end_flops {
    if {$end_index == $index} {
      lappend names $name
    }
  }
  stitch $block $names $sink $report $chain
  incr index
}

# Stitch the ring's flops into chain 15 from the west, each to the nearest one left
set order {}
set left [lsort -integer -index 1 $ring_flops]
set current [lindex $left 0]
set left [lrange $left 1 end]
while {$current ne ""} {
  lappend order [lindex $current 0]
  lassign $current name x y
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $left]} {incr i} {
    lassign [lindex $left $i] other_name other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best < 0} {
    set current ""
  } else {
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
  }
}

# Move the reset flop nearest to the walk's last flop to the end, so that the ring chain's scan output is known once ring_reset has acted.
# The ring's plain data flops (applied, transfer_data) have no reset, and the synchronizers stay off the chains.
set last_xy [lrange [lsearch -exact -inline -index 0 $ring_flops [lindex $order end]] 1 2]
set ring_end ""
set best_distance 0
foreach flop $ring_flops {
  lassign $flop name x y
  if {![string match {*$_SDFF*} $name]} {
    continue
  }
  set distance [expr {abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
  if {$ring_end eq "" || $distance < $best_distance} {
    set ring_end $name
    set best_distance $distance
  }
}
if {$ring_end eq ""} {
  error "no reset flop to end scan chain $ring_chain"
}
set position [lsearch -exact $order $ring_end]
set order [concat [lreplace $order $position $position] [list $ring_end]]
stitch $block $order [$block findBTerm "scan_out\[$ring_chain\]"] $report $ring_chain
close $report

for {set chain 0} {$chain < $core_chains} {incr chain} {
  set count [expr {[dict exists $chain_fill $chain] ? [dict get $chain_fill $chain] : 0}]
  set last ""
  dict for {name end_index} $end_flops {
    if {[lindex $links $end_index 0] == $chain} {
      set last $name
    }
  }
  puts "Scan chain $chain: $count top flops, [dict get $tile_links $chain] tile chains, ends on $last"
}
puts "Scan chain $ring_chain: [llength $order] ring flops, ends on $ring_end"
