# Engine clock gate ECO on the routed top

# The changed registers and gates of each engine. Their fan-in cones are copied
# from the patched netlist; every other cell of the start database stays where it is.
set engines 12
set sinks {}
for {set e 0} {$e < $engines} {incr e} {
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend sinks [list "u_scheduler.g_engine\[$e\].countdown\[$bit\]" D]
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend sinks [list "g_tile_clock\[$e\].hold\[$bit\]" D]
  }
  lappend sinks [list "g_tile_clock\[$e\].u_tile_gate.u_icg" ENA]
}

# Read the routed top in both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

# Note each net's pins, to find the nets that the ECO touches
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Index the start cells by instance name without the register type suffix,
# which changes where a register gains a reset
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set db_insts [dict create]
foreach inst [$block getInsts] {
  dict set db_insts [base_name [$inst getName]] $inst
}

# Read the patched netlist: each cell's master and pin connections
set netlist_cells [dict create]
set net_driver [dict create]
set cell {}
set file [open $::env(ECO_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^  (\S+) \\?(\S+) +\($} $line -> master name]} {
    set cell $name
    dict set netlist_cells $cell master $master
    dict set netlist_cells $cell pins [dict create]
  } elseif {$cell ne {} && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
    dict set netlist_cells $cell pins $pin [string trim $net]
  } elseif {[regexp {^  \);} $line]} {
    set cell {}
  }
}
close $file
puts "ECO: [dict size $netlist_cells] cells in the patched netlist"
set netlist_names [dict create]
foreach name [dict keys $netlist_cells] {
  dict set netlist_names [base_name $name] $name
}

# Note the driver of each net, from the masters' pin directions
dict for {name data} $netlist_cells {
  set master [$db findMaster [dict get $data master]]
  if {$master eq "NULL"} {
    error "ECO: no master [dict get $data master] for $name"
  }
  dict for {pin net} [dict get $data pins] {
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT" && ![string match "\{*" $net]} {
      dict set net_driver $net [list $name $pin]
    }
  }
}

# Cells that end a cone: registers, clock gates, macros and ports
proc is_leaf {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|sfg_tile|fakeram)} $master]
}

set copied_nets [dict create]
set new_insts {}
set reused 0

# Trace each start net back through its buffers, so that a start gate behind a
# repair buffer still counts as driven by the same signal
proc family {master} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master {} master
  return $master
}

proc root_net {net} {
  global net_roots
  if {[dict exists $net_roots $net]} {
    return [dict get $net_roots $net]
  }
  set root $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [family [[[$iterm getInst] getMaster] getName]] in {BUF HB1 HB2 HB3 HB4}} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          set root [root_net [$input getNet]]
        }
      }
    }
  }
  dict set net_roots $net $root
  return $root
}

set net_roots [dict create]
set root_loads [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend root_loads [root_net [$iterm getNet]] $inst
    }
  }
}

# Return the start database's net for a net of the patched netlist, copying its cone
proc copy_net {net} {
  global block db db_insts netlist_cells net_driver copied_nets new_insts reused root_loads
  if {[dict exists $copied_nets $net]} {
    return [dict get $copied_nets $net]
  }

  # Ports
  if {![dict exists $net_driver $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "ECO: net $net has no driver and is no port"
    }
    dict set copied_nets $net [$bterm getNet]
    return [$bterm getNet]
  }

  lassign [dict get $net_driver $net] driver pin
  set master_name [dict get $netlist_cells $driver master]

  # Registers and macros of the start database
  if {[is_leaf $master_name]} {
    set base [db_name [base_name $driver]]
    if {![dict exists $db_insts $base]} {
      error "ECO: leaf $driver is not in the start database"
    }
    set iterm [[dict get $db_insts $base] findITerm $pin]
    set db_net [$iterm getNet]
    if {$db_net eq "NULL"} {
      error "ECO: leaf pin $driver/$pin is unconnected in the start database"
    }
    dict set copied_nets $net $db_net
    return $db_net
  }

  # Copy a gate after its inputs, or reuse a start cell of the same master on the same nets
  set master [$db findMaster $master_name]
  set inputs [dict create]
  set outputs [dict create]
  dict for {cell_pin cell_net} [dict get $netlist_cells $driver pins] {
    set mterm [$master findMTerm $cell_pin]
    switch [$mterm getIoType] {
      INPUT {dict set inputs $cell_pin [copy_net $cell_net]}
      OUTPUT {dict set outputs $cell_pin $cell_net}
    }
  }
  set match {}
  if {[dict size $inputs]} {
    set first [root_net [lindex [dict values $inputs] 0]]
    set candidates {}
    if {[dict exists $root_loads $first]} {
      set candidates [lsort -unique [dict get $root_loads $first]]
    }
    foreach candidate $candidates {
      if {[family [[$candidate getMaster] getName]] ne [family $master_name]} {
        continue
      }
      set same 1
      dict for {cell_pin db_net} $inputs {
        set other [$candidate findITerm $cell_pin]
        if {$other eq "NULL" || [$other getNet] eq "NULL" || [root_net [$other getNet]] ne [root_net $db_net]} {
          set same 0
          break
        }
      }
      if {$same} {
        set match $candidate
        break
      }
    }
  }
  if {$match ne {}} {
    incr reused
    dict for {cell_pin cell_net} $outputs {
      set db_net [[$match findITerm $cell_pin] getNet]
      if {$db_net eq "NULL"} {
        set db_net [odb::dbNet_create $block "eco_net_[llength $new_insts]_$cell_pin"]
        [$match findITerm $cell_pin] connect $db_net
      }
      dict set copied_nets $cell_net $db_net
    }
    return [dict get $copied_nets $net]
  }

  set index [llength $new_insts]
  set inst [odb::dbInst_create $block $master "eco_cell_$index"]
  lappend new_insts $inst
  dict for {cell_pin db_net} $inputs {
    [$inst findITerm $cell_pin] connect $db_net
  }
  dict for {cell_pin cell_net} $outputs {
    set db_net [odb::dbNet_create $block "eco_net_${index}_$cell_pin"]
    [$inst findITerm $cell_pin] connect $db_net
    dict set copied_nets $cell_net $db_net
  }
  return [dict get $copied_nets $net]
}

