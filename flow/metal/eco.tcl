# Metal-only change on the routed base top

read_db $::env(LAYOUT_DB)
source $::env(ECO_PLAN)
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# Note each net's pins, so that every net whose pins change is routed again
proc pin_sets {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names [lmap iterm [$net getITerms] {$iterm getName}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [pin_sets $block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Nets of the change, named after the group
proc change_net {block name} {
  set full "${::eco_group}_$name"
  set net [$block findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $full]
  }
  return $net
}

# Free the group from the hold that kept repairs off it
foreach inst [$block getInsts] {
  if {[string match ${::eco_group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match ${::eco_group}_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# A spare buffer of another group that the plan puts on a far signal's way
foreach step $::eco_plan {
  set inst [$block findInst [lindex $step 0]]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 0
      }
    }
  }
}

# Connect each pin as the plan gives, taking it off its tie or chain net first
set used [dict create]
foreach step $::eco_plan {
  lassign $step inst_name pin kind target
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no spare cell $inst_name"
  }
  if {![string match spare_* $inst_name]} {
    error "ECO: $inst_name is not a spare cell"
  }
  dict set used $inst_name [[$inst getMaster] getName]
  set iterm [$inst findITerm $pin]
  switch $kind {
    net {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        error "ECO: no net $target"
      }
    }
    new {
      set net [change_net $block $target]
    }
    qn {
      set net [[[$block findInst ${::eco_group}_ff0] findITerm QN] getNet]
    }
    port {
      set bterm [$block findBTerm $target]
      set old [$bterm getNet]
      $bterm disconnect
      set net [change_net $block port]
      $bterm connect $net
      puts "ECO: $target taken off net [$old getName]"
    }
    default {
      error "ECO: unknown step $kind"
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts "ECO: $inst_name/$pin to [$net getName]"
}

# Check that nothing was added, removed, moved or resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "ECO: cell $name was added"
  }
  if {[dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    error "ECO: cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  error "ECO: a cell was removed"
}

# Take the wires off every net whose pins changed, and list them
set after [pin_sets $block]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
dict for {name pins} $before {
  if {![dict exists $after $name]} {
    error "ECO: net $name was removed"
  }
}
set list [open $out/changed_nets.txt w]
foreach name [lsort $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list

set report [open $out/eco_report.txt w]
puts $report "Spare cells used: [dict size $used]"
dict for {name master} $used {
  puts $report "  $name $master"
}
puts $report "Nets changed: [llength $changed]"
foreach name [lsort $changed] {
  set net [$block findNet $name]
  puts $report "  $name: [llength [$net getITerms]] pins[expr {[llength [$net getBTerms]] ? ", port [[lindex [$net getBTerms] 0] getName]" : ""}]"
}
close $report
puts "ECO: [dict size $used] spare cells used, [llength $changed] nets changed"

write_def $out/patched.def
