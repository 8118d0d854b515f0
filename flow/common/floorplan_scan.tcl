# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for the scan flop of the same drive and threshold
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_names {}
foreach inst $flops {
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan twin $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  lappend flop_names $name
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

# Open every clock gate in shift, also those that synthesis tied off
set gates 0
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable_pin [$inst findITerm SE]
  set old_net [$enable_pin getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr retied

  # Remove a tie cell that drives nothing now
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}

# Count the flops behind clock gates
set gated 0
foreach name $flop_names {
  set clock_net [[[$block findInst $name] findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gated
      break
    }
  }
}
set share [expr {[llength $flop_names] ? 100.0 * $gated / [llength $flop_names] : 0.0}]
puts [format "Scan: %d flops swapped, %d clock gates, %d gate enables tied to scan_en" \
  [llength $flop_names] $gates $retied]
puts [format "Clock gating: %d of %d flops behind gates (%.1f%%)" $gated [llength $flop_names] $share]