# Hand each changed register and gate its new cone
foreach sink $sinks {
  lassign $sink name pin
  set base [db_name $name]
  if {![dict exists $db_insts $base]} {
    error "ECO: sink $name is not in the start database"
  }
  set inst [dict get $db_insts $base]
  if {![dict exists $netlist_names $name]} {
    error "ECO: sink $name is not in the patched netlist"
  }
  set netlist_name [dict get $netlist_names $name]
  set new_net [copy_net [dict get $netlist_cells $netlist_name pins $pin]]
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne $new_net} {
    $iterm disconnect
    $iterm connect $new_net
  }
}
puts "ECO: [llength $new_insts] cells copied, $reused reused from the start database"

# Keep each countdown's own clock gate open while the engine is active, because
# the countdown now also runs after busy falls. The gate cell traced back through
# the tree's buffers keeps its old enable, and the tail joins it by an OR.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      return {}
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc add_cell {master_name inputs} {
  global block db new_insts
  set index [llength $new_insts]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco_cell_$index"]
  lappend new_insts $inst
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block "eco_net_${index}_Y"]
  [$inst findITerm Y] connect $output
  return $output
}

proc register_output {name} {
  global db_insts
  return [[dict get $db_insts [db_name $name]] findITerm QN]
}

set gates_widened 0
for {set e 0} {$e < $engines} {incr e} {
  set prefix "u_scheduler.g_engine\[$e\]"
  set low [add_cell AND5x1_ASAP7_75t_R [dict create \
    A [[register_output "$prefix.countdown\[0\]"] getNet] B [[register_output "$prefix.countdown\[1\]"] getNet] \
    C [[register_output "$prefix.countdown\[2\]"] getNet] D [[register_output "$prefix.countdown\[3\]"] getNet] \
    E [[register_output "$prefix.countdown\[4\]"] getNet]]]
  set high [add_cell AND5x1_ASAP7_75t_R [dict create \
    A [[register_output "$prefix.countdown\[5\]"] getNet] B [[register_output "$prefix.countdown\[6\]"] getNet] \
    C [[register_output "$prefix.countdown\[7\]"] getNet] D [[register_output "$prefix.countdown\[8\]"] getNet] \
    E [[register_output "$prefix.busy"] getNet]]]
  set active [add_cell NAND2x1_ASAP7_75t_R [dict create A $low B $high]]

  set gates [dict create]
  for {set bit 0} {$bit < 9} {incr bit} {
    set gate [clock_gate_of [dict get $db_insts [db_name "$prefix.countdown\[$bit\]"]]]
    if {$gate ne {}} {
      dict set gates [$gate getName] $gate
    }
  }
  dict for {gate_name gate} $gates {
    set enable [$gate findITerm ENA]
    set old_net [$enable getNet]
    set new_net [add_cell OR2x2_ASAP7_75t_R [dict create A $old_net B $active]]
    $enable disconnect
    $enable connect $new_net
    incr gates_widened
  }
}
puts "ECO: $gates_widened countdown clock gates widened, [llength $new_insts] cells added in all"

# Place each new cell between the drivers of its inputs and the loads of its
# outputs, in rounds so that a cell between two new cells follows them
remove_fillers
proc pin_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend places [list $x $y]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend places [list $x $y]
      }
    }
  }
  return $places
}
foreach round {1 2 3 4} {
  foreach inst $new_insts {
    set places [pin_places $inst]
    if {[llength $places]} {
      set sum_x 0
      set sum_y 0
      foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
      }
      $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

# Legalize the new cells only, with every start cell locked
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set start_cells [$inst getName] $inst
  }
}
proc legalize {} {
  global block start_cells
  set locked {}
  foreach inst [dict values $start_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# Repair slew, load and timing on the changed nets only: every start cell and
# every untouched net is held, so that repair sizes and buffers the new logic
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    lappend held_nets $name
  }
}
set_dont_touch [get_cells [lmap inst [dict values $start_cells] {$inst getName}]]
set_dont_touch [get_nets $held_nets]
puts "ECO: [llength $held_nets] nets and [dict size $start_cells] start cells held during repair"
set_dont_use $::env(ECO_DONT_USE)
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 10
legalize
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_dont_touch [get_cells [lmap inst [dict values $start_cells] {$inst getName}]]
unset_dont_touch [get_nets $held_nets]

# Collect the nets whose pins changed
set changed_nets [dict create]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach name [dict keys $pins_before] {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO: net $name of the start database is gone"
  }
}
puts "ECO: $added cells added, [dict size $changed_nets] nets changed"

# Route the changed nets again
global_route -start_incremental
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt
puts "ECO: [dict size $changed_nets] nets rerouted"

# Fill and connect the supplies
set fill_cells {}
foreach vt {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(ECO_RESULTS)/6_1_fill.odb
puts "ECO: $added cells added"
