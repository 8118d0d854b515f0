# Spare flops onto the nearest ungated leaf of their clock

set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk each clock's tree through its buffers and inverters, stopping at clock
# gates, and keep the nets that clock flops directly
proc ungated_leaves {net leaves depth} {
  upvar $leaves found
  if {$depth > 32} {
    error "Spares: clock tree deeper than 32 levels at [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver ne ""} {
        dict set found [$net getName] [centre [$driver getBBox]]
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          ungated_leaves [$output getNet] found [expr {$depth + 1}]
        }
      }
    }
  }
}

foreach clock {core_clk ring_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    continue
  }
  set leaves [dict create]
  ungated_leaves [$bterm getNet] leaves 0
  dict set tree $clock $leaves
}

# Hang each spare flop on the leaf whose driver is nearest
set hung 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[0-9]+_ff[0-9]$} [$inst getName] -> region]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  set clock [expr {$region eq "ring" ? "ring_clk" : "core_clk"}]
  if {![dict exists $tree $clock] || ![dict size [dict get $tree $clock]]} {
    error "Spares: no ungated leaf of $clock"
  }
  lassign [centre [$inst getBBox]] x y
  set best ""
  set best_distance -1
  dict for {leaf point} [dict get $tree $clock] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin connect [$block findNet $best]
  incr hung
}
puts "Spares: $hung spare flops hung on ungated leaves"
