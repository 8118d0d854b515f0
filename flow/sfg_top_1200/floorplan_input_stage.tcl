# Input stage at the west pins

source $::env(TOP_FLOW_DIR)/floorplan_grid_check.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the cells that the stream's valid and last reach before a register, and those registers
set stage [dict create]
set frontier {}
foreach port {s_axis_tvalid s_axis_tlast} {
  foreach bterm [$block getBTerms] {
    if {[string match $port [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend frontier [$bterm getNet]
    }
  }
}
set seen_nets [dict create]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $stage [$inst getName]]} {
      continue
    }
    dict set stage [$inst getName] $inst
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# Keep the stage in a region between the west edge and the first bank column, around the channel
set core [$block getCoreArea]
set x0 [$core xMin]
set x1 [expr {int($::env(INPUT_STAGE_WIDTH) * $dbu) + $x0}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set half [expr {int($::env(INPUT_STAGE_HEIGHT) * $dbu / 2)}]
set region [odb::dbRegion_create $block input_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 [expr {$middle - $half}] $x1 [expr {$middle + $half}]
set group [odb::dbGroup_create $region input_stage]
set registers 0
dict for {name inst} $stage {
  $group addInst $inst
  if {[[$inst getMaster] isSequential]} {
    incr registers
  }
}
puts [format "Input stage: %d cells, %d of them registers or clock gates, in %.2f x %.2f um at the west edge" \
  [dict size $stage] $registers $::env(INPUT_STAGE_WIDTH) $::env(INPUT_STAGE_HEIGHT)]
