# Clearance of the ruled clock nets after detailed routing

source $::env(LAYOUT_PROCS)
source [file join [file dirname [info script]] .. .. tools clock_procs.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

namespace eval route_clearance {
  variable rule_name clock_space
  variable passes 8
  variable bin 2000
  variable block
  variable layers
  variable spacing
  variable grid
  variable stack
}

# List the metal of a wire on the checked layers, vias included, as {layer x0 y0 x1 y1}
proc route_clearance::wire_boxes {wire} {
  variable layers
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  set boxes {}
  $walk begin $wire
  while {[$walk next $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      if {[dict exists $layers $layer]} {
        lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
    set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[dict exists $layers $layer]} {
        lappend boxes [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  return $boxes
}

proc route_clearance::distance {a0 b0 a1 b1 c0 d0 c1 d1} {
  set dx [expr {max(0, max($c0 - $a1, $a0 - $c1))}]
  set dy [expr {max(0, max($d0 - $b1, $b0 - $d1))}]
  return [expr {hypot($dx, $dy)}]
}

# Add a shape to every marked grid square that it covers. Its kind is wire
# (moves when its net is routed again), fixed or supply.
proc route_clearance::index_box {owner kind layer x0 y0 x1 y1} {
  variable bin
  variable grid
  variable marked
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {[info exists marked($layer,$i,$j)]} {
        lappend grid($layer,$i,$j) [list $x0 $y0 $x1 $y1 $owner $kind]
      }
    }
  }
}

# Measure the ruled nets as the clearance check does, and return every pair
# of a ruled shape and another net's shape under the rule's spacing as
# {net layer box owner kind other_box}
proc route_clearance::close_pairs {ruled} {
  variable block
  variable layers
  variable spacing
  variable bin
  variable grid
  variable marked
  variable ruled_shapes
  variable stack
  array unset grid
  array unset marked
  set reach [expr {2 * [tcl::mathfunc::max {*}[dict values $spacing]]}]

  # Ruled metal, less the pin access within two pitches of the cells that the net reaches
  set ruled_shapes [dict create]
  set own_cells [dict create]
  set own_pins [dict create]
  foreach name $ruled {
    set net [$block findNet $name]
    set boxes [expr {[$net getWire] eq "NULL" ? {} : [wire_boxes [$net getWire]]}]
    set cells {}
    dict set own_cells $name {}
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set box [[$iterm getInst] getBBox]
        lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend own_cells $name "obstruction of [[$iterm getInst] getName]"
      }
    }
    set measured {}
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set margin [expr {2 * [[dict get $layers $layer] getPitch]}]
      set inside 0
      foreach cell $cells {
        lassign $cell c0 d0 c1 d1
        if {$x0 >= $c0 - $margin && $y0 >= $d0 - $margin && $x1 <= $c1 + $margin && $y1 <= $d1 + $margin} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend measured $box
      }
    }
    dict set ruled_shapes $name $measured
    foreach box $measured {
      lassign $box layer x0 y0 x1 y1
      for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
        for {set j [expr {($y0 - $reach) / $bin}]} {$j <= ($y1 + $reach) / $bin} {incr j} {
          foreach marked_layer [dict get $stack $layer] {
            set marked($marked_layer,$i,$j) 1
          }
        }
      }
    }
  }

  # Index the wiring of every net near the ruled metal
  foreach net [$block getNets] {
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {[$net getWire] ne "NULL"} {
      foreach box [wire_boxes [$net getWire]] {
        index_box $name [expr {$supply ? "supply" : "wire"}] {*}$box
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia]} {
          index_box $name [expr {$supply ? "supply" : "fixed"}] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          continue
        }
        foreach part [$box getViaBoxes] {
          if {[$part getTechLayer] ne "NULL"} {
            index_box $name [expr {$supply ? "supply" : "fixed"}] [[$part getTechLayer] getName] \
              [$part xMin] [$part yMin] [$part xMax] [$part yMax]
          }
        }
      }
    }
  }

  # Index the pins and obstructions of the instances, and note the ruled nets' own pins
  set master_shapes [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_shapes [$master getName]]} {
      set shapes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
              lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
          lappend shapes [list "" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set master_shapes [$master getName] $shapes
    }
    set transform [$inst getTransform]
    foreach entry [dict get $master_shapes [$master getName]] {
      lassign $entry pin layer x0 y0 x1 y1
      set box [odb::Rect $x0 $y0 $x1 $y1]
      $transform apply $box
      set kind fixed
      if {$pin eq ""} {
        set owner "obstruction of [$inst getName]"
      } else {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
          set kind supply
        }
        if {$net ne "NULL" && [dict exists $ruled_shapes [$net getName]] && [dict exists $layers $layer]} {
          dict lappend own_pins [$net getName] [list [$inst getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set owner [expr {$net eq "NULL" ? "pin [$inst getName]/$pin" : [$net getName]}]
      }
      index_box $owner $kind $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    index_box "obstruction of the block" fixed [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Pair each ruled shape with the other shapes under the spacing.
  # Obstructions of the cells that a net reaches, and of a macro near one of
  # its pins, are left out as in the check.
  set pairs {}
  dict for {name boxes} $ruled_shapes {
    set pins [expr {[dict exists $own_pins $name] ? [dict get $own_pins $name] : {}}]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set limit [dict get $spacing $layer]
      set excused [dict get $own_cells $name]
      foreach pin $pins {
        lassign $pin inst pin_layer p0 q0 p1 q1
        if {[distance $x0 $y0 $x1 $y1 $p0 $q0 $p1 $q1] <= $reach} {
          lappend excused "obstruction of $inst"
        }
      }
      set seen [dict create]
      for {set i [expr {($x0 - $limit) / $bin}]} {$i <= ($x1 + $limit) / $bin} {incr i} {
        for {set j [expr {($y0 - $limit) / $bin}]} {$j <= ($y1 + $limit) / $bin} {incr j} {
          if {![info exists grid($layer,$i,$j)]} {
            continue
          }
          foreach other $grid($layer,$i,$j) {
            lassign $other c0 d0 c1 d1 owner kind
            if {$owner eq $name || $kind eq "supply" || $owner in $excused || [dict exists $seen $other]} {
              continue
            }
            dict set seen $other 1
            if {[distance $x0 $y0 $x1 $y1 $c0 $d0 $c1 $d1] < $limit} {
              lappend pairs [list $name $layer [list $x0 $y0 $x1 $y1] $owner $kind [list $c0 $d0 $c1 $d1]]
            }
          }
        }
      }
    }
  }
  return $pairs
}

# Make the strip of one track beside a ruled shape, toward a shape that must
# move away from it, less what may not be covered. The strip starts at the
# layer's spacing from the ruled shape and ends at the rule's, so the moved
# wire lands at least one track further out. Returns a list of {x0 y0 x1 y1}.
proc route_clearance::strip_beside {layer box other moving} {
  variable layers
  variable spacing
  variable bin
  variable grid
  variable stack
  set near [[dict get $layers $layer] getSpacing]
  set far [dict get $spacing $layer]
  if {$far <= $near} {
    return {}
  }
  lassign $box x0 y0 x1 y1
  lassign $other c0 d0 c1 d1

  # Pick the side by the larger gap, and cover the other shape's reach along it
  set gaps [list above [expr {$d0 - $y1}] below [expr {$y0 - $d1}] right [expr {$c0 - $x1}] left [expr {$x0 - $c1}]]
  set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $gaps] 0]
  set low_x [expr {max(min($x0, $c0), $x0 - $far)}]
  set high_x [expr {min(max($x1, $c1), $x1 + $far)}]
  set low_y [expr {max(min($y0, $d0), $y0 - $far)}]
  set high_y [expr {min(max($y1, $d1), $y1 + $far)}]
  switch $side {
    above {set strip [list $low_x [expr {$y1 + $near}] $high_x [expr {$y1 + $far}]]}
    below {set strip [list $low_x [expr {$y0 - $far}] $high_x [expr {$y0 - $near}]]}
    right {set strip [list [expr {$x1 + $near}] $low_y [expr {$x1 + $far}] $high_y]}
    left {set strip [list [expr {$x0 - $far}] $low_y [expr {$x0 - $near}] $high_y]}
  }
  set along [expr {$side in {above below} ? 0 : 1}]

  # Cut out pins and every wire that stays, at the layer's spacing across the
  # strip and at the rule's along it, to give line ends their room
  lassign $strip s0 t0 s1 t1
  set margins [expr {$along == 0 ? [list $far $near] : [list $near $far]}]
  lassign $margins margin_x margin_y
  set keep {}
  for {set i [expr {($s0 - $far) / $bin}]} {$i <= ($s1 + $far) / $bin} {incr i} {
    for {set j [expr {($t0 - $far) / $bin}]} {$j <= ($t1 + $far) / $bin} {incr j} {
      if {[info exists grid($layer,$i,$j)]} {
        lappend keep {*}$grid($layer,$i,$j)
      }
    }
  }

  # Cut out the pins below and above as well, which are reached through this
  # layer. Supply rails and straps stay covered, because no signal wire
  # reaches them, and a gap at each crossing of the grid lets rerouted wires
  # in beside the clock wire.
  foreach other_layer [lrange [dict get $stack $layer] 1 end] {
    for {set i [expr {($s0 - $far) / $bin}]} {$i <= ($s1 + $far) / $bin} {incr i} {
      for {set j [expr {($t0 - $far) / $bin}]} {$j <= ($t1 + $far) / $bin} {incr j} {
        if {[info exists grid($other_layer,$i,$j)]} {
          foreach entry $grid($other_layer,$i,$j) {
            if {[lindex $entry 5] eq "fixed" && ![string match "obstruction of *" [lindex $entry 4]]} {
              lappend keep $entry
            }
          }
        }
      }
    }
  }
  set spans [list [lindex $strip $along] [lindex $strip [expr {$along + 2}]]]
  foreach entry [lsort -unique $keep] {
    lassign $entry c0 d0 c1 d1 owner kind
    if {[string match "obstruction of *" $owner] || ($kind eq "wire" && [dict exists $moving $owner])} {
      continue
    }
    if {$c0 - $margin_x >= $s1 || $c1 + $margin_x <= $s0 || $d0 - $margin_y >= $t1 || $d1 + $margin_y <= $t0} {
      continue
    }
    set cut_low [expr {[lindex $entry $along] - $far}]
    set cut_high [expr {[lindex $entry [expr {$along + 2}]] + $far}]
    set left {}
    foreach {low high} $spans {
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend left $low $high
        continue
      }
      if {$cut_low > $low} {
        lappend left $low $cut_low
      }
      if {$cut_high < $high} {
        lappend left $cut_high $high
      }
    }
    set spans $left
  }
  set strips {}
  foreach {low high} $spans {
    if {$along == 0} {
      lappend strips [list $low $t0 $high $t1]
    } else {
      lappend strips [list $s0 $low $s1 $high]
    }
  }
  return $strips
}

