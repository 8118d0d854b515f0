# Floorplan and scan targets

set level $::env(FLOORPLAN_LEVEL)
set def_file [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : ""}]
set settings_file flow/$level/config.mk
set passed 0
set failed 0

proc verdict {ok name text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

# Targets of each level
# The start utilization may lie within 5 points of 58%, because synthesis counts change between runs.
set utilization_target 58.0
set utilization_tolerance 5.0
switch $level {
  sfg_tile {
    set top_layer M6
    set supply_layers {M6}
    set chains 8
    set pin_sides {
      north {ld_* cmd_* cfg_* res_* core_clk}
      west {frame0_* frame1_* resid_*}
      east {sub0_* sub1_*}
    }
  }
  sfg_top {
    set top_layer M7
    set supply_layers {M8 M9}
    set chains 16
    set channel_limit 12.0
    set pin_sides {
      west {s_axis_*}
      east {out_*}
      north {core_clk core_rst_n ring_*}
      south {test_mode scan_*}
    }
  }
  default {
    error "FLOORPLAN_LEVEL must be sfg_tile or sfg_top, not $level"
  }
}
puts "Checking the floorplan of $level"

# Read the flow's settings
set settings [dict create]
set stream [open $settings_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

proc setting {name} {
  if {![dict exists $::settings $name]} {
    return ""
  }
  return [dict get $::settings $name]
}

# Check the settings
set value [setting MAX_ROUTING_LAYER]
verdict [expr {$value eq $top_layer}] settings/routing "MAX_ROUTING_LAYER is '$value', the target $top_layer"

set value [setting SCAN_CHAINS]
verdict [expr {$value eq $chains}] settings/chains "SCAN_CHAINS is '$value', the target $chains"

if {$level eq "sfg_top"} {
  lassign [setting DIE_AREA] x0 y0 x1 y1
  if {[string is double -strict $x1] && [string is double -strict $y1] && $y1 > $y0} {
    set ratio [expr {($x1 - $x0) / ($y1 - $y0)}]
    verdict [expr {abs($ratio - 2.0) <= 0.02}] settings/outline [format "DIE_AREA is %.2f times as wide as tall, the target 2" $ratio]
  } else {
    verdict 0 settings/outline "DIE_AREA '[setting DIE_AREA]' gives no outline"
  }

  set grid_layers {}
  set stream [open flow/$level/[file tail [setting PDN_TCL]]]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*add_pdn_stripe .*-layer (\S+)} $line -> layer]} {
      lappend grid_layers $layer
    }
  }
  close $stream
  set missing {}
  foreach layer $supply_layers {
    if {$layer ni $grid_layers} {
      lappend missing $layer
    }
  }
  verdict [expr {![llength $missing]}] settings/supply "the grid script lays straps on [join [lsort -unique $grid_layers] {, }], and needs $supply_layers"
}

if {$def_file eq ""} {
  puts "Checked the settings only, because FLOORPLAN_DEF names no placed DEF"
  puts "Floorplan of $level: $passed targets met, $failed missed"
  exit [expr {$failed > 0}]
}

# Read the placed layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
if {$level eq "sfg_top"} {
  read_lef [expr {[info exists ::env(FLOORPLAN_TILE_LEF)] ? $::env(FLOORPLAN_TILE_LEF) : "build/sfg_tile/abstract/sfg_tile.lef"}]
}
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_um2 {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Split the instances into macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check the pin sides
proc pin_edge {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return unplaced
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set near [expr {round(0.1 * $::dbu)}]
  if {[$box xMin] - [$::die xMin] <= $near} { return west }
  if {[$::die xMax] - [$box xMax] <= $near} { return east }
  if {[$::die yMax] - [$box yMax] <= $near} { return north }
  if {[$::die yMin] - [$box yMin] <= $near} { return south }
  return inside
}

foreach {edge patterns} $pin_sides {
  foreach pattern $patterns {
    set found 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        incr found
        set seen [pin_edge $bterm]
        if {$seen ne $edge} {
          lappend wrong "[$bterm getName] ($seen)"
        }
      }
    }
    if {!$found} {
      verdict 0 pins/$pattern "no port matches"
    } else {
      verdict [expr {![llength $wrong]}] pins/$pattern "$found ports, [llength $wrong] off the $edge edge [lrange $wrong 0 3]"
    }
  }
}

# Check the utilization at the start, from the synthesized netlist
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}]
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set netlist [expr {[info exists ::env(FLOORPLAN_NETLIST)] ? $::env(FLOORPLAN_NETLIST) : "build/$level/synth.v"}]
if {$level ne "sfg_tile"} {
  puts "The utilization target is the tile's alone"
} elseif {![file exists $netlist]} {
  verdict 0 utilization/start "no synthesized netlist $netlist"
} else {
  # Count each flop at the size of its scan twin, because the floorplan swaps them in and the core is sized for the scan netlist.
  set start_area 0.0
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $line -> name]} {
      regsub {^DFFHQN(x\d)_} $name {SDFH\1_} name
      set master [$db findMaster $name]
      if {$master ne "NULL" && ![$master isBlock]} {
        set start_area [expr {$start_area + [area_um2 $master]}]
      }
    }
  }
  close $stream
  set start [expr {100.0 * $start_area / $free_area}]
  verdict [expr {abs($start - $utilization_target) <= $utilization_tolerance}] utilization/start \
    [format "%.1f%% of the free core area, the target %.0f%% within %.0f points" $start $utilization_target $utilization_tolerance]
}

