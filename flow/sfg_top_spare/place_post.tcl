# After detailed placement: cells off the channel's strap stubs at the tiles'
# corners, then the spare groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The middle channel's M5 power stubs run from one row of blocks to the other,
# with a via stack on every rail. Where a stub stands within a micron of a
# block's side, the channel meets a vertical channel beside it, and every net
# from the merge to the tiles' corner pins passes the stub's stacks. Cells
# under such a stub reach no track there: every routing violation of five
# builds of the base top lay in the column of the stub at tile 9's corner
# (x 341.5 to 342.3 um), over the merge's gates and scan flops. Keep cells out
# of a band round each such stub and the block's side, across the channel.
set near [expr {round(1.0 * $dbu)}]
set reach [expr {round(2.0 * $dbu)}]
set side [expr {round(0.4 * $dbu)}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set bands {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      # A stub: both of its ends within two microns of a block's top or bottom edge
      set below 0
      set above 0
      set edges {}
      foreach box $blocks {
        if {[$wire xMax] < [$box xMin] - $near || [$wire xMin] > [$box xMax] + $near} {
          continue
        }
        if {abs([$wire yMin] - [$box yMax]) <= $reach} {
          set below 1
        }
        if {abs([$wire yMax] - [$box yMin]) <= $reach} {
          set above 1
        }
        foreach edge [list [$box xMin] [$box xMax]] {
          if {[$wire xMin] - $near <= $edge && $edge <= [$wire xMax] + $near} {
            lappend edges $edge
          }
        }
      }
      if {!$below || !$above || ![llength $edges]} {
        continue
      }
      set x1 [expr {[tcl::mathfunc::min [$wire xMin] {*}$edges] - $side}]
      set x2 [expr {[tcl::mathfunc::max [$wire xMax] {*}$edges] + $side}]
      lappend bands [list $x1 [expr {[$wire yMin] - $reach}] $x2 [expr {[$wire yMax] + $reach}]]
    }
  }
}
if {![llength $bands]} {
  error "Strap stubs: no M5 stub stands at a block's side"
}

# Join the bands of a stub's two rails, and lay the blockages
set bands [lsort -integer -index 0 $bands]
set joined {}
foreach band $bands {
  lassign $band x1 y1 x2 y2
  if {[llength $joined] && $x1 <= [lindex $joined end 2]
      && $y1 <= [lindex $joined end 3] && [lindex $joined end 1] <= $y2} {
    lassign [lindex $joined end] jx1 jy1 jx2 jy2
    lset joined end [list $jx1 [expr {min($jy1, $y1)}] [expr {max($jx2, $x2)}] [expr {max($jy2, $y2)}]]
  } else {
    lappend joined $band
  }
}
# Lay them row by row, round the end caps and taps, which stay where the
# floorplan put them and may not lie under a blockage
set fixed {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match ENDCAP* $type] || $type eq "CORE_WELLTAP"} {
    lappend fixed [$inst getBBox]
  }
}
set laid 0
foreach band $joined {
  lassign $band x1 y1 x2 y2
  puts [format "Strap stubs: no cells over %.3f %.3f to %.3f %.3f um" \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set spans [list [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]]
    foreach cell $fixed {
      if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span a b
        if {[$cell xMax] <= $a || [$cell xMin] >= $b} {
          lappend cut $span
          continue
        }
        if {[$cell xMin] > $a} {
          lappend cut [list $a [$cell xMin]]
        }
        if {[$cell xMax] < $b} {
          lappend cut [list [$cell xMax] $b]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      odb::dbBlockage_create $block [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]
      incr laid
    }
  }
}
puts "Strap stubs: $laid blockages in [llength $joined] bands"
detailed_placement

# No logic cell may be left on a band; end caps and taps stay in their rows
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock] || [string match ENDCAP* $type] || $type eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach band $joined {
    lassign $band x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      error "Strap stubs: [$inst getName] stands on the band at [format %.3f [expr {$x1 / double($dbu)}]] um"
    }
  }
}
puts "Strap stubs: [llength $joined] bands clear"

source [file join [file dirname [info script]] .. spare place_spares.tcl]