# Copy a routed net's wire into special wiring and take the wire off the net
proc route_clearance::hold {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    odb::dbSBox_create $special $via [expr {[$shape xMin] - [[$via getBBox] xMin]}] \
      [expr {[$shape yMin] - [[$via getBBox] yMin]}] NONE
  }
  $wire detach
  $net setSpecial
  return [list $net $wire $special]
}

# Give a held net its wire back
proc route_clearance::release {net wire special} {
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

# Count the nets and ruled shapes under the spacing
proc route_clearance::count {pairs} {
  set nets [dict create]
  set shapes [dict create]
  foreach pair $pairs {
    lassign $pair name layer box
    dict set nets $name 1
    dict set shapes [list $name $layer $box] 1
  }
  return [list [dict size $nets] [dict size $shapes]]
}

# Route again the nets of one pass, with strips beside the shapes that stay
proc route_clearance::repair {pairs ruled seed} {
  variable block
  set tech [[ord::get_db] getTech]

  # Choose the neighbours to route again. The ruled nets stay as built, so
  # a pin or another ruled net beside one is left for the check to report.
  set moving [dict create]
  foreach pair $pairs {
    lassign $pair name layer box owner kind
    if {$kind eq "wire" && $owner ni $ruled} {
      dict set moving $owner 1
    }
  }
  if {![dict size $moving]} {
    return {0 0}
  }

  # Block the track beside each ruled shape toward its neighbour
  set obstructions {}
  set strips {}
  foreach pair $pairs {
    lassign $pair name layer box owner kind other
    if {[dict exists $moving $owner]} {
      lappend strips {*}[lmap strip [strip_beside $layer $box $other $moving] {list $layer {*}$strip}]
    }
  }

  # Block both sides of every ruled shape, so that neither the moved nets nor
  # the wires that the router shifts for them land beside a clock wire. The
  # router shifts wires far beyond the moved nets' own boxes.
  variable ruled_shapes
  foreach box [concat {*}[dict values $ruled_shapes]] {
    lassign $box layer x0 y0 x1 y1
    set box [list $x0 $y0 $x1 $y1]
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set sides [list [list $x0 $y1 $x1 $y1] [list $x0 $y0 $x1 $y0]]
    } else {
      set sides [list [list $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1]]
    }
    foreach side $sides {
      lappend strips {*}[lmap strip [strip_beside $layer $box $side $moving] {list $layer {*}$strip}]
    }
  }

  foreach strip [lsort -unique $strips] {
    lassign $strip layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }

  # Route the chosen nets again around the strips, then take the strips out
  global_route -start_incremental
  foreach name [dict keys $moving] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Hold the ruled nets as special wiring while the router runs, or it moves
  # them to make way, beside wires that stay
  set held {}
  foreach name $ruled {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      lappend held [hold $net]
    }
  }
  detailed_route {*}$::all_args -or_seed $seed
  foreach entry $held {
    release {*}$entry
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  return [list [dict size $moving] [llength $obstructions]]
}

