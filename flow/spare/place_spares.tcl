# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# One group, in the order its cells stand in the row
set ::spare_cells {
  ff0 SDFHx1_ASAP7_75t_R
  ff1 SDFHx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  oai OAI21x1_ASAP7_75t_R
  xor XOR2x2_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  lo TIELOx1_ASAP7_75t_R
  hi TIEHIx1_ASAP7_75t_R
}
set group_width 0
foreach {role master_name} $::spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "Spares: no cell $master_name"
  }
  dict set masters $role $master
  incr group_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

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

proc first_input {inst} {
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
      set net [[first_input $inst] getNet]
    }
  }
  return ""
}

# Collect the logic cells and the scan flops with their clocks
set logic {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  lappend logic [list $x $y]
  if {[string match SDFH* [$master getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "Spares: scan flop [$inst getName] has no clock port"
    }
    set unit channel
    regexp {^u_([a-z_]+)\.} [$inst getName] -> unit
    lappend flops [list [$inst getName] $x $y $port $unit]
  }
}
puts "Spares: [llength $logic] logic cells, [llength $flops] scan flops"

proc nearest_flop {x y flops {port ""}} {
  set best ""
  set best_distance -1
  foreach flop $flops {
    lassign $flop name u v clock
    if {$port ne "" && $clock ne $port} {
      continue
    }
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Take a grid point for every grid cell that holds standard-cell rows, at the
# place in those rows nearest the cell's centre, so that no group lands on a
# macro and the groups keep the grid's spacing wherever repairs add logic later
set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch_y))}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $pitch_x}]
    set y0 [expr {[$core yMin] + $row * $pitch_y}]
    set x1 [expr {min($x0 + $pitch_x, [$core xMax])}]
    set y1 [expr {min($y0 + $pitch_y, [$core yMax])}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set best ""
    foreach site_row [$block getRows] {
      set box [$site_row getBBox]
      if {[$box yMin] < $y0 || [$box yMax] > $y1} {
        continue
      }
      set left [expr {max([$box xMin], $x0)}]
      set right [expr {min([$box xMax], $x1)}]
      if {$right - $left < $group_width} {
        continue
      }
      set x [expr {min(max($centre_x - $group_width / 2, $left), $right - $group_width) + $group_width / 2}]
      set y [expr {[$box yMin] + $row_height / 2}]
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    if {$best ne ""} {
      lappend points [list [lindex $best 1] [lindex $best 2] ""]
    }
  }
}

# Add the group beside the output registers, when the level has them
set output_flops {}
foreach port_name {out_valid out_last} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  for {set step 0} {$step < 8} {incr step} {
    set inst [[driver_of $net] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend output_flops $inst
      break
    }
    set net [[first_input $inst] getNet]
  }
}
if {[llength $output_flops] == 2} {
  lassign [centre [[lindex $output_flops 0] getBBox]] x0 y0
  lassign [centre [[lindex $output_flops 1] getBBox]] x1 y1
  lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] merge_out]
  puts "Spares: output registers [[lindex $output_flops 0] getName] and [[lindex $output_flops 1] getName]"
}

# Scan enable of a chain neighbour
proc scan_enable_net {flop_name} {
  set block [ord::get_db_block]
  return [[[$block findInst $flop_name] findITerm SE] getNet]
}

# Insert a spare flop into the chain just ahead of a scan flop
proc stitch_before {block spare flop_name} {
  set flop [$block findInst $flop_name]
  set scan_in [$flop findITerm SI]
  set source [$scan_in getNet]
  $scan_in disconnect
  [$spare findITerm SI] connect $source
  set link [odb::dbNet_create $block "[$spare getName]_scan"]
  [$spare findITerm QN] connect $link
  $scan_in connect $link
}

# A level whose spare groups stand far from its flops joins their flops to the
# clock root here, so that the tree builder gives them leaves of their own
set clock_root [expr {[info exists ::env(SPARE_CLOCK_ROOT)] && $::env(SPARE_CLOCK_ROOT)}]

# Row segments wide enough for a group
set rows_left {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $group_width} {
    lappend rows_left [list [$box xMin] [$box xMax] [$box yMin]]
  }
}

