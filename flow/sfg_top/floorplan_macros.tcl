# Tile and bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Collect the tiles and banks
set tiles [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[regexp {^u_tile_([0-9]+)$} $name -> t]} {
    dict set tiles $t $inst
  } elseif {[regexp {^u_(frame0|frame1|resid|sub0|sub1)_([0-9]+)[./]} $name -> kind t]} {
    dict set banks $t $kind $inst
  } else {
    utl::error FLW 1 "Macro $name is neither a tile nor a bank."
  }
}
if {[dict size $tiles] != 12} {
  utl::error FLW 2 "Found [dict size $tiles] tiles, expected 12."
}
foreach t [dict keys $tiles] {
  if {![dict exists $banks $t] || [dict size [dict get $banks $t]] != 5} {
    utl::error FLW 3 "Tile $t does not have exactly five banks."
  }
}

set tile_master [[dict get $tiles 0] getMaster]
set bank_master [[dict get $banks 0 frame0] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
set pin_gap $::env(TILE_PIN_GAP)
set channel_h $::env(CHANNEL_HEIGHT)
set site_w [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_h [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Work out the slots, leaving four sites between back-to-back columns.
# The track snap of the tiles moves their banks too, and with two sites the M4 obstructions of neighbouring banks came 0.02 um apart, under the layer's spacing.
set slot_w [expr {2 * $bank_w + 2 * $pin_gap + $tile_w + 4 * $site_w}]
set row_span [expr {6 * $slot_w}]
set core_w [expr {$core_urx - $core_llx}]
if {$row_span > $core_w} {
  utl::error FLW 4 "Six slots need $row_span um, the core is $core_w um wide."
}
if {2 * $tile_h + $channel_h > $core_ury - $core_lly} {
  utl::error FLW 5 "Two tile rows and the channel do not fit the core height."
}
set first_x [expr {$core_llx + ($core_w - $row_span) / 2.0}]
set middle_y [expr {($core_lly + $core_ury) / 2.0}]
set lower_y [snap [expr {$middle_y - $channel_h / 2.0 - $tile_h}] $row_h]
set upper_y [expr {$lower_y + $tile_h + $channel_h}]
utl::info FLW 10 [format "Tile %.3f x %.3f um, bank %.3f x %.3f um, slot %.3f um, channel %.3f um" \
  $tile_w $tile_h $bank_w $bank_h $slot_w $channel_h]

# Place the tiles, lower row R0 and upper row MX, where place_macro moves each onto the tracks of its pins
foreach t [lsort -integer [dict keys $tiles]] {
  set column [expr {$t % 6}]
  set x [snap [expr {$first_x + $column * $slot_w + $bank_w + $pin_gap}] $site_w]
  if {$t < 6} {
    set y $lower_y
    set orient R0
  } else {
    set y $upper_y
    set orient MX
  }
  place_macro -macro_name [[dict get $tiles $t] getName] -location [list $x $y] -orientation $orient
}

# Offset that lines up a bank's pins with the tile pins on the same nets
proc tile_pin_offset {bank tile} {
  set offsets {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] == $tile} {
        set bank_box [$iterm getBBox]
        set tile_box [$other getBBox]
        lappend offsets [expr {([$tile_box yMin] + [$tile_box yMax] - [$bank_box yMin] - [$bank_box yMax]) / 2}]
      }
    }
  }
  if {[llength $offsets] == 0} {
    return ""
  }
  set offsets [lsort -integer $offsets]
  return [lindex $offsets [expr {[llength $offsets] / 2}]]
}

# Place the banks beside their tile with the pin edge facing it
set bank_columns {west {frame0 frame1 resid} east {sub0 sub1}}
foreach t [lsort -integer [dict keys $tiles]] {
  set tile [dict get $tiles $t]
  set tile_box [$tile getBBox]
  set tile_x [expr {[$tile_box xMin] / double($dbu)}]
  set tile_y [expr {[$tile_box yMin] / double($dbu)}]
  set upper [expr {$t >= 6}]
  foreach {side kinds} $bank_columns {
    if {$side == "west"} {
      set x [snap [expr {$tile_x - $pin_gap - $bank_w}] $site_w]
      set orient [expr {$upper ? "R180" : "MY"}]
    } else {
      set x [snap [expr {$tile_x + $tile_w + $pin_gap}] $site_w]
      set orient [expr {$upper ? "MX" : "R0"}]
    }

    # Stack from the outer edge when a bank has no direct tile nets
    set k 0
    foreach kind $kinds {
      set bank [dict get $banks $t $kind]
      if {$upper} {
        set y [expr {$tile_y + $tile_h - ($k + 1) * $bank_h}]
      } else {
        set y [expr {$tile_y + $k * $bank_h}]
      }
      $bank setOrient $orient
      $bank setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      set offset [tile_pin_offset $bank $tile]
      if {$offset != ""} {
        set y [expr {$y + $offset / double($dbu)}]
      }
      place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -allow_overlap
      incr k
    }
  }
}

# Check the result
set macros [concat [dict values $tiles] [lmap t [dict keys $banks] {dict values [dict get $banks $t]}]]
set macros [concat {*}$macros]
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  if {[$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax]} {
    utl::warn FLW 6 "[[lindex $macros $i] getName] lies outside the core."
    incr overlaps
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::warn FLW 7 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]."
      incr overlaps
    }
  }
}
if {$overlaps > 0} {
  utl::error FLW 8 "$overlaps macro placement faults."
}
utl::info FLW 11 "Placed [llength $macros] macros."
