# Routing of the changed nets alone

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
set out $::env(ECO_OUT)
read_def $out/patched.def
set block [ord::get_db_block]

set changed [dict create]
set list [open $out/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list

# Boxes round the spare cells that the change uses, whose pins the router
# must be able to reach
set margin [expr {round($::env(ECO_PIN_ROOM) * [$block getDbUnitsPerMicron])}]
set reach {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend reach [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

proc in_reach {shape reach} {
  if {[$shape isVia]} {
    set layer [[[$shape getTechVia] getBottomLayer] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  if {$layer ni $::env(ECO_PIN_LAYERS)} {
    return 0
  }
  foreach box $reach {
    lassign $box x0 y0 x1 y1
    if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
      return 1
    }
  }
  return 0
}

# Hold every other net's wiring as special wires, because the detailed router
# rips up and moves the wires of regular nets next to the ones it routes. A
# net with wires on the pin layers over a used spare cell is routed again with
# the changed nets, because held wires there walled in a pin of the first trial.
set held 0
set shapes 0
set released {}
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set near 0
  $walk begin $wire
  while {!$near && [$walk next $shape]} {
    set near [in_reach $shape $reach]
  }
  if {$near} {
    lappend released [$net getName]
    odb::dbWire_destroy $wire
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held with $shapes shapes, [dict size $changed] changed nets and [llength $released] nets beside the used spare cells to route"
set list [open $out/released_nets.txt w]
foreach name [lsort $released] {
  puts $list $name
  dict set changed $name 1
}
close $list

# Route the changed nets
set_routing_layers -signal $::env(LAYOUT_LAYERS)
set_global_routing_layer_adjustment $::env(LAYOUT_LAYERS) 0.25
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

# Fail on any violation the router leaves
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
if {$violations} {
  error "ECO route: $violations violations left, see $out/route_drc.rpt"
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "ECO route: net $name has no wire"
  }
}
puts "ECO route: [dict size $changed] nets routed, no violation"
set list [open $out/routed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $list $name
}
close $list
write_def $out/routed.def