# Create, tie and stitch each group
set index [dict create]
set groups {}
foreach point $points {
  lassign $point x y region
  set neighbour [nearest_flop $x $y $flops]
  lassign $neighbour neighbour_name - - clock unit
  if {$region eq ""} {
    set region $unit
    if {$clock eq "ring_clk"} {
      set region ring
    } elseif {$unit eq "ring"} {
      set region ring_core
    }
  }
  dict incr index $region
  set prefix "spare_${region}_[expr {[dict get $index $region] - 1}]"

  # Put the group in the nearest row that can take it, centred on its point
  set best_distance -1
  foreach row $rows_left {
    lassign $row row_x0 row_x1 candidate_y
    set candidate [expr {min(max($x - $group_width / 2, $row_x0), $row_x1 - $group_width)}]
    set distance [expr {abs($candidate + $group_width / 2 - $x) + abs($candidate_y + $row_height / 2 - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set left [expr {$row_x0 + ($candidate - $row_x0) / $site_width * $site_width}]
      set row_y $candidate_y
    }
  }

  set lo_net [odb::dbNet_create $block "${prefix}_low"]
  set hi_net [odb::dbNet_create $block "${prefix}_high"]
  set members {}
  foreach {role -} $::spare_cells {
    set inst [odb::dbInst_create $block [dict get $masters $role] "${prefix}_$role"]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    lappend members $inst
    switch -glob $role {
      lo {
        [$inst findITerm L] connect $lo_net
      }
      hi {
        [$inst findITerm H] connect $hi_net
      }
      ff* {
        [$inst findITerm D] connect $lo_net
        [$inst findITerm SE] connect [scan_enable_net $neighbour_name]
        if {$clock_root} {
          [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        }
        stitch_before $block $inst $neighbour_name
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $lo_net
          }
        }
      }
    }
  }
  lappend groups [list $prefix $region $clock $x $y $neighbour_name $members]
}

# Legalize the groups into the free sites round their points with every
# other cell held where detailed placement put it, so that the logic, and the
# clock tree built on it, stay as without spare cells. Moving logic aside for
# them changed the tile's insertion delay by up to 8 ps, which the top's bank
# leads could not take.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach group $groups {
  foreach inst [lindex $group 6] {
    $inst setPlacementStatus LOCKED
  }
}

# Keep repairs off the spare gates, ties and tie nets. Spare flops stay free,
# because the tree builder stops at a dont-touch sink, and their scan links
# take hold buffers like any other. Elsewhere their clock pins join a leaf
# after the tree is built, so that the tree and its insertion delay stay as
# without them.
set held_cells {}
set held_nets {}
foreach group $groups {
  set prefix [lindex $group 0]
  lappend held_nets ${prefix}_low ${prefix}_high
  foreach inst [lindex $group 6] {
    if {![string match *_ff? [$inst getName]]} {
      lappend held_cells [$inst getName]
    }
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

# Report each group, and the farthest logic cell from its nearest group
set worst 0
set worst_at {}
set centres {}
foreach group $groups {
  lassign [centre [[lindex [lindex $group 6] 0] getBBox]] x y
  lappend centres [list $x $y]
}
foreach cell $logic {
  lassign $cell x y
  set best -1
  foreach point $centres {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_at $cell
  }
}
foreach group $groups {
  lassign $group prefix region clock x y neighbour
  puts [format "Spares: %-24s %-8s at %7.2f %7.2f, ahead of %s" $prefix $clock \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $neighbour]
}
puts [format "Spares: %d groups, %d cells, farthest logic cell %.1f um from a group (at %.1f %.1f), reach %.1f um" \
  [llength $groups] [expr {[llength $groups] * [llength $::spare_cells] / 2}] [expr {$worst / $dbu}] \
  [expr {[lindex $worst_at 0] / double($dbu)}] [expr {[lindex $worst_at 1] / double($dbu)}] [expr {$reach / $dbu}]]
if {$worst > $reach} {
  error "Spares: a logic cell lies [format %.1f [expr {$worst / $dbu}]] um from the nearest group"
}