# Find the ruled nets and the rule's spacing on each routing layer
set route_clearance::block [ord::get_db_block]
set ruled [ruled_clock_nets]
set rule [$route_clearance::block findNonDefaultRule $route_clearance::rule_name]
if {$rule eq "NULL"} {
  error "Clock clearance repair: the layout has no rule $route_clearance::rule_name"
}
set route_clearance::layers [dict create]
set route_clearance::spacing [dict create]
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set inside 1
  }
  if {$inside} {
    dict set route_clearance::layers [$layer getName] $layer
    dict set route_clearance::spacing [$layer getName] [[$rule getLayerRule $layer] getSpacing]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}

# Pair each layer with those below and above it, whose pins the strips keep clear of
set route_clearance::stack [dict create]
dict for {name layer} $route_clearance::layers {
  set names [list $name]
  foreach level [list [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]] {
    set other [[[ord::get_db] getTech] findRoutingLayer $level]
    if {$other ne "NULL"} {
      lappend names [$other getName]
    }
  }
  dict set route_clearance::stack $name $names
}

# Route the neighbours away, pass by pass, while the count falls. A pass
# that leaves more shapes or a routing violation is taken back and tried
# with another seed, because the router also shifts wires that were not
# routed again. Three such passes in a row end the repair.
set start [clock seconds]
set pairs [route_clearance::close_pairs $ruled]
lassign [route_clearance::count $pairs] nets shapes
puts "Clock clearance repair: pass 0, $nets nets, $shapes shapes under the spacing of $route_clearance::rule_name"
set pass 0
set seed 0
set misses 0
while {$shapes > 0 && $pass < $route_clearance::passes && $misses < 3} {
  incr pass
  begin_layout_trial
  lassign [route_clearance::repair $pairs $ruled $seed] moved strips
  if {!$moved} {
    puts "Clock clearance repair: no neighbour left that can be routed again"
    end_layout_trial 1
    break
  }
  set left [mend_route_violations]
  set round 0
  while {$left > 0 && $round < 2} {
    puts "Clock clearance repair: $left routing violations left, routing again"
    detailed_route -droute_end_iter 64 -verbose 1
    set left [mend_route_violations]
    incr round
  }
  set trial_pairs [route_clearance::close_pairs $ruled]
  lassign [route_clearance::count $trial_pairs] trial_nets trial_shapes
  puts "Clock clearance repair: pass $pass, $trial_nets nets, $trial_shapes shapes ($moved nets routed again beside $strips strips, seed $seed)"
  if {$left > 0 || $trial_shapes >= $shapes} {
    puts "Clock clearance repair: pass $pass taken back ($left routing violations)"
    end_layout_trial 0
    route_clearance::close_pairs $ruled
    incr misses
    incr seed
    continue
  }
  end_layout_trial 1
  set misses 0
  set pairs $trial_pairs
  set nets $trial_nets
  set shapes $trial_shapes
}

# List what is left for the clearance check, with the nearest neighbour of each shape
set nearest [dict create]
foreach pair $pairs {
  lassign $pair name layer box owner kind other
  set gap [route_clearance::distance {*}$box {*}$other]
  set key [list $name $layer $box]
  if {![dict exists $nearest $key] || $gap < [lindex [dict get $nearest $key] 0]} {
    dict set nearest $key [list $gap $owner]
  }
}
dict for {key value} $nearest {
  lassign $key name layer box
  lassign $value gap owner
  puts [format "Clock clearance repair: left %s on %s at (%.3f %.3f) %.3f um from %s" $name $layer \
    [ord::dbu_to_microns [lindex $box 0]] [ord::dbu_to_microns [lindex $box 1]] [ord::dbu_to_microns [expr {round($gap)}]] $owner]
}

# Fail on routing violations or opens
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_clearance_drc.rpt
set violations [[$route_clearance::block findMarkerCategory DRC] getMarkerCount]
set opens [count_wiring_faults]
if {$violations > 0 || $opens > 0} {
  error "Clock clearance repair: $violations routing violations and $opens wiring faults left"
}
puts "Clock clearance repair: $shapes shapes left after $pass passes, no routing violation or open, [expr {[clock seconds] - $start}] s"