# Report the placed utilization, taps and repair buffers included
set placed_area 0.0
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + [area_um2 [$inst getMaster]]}]
  }
}
puts [format "Placed cells fill %.1f%% of the free core area" [expr {100.0 * $placed_area / $free_area}]]

# Check the keep-outs beside the macros
if {![llength $macros]} {
  puts "The layout holds no macro, so no keep-out applies"
} else {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
  set zones {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  verdict [expr {![llength $intruders]}] keepouts [format "%d cells within %.2f x %.2f um of a macro %s" \
    [llength $intruders] [microns $halo_x] [microns $halo_y] [lrange $intruders 0 3]]
}

# Check the channel and the macro orientations at the top
if {$level eq "sfg_top"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set tiles [dict create]
  set lower_top [$die yMin]
  set upper_bottom [$die yMax]
  set wrong {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {^u_tile_(\d+)$} $name -> index]} {
      dict set tiles $index $inst
      set upper [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
      set wanted [expr {$upper ? "MX" : "R0"}]
      if {[$inst getOrient] ne $wanted} {
        lappend wrong "$name [$inst getOrient]"
      }
      if {$upper} {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
      } else {
        set lower_top [expr {max($lower_top, [$box yMax])}]
      }
    }
  }
  verdict [expr {[dict size $tiles] == 12 && ![llength $wrong]}] macros/tiles \
    "[dict size $tiles] tiles, lower row R0 and upper row MX, [llength $wrong] turned wrong [lrange $wrong 0 3]"

  set channel [microns [expr {$upper_bottom - $lower_top}]]
  verdict [expr {$channel > 0 && $channel <= $channel_limit}] channel [format "%.2f um between the tile rows, at most %.0f" $channel $channel_limit]

  # The bank's pins lie on its west edge in R0 and MX, and on its east edge in MY and R180
  set banks 0
  set wrong {}
  foreach inst $macros {
    if {![regexp {^u_(frame0|frame1|resid|sub0|sub1)_(\d+)[./]} [$inst getName] -> kind index]} {
      continue
    }
    incr banks
    set side [expr {$kind in {frame0 frame1 resid} ? "west" : "east"}]
    set facing [expr {$side eq "west" ? "east" : "west"}]
    set pins [expr {[$inst getOrient] in {R0 MX} ? "west" : [$inst getOrient] in {MY R180} ? "east" : "none"}]
    set box [$inst getBBox]
    set tile_box [[dict get $tiles $index] getBBox]
    set beside [expr {$side eq "west" ? [$box xMax] <= [$tile_box xMin] : [$box xMin] >= [$tile_box xMax]}]
    if {!$beside || $pins ne $facing} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  verdict [expr {$banks == 60 && ![llength $wrong]}] macros/banks \
    "$banks banks, [llength $wrong] not beside their tile with the pin edge facing it [lrange $wrong 0 3]"
}

# Check the supply layers
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set layers [lsort [dict keys $layers]]
set highest [lindex [lsort -dictionary $layers] end]
set missing {}
foreach layer $supply_layers {
  if {$layer ni $layers} {
    lappend missing $layer
  }
}
if {$level eq "sfg_tile"} {
  verdict [expr {$highest eq $top_layer && ![llength $missing]}] supply "straps on $layers, the highest $top_layer"
} else {
  verdict [expr {![llength $missing]}] supply "straps on $layers, with $supply_layers for power"
}

# Trace the scan chains
proc scan_next {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> link]} {
      lappend found [list block $inst $link]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 8} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_next [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set stitched 0
set problems {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set links 0
  set end ""
  while {$end eq ""} {
    set next [scan_next $net 0]
    if {[llength $next] == 0} {
      set end "an open after $flops flops"
      break
    }
    if {[llength $next] > 1} {
      set end "a fork after $flops flops"
      break
    }
    lassign [lindex $next 0] kind what link
    switch $kind {
      port {
        set end $what
      }
      flop {
        incr flops
        set net [[$what findITerm QN] getNet]
      }
      block {
        incr links
        set net [[$what findITerm "scan_out\[$link\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      set end "an unconnected output after $flops flops"
    }
  }
  puts "Chain $chain: $flops flops and $links tile chains, ending at $end"
  if {$end eq "scan_out\[$chain\]"} {
    incr stitched
  } else {
    lappend problems "chain $chain ends at $end"
  }
}
verdict [expr {$stitched == $chains}] chains "$stitched of $chains chains run from scan_in to scan_out [lrange $problems 0 3]"

puts "Floorplan of $level: $passed targets met, $failed missed"
exit [expr {$failed > 0}]
