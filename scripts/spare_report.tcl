# Spare cell report

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_OUT)/spare_report.txt w]

proc say {line} {
  puts $line
  puts $::out $line
}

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

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}

# The mix of one group, by the role that ends each cell's name
set mix {
  ff0 SDFHx1_ASAP7_75t_R ff1 SDFHx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R
  xor XOR2x2_ASAP7_75t_R buf BUFx4_ASAP7_75t_R
  lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R
}

# Sort the standard cells into spare groups and logic
set groups [dict create]
set logic {}
set cell_area 0.0
set spare_area 0.0
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$inst getName]
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {![regexp {^spare_(.+)_([0-9]+)_([a-z]+[0-9]?)$} $name -> region index role]} {
    lappend logic [centre [$inst getBBox]]
    continue
  }
  set spare_area [expr {$spare_area + [area_of $inst]}]
  dict set groups "spare_${region}_$index" region $region
  dict set groups "spare_${region}_$index" $role $inst
  if {![dict exists $mix $role] || [dict get $mix $role] ne [$master getName]} {
    lappend faults "$name is [$master getName]"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
}
if {![dict size $groups]} {
  error "Spare report: no spare cell in [$block getName]"
}
say "Spare report of [$block getName]"
say ""

# Groups and cells by region
set by_region [dict create]
dict for {group cells} $groups {
  set region [dict get $cells region]
  dict incr by_region $region
  foreach {role master} $mix {
    if {![dict exists $cells $role]} {
      lappend faults "$group has no $role"
    }
  }
}
say [format "%-14s %7s %7s" Region Groups Cells]
set total_cells 0
dict for {region count} $by_region {
  set cells 0
  dict for {group members} $groups {
    if {[dict get $members region] eq $region} {
      incr cells [expr {[dict size $members] - 1}]
    }
  }
  incr total_cells $cells
  say [format "%-14s %7d %7d" $region $count $cells]
}
say [format "%-14s %7d %7d" all [dict size $groups] $total_cells]
say ""
say [format "Spare cell area: %.1f um2 of %.1f um2 of standard cells (%.2f%%)" $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]

# Farthest logic cell from its nearest group
set points {}
dict for {group cells} $groups {
  lappend points [centre [[dict get $cells ff0] getBBox]]
}
set worst 0
set worst_at {0 0}
foreach cell $logic {
  lassign $cell x y
  set best -1
  foreach point $points {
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
set reach $::env(SPARE_REACH)
say [format "Farthest logic cell from a group: %.1f um, at %.1f %.1f, reach %.1f um" [expr {$worst / $dbu}] \
  [expr {[lindex $worst_at 0] / double($dbu)}] [expr {[lindex $worst_at 1] / double($dbu)}] $reach]
if {$worst / $dbu > $reach} {
  lappend faults [format "a logic cell lies %.1f um from the nearest group" [expr {$worst / $dbu}]]
}

# Use of each spare cell: inputs on the group's tie and outputs open, or in use
set used {}
dict for {group cells} $groups {
  set lo_net [[[dict get $cells lo] findITerm L] getNet]
  dict for {role inst} $cells {
    if {$role in {region lo hi}} {
      continue
    }
    set tied 1
    set open 1
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {SI SE CLK} && [$iterm getNet] ne $lo_net} {
        set tied 0
      }
      if {[$iterm isOutputSignal] && $pin ne "QN" && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$tied || !$open} {
      lappend used [$inst getName]
    }
  }
}
say "Spare cells in use: [llength $used]"
foreach name [lsort $used] {
  say "  $name"
}
set expected [lsort [expr {[info exists ::env(SPARE_IN_USE)] ? $::env(SPARE_IN_USE) : {}}]]
if {[lsort $used] ne $expected} {
  lappend faults "spare cells in use differ from the [llength $expected] expected"
}
say ""

# Clock of each spare flop: the leaf net, the buffers up to the port, and no clock gate
proc clock_path {iterm} {
  set net [$iterm getNet]
  set path {}
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $path]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $path]
    }
    set inst [$driver getInst]
    lappend path [[$inst getMaster] getName]
    set net ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
    if {$net eq ""} {
      return [list "" $path]
    }
  }
  return [list "" $path]
}
set leaves [dict create]
say [format "%-28s %-9s %-6s %s" "Spare flop" Clock Depth "Leaf net"]
dict for {group cells} $groups {
  foreach role {ff0 ff1} {
    set inst [dict get $cells $role]
    set clock_pin [$inst findITerm CLK]
    lassign [clock_path $clock_pin] port path
    set leaf [[$clock_pin getNet] getName]
    if {[lsearch -glob $path ICG*] >= 0} {
      lappend faults "[$inst getName] is clocked through a clock gate"
    }
    if {$port eq ""} {
      lappend faults "[$inst getName] has no clock port"
    }
    set want [expr {[dict get $cells region] eq "ring" ? "ring_clk" : "core_clk"}]
    if {$port ne $want} {
      lappend faults "[$inst getName] is on $port, not $want"
    }
    dict lappend leaves $leaf [$inst getName]
    say [format "%-28s %-9s %-6d %s" [$inst getName] $port [llength $path] $leaf]
  }
}
say "Spare flops on [dict size $leaves] clock leaves"

