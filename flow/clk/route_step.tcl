# Clock step again on global-route wires

source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] clock_step.tcl]

# The flow runs this step inside a procedure, and the procedures read these
global slow fast tile_libs tiles block

set scenes [lmap scene [sta::scenes] {$scene name}]
set slow [lindex $scenes 0]
set fast [lindex $scenes end]
set tile_libs [dict create $slow $::env(SFG_TILE_SLOW_LIB) $fast $::env(SFG_TILE_FAST_LIB)]

set tiles [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sfg_tile" *] -filter "is_clock"] {
  set name [get_name [get_cells -of_objects $pin]]
  regexp {^u_tile_([0-9]+)$} $name -> t
  dict set tiles $t [list $name $pin [get_pins [clock_nets::channel_registers $name]]]
}

# Keep the buffer behind each input port, because the recovery steps after
# detailed routing took out the one behind ring_rst_n, a repair buffer by then
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}]
  set loads [lsearch -all -inline -not $loads ""]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    [lindex $loads 0] setDoNotTouch 1
  }
}

# Step each tile again on the routed estimate, because the routes of the
# channel registers' leaves moved them by up to 25 ps from placement: whole
# buffers more while the tile is early and that brings it nearer, and the
# step buffer's size
set block [ord::get_db_block]

# The bank branches' cells as the tree left them, legal, before the step adds to them
set branch_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(bank_clock_|clkbuf_.*_bank_clock_)} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend branch_cells $inst
  }
}

estimate_parasitics -global_routing
global_route -start_incremental
foreach t [lsort -integer [dict keys $tiles]] {
  lassign [dict get $tiles $t] name pin
  set step [get_cells ${name}_clock_step]
  set before [lmap scene [list $slow $fast] {tile_offset $t $scene}]
  set added 0
  while {[$block findInst ${name}_clock_step_$added] ne "NULL"} {
    incr added
  }
  set limit [expr {$added + 2}]
  set cell ""
  while {$added < $limit} {
    lassign [step_tile $t $added [list estimate_parasitics -global_routing]] cell more
    if {!$more} {
      break
    }
    incr added
  }
  set after [lmap scene [list $slow $fast] {tile_offset $t $scene}]
  puts [format "Clock step on routes: tile %2d from %+.1f / %+.1f ps to %+.1f / %+.1f ps (slow / fast), %s" \
    $t {*}$before {*}$after $cell]
}

# Hold each tile's earliest bank at the slow corner to the routed bound again,
# since the step moved the tile and not its banks: whole cells at the bank
# branch's root while the latest bank at the fast corner keeps its floor
proc bank_extremes {t} {
  set pins [get_pins -quiet [format {u_frame0_%1$d.u_ram/clk u_frame1_%1$d.u_ram/clk u_resid_%1$d.u_ram/clk u_sub0_%1$d.u_ram/clk u_sub1_%1$d.u_ram/clk} $t]]
  if {[llength $pins] != 5} {
    error "Clock step on routes: tile $t has [llength $pins] bank clock pins, not 5"
  }
  lassign [dict get $::tiles $t] name pin
  set slow_lead [expr {[tile_arrival $pin $::slow [dict get $::tile_libs $::slow]] - [tcl::mathfunc::min {*}[lmap bank $pins {rise_arrival $bank $::slow}]]}]
  set fast_lead [expr {[tile_arrival $pin $::fast [dict get $::tile_libs $::fast]] - [tcl::mathfunc::max {*}[lmap bank $pins {rise_arrival $bank $::fast}]]}]
  return [list $slow_lead $fast_lead]
}

foreach t [lsort -integer [dict keys $tiles]] {
  set root [$block findInst bank_clock_root_$t]
  set added 0
  lassign [bank_extremes $t] slow_lead fast_lead
  while {$added < 3 && $slow_lead > $::env(BANK_LEAD_ROUTE_SLOW)} {
    lassign [$root getLocation] x y
    unset_dont_touch [get_cells [$root getName]]
    set buffer [insert_named $::env(CLOCK_DELAY_CELL) [get_pins [$root getName]/A] \
      [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] bank_clock_delay_${t}_r$added]
    set_dont_touch [get_cells [$root getName]]
    estimate_parasitics -global_routing
    lassign [bank_extremes $t] trial_slow trial_fast
    if {$trial_fast < $::env(BANK_LEAD_LEAST_FAST)} {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      $root setDoNotTouch 0
      [$root findITerm A] disconnect
      [$root findITerm A] connect $input
      $root setDoNotTouch 1
      $buffer setDoNotTouch 0
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -global_routing
      break
    }
    set slow_lead $trial_slow
    set fast_lead $trial_fast
    incr added
  }
  puts [format "Clock step on routes: banks of tile %2d behind %d more delay cells, lead %.1f ps slow and %.1f ps fast" \
    $t $added $slow_lead $fast_lead]
}

# Repair the hold that the moved branches broke, on the same estimate. The
# bank branches' cells that the tree placed stay where they are, and only the
# step's new delay cells, which stand on their root, are legalized: moving the
# others, one of tile 3's by 4.75 um, let the incremental route take its net
# 350 um round the die's edge, for pins 76 by 44 um apart, which put two banks
# outside their lead windows. Held, the net routed in 160 um.
set held {}
foreach inst $branch_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "Clock step on routes: [llength $held] bank branch cells held in place"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_guides $::env(RESULTS_DIR)/route.guide