# The output group shares its leaf with out_valid and out_last
proc port_register {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set inst [[driver_of $net] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
if {[$block findBTerm out_valid] ne "NULL"} {
  set output_leaf [[[port_register $block out_valid] findITerm CLK] getNet]
  if {[[[port_register $block out_last] findITerm CLK] getNet] ne $output_leaf} {
    lappend faults "out_valid and out_last hang on different leaves"
  }
  set found 0
  dict for {group cells} $groups {
    if {[dict get $cells region] ne "merge_out"} {
      continue
    }
    incr found
    foreach role {ff0 ff1} {
      if {[[[dict get $cells $role] findITerm CLK] getNet] ne $output_leaf} {
        lappend faults "[[dict get $cells $role] getName] is not on the output registers' leaf [$output_leaf getName]"
      }
    }
  }
  if {!$found} {
    lappend faults "no group beside the output registers"
  }
  say "Output registers' leaf: [$output_leaf getName]"
}
say ""

# Chains from each scan input, traced back from every scan sink through hold
# buffers to a flop, a tile's scan output or a port
proc scan_source {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return "tile [$inst getName]/[[$driver getMTerm] getName]"
    }
    if {[string match SDFH* [$master getName]]} {
      return "flop [$inst getName]"
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
set next [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source ne ""} {
      dict set next $source "flop [$inst getName]"
    }
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^scan_in(\[[0-9]+\])$} $pin -> bit] && [$iterm getNet] ne "NULL"} {
        dict set next [scan_source [$iterm getNet]] "tile [$inst getName]/scan_out$bit"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set next [scan_source [$bterm getNet]] "end [$bterm getName]"
  }
}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
set chain_spares 0
say [format "%-14s %7s %7s %-20s %s" Chain Flops Spares Clocks "Ends at"]
foreach port [lsort -dictionary $scan_inputs] {
  set node "port $port"
  set flops 0
  set spares 0
  set clocks [dict create]
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    if {![dict exists $next $node]} {
      lappend faults "the chain from $port stops at $node"
      break
    }
    set node [dict get $next $node]
    lassign $node kind name
    if {$kind eq "end"} {
      set end $name
      break
    }
    if {$kind eq "flop"} {
      incr flops
      if {[string match spare_* $name]} {
        incr spares
      }
      dict incr clocks [lindex [clock_path [[$block findInst $name] findITerm CLK]] 0]
    }
  }
  incr chain_spares $spares
  if {[dict size $clocks] > 1} {
    lappend faults "the chain from $port mixes the clocks [join [dict keys $clocks] {, }]"
  }
  say [format "%-14s %7d %7d %-20s %s" $port $flops $spares [join [dict keys $clocks] ,] $end]
}
if {$chain_spares != 2 * [dict size $groups]} {
  lappend faults "[expr {2 * [dict size $groups]}] spare flops, $chain_spares on the chains from the scan inputs"
}
say ""

foreach fault $faults {
  say "FAULT: $fault"
}
close $out
if {[llength $faults]} {
  error "Spare report: [llength $faults] faults"
}
puts "Spare report: [dict size $groups] groups, no fault"
