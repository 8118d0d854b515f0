# Global route of the grade top

source $::env(TOP_FLOW_DIR)/route_repair.tcl

# List the clock nets whose guides run more than twice their pins' span and 40 um
proc clock_detours {} {
  set detours {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getGuides]] == 0} {
      continue
    }
    set run 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box dx] != [$box dy]} {
        incr run [expr {max([$box dx], [$box dy])}]
      }
    }
    set pins [concat [lmap term [$net getITerms] {$term getBBox}] [lmap term [$net getBTerms] {$term getBBox}]]
    set xs [concat [lmap box $pins {$box xMin}] [lmap box $pins {$box xMax}]]
    set ys [concat [lmap box $pins {$box yMin}] [lmap box $pins {$box yMax}]]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$run > 2 * $span + [ord::microns_to_dbu 40]} {
      lappend detours [format "%s runs %.1f um of guides for a pin span of %.1f um" [$net getName] [ord::dbu_to_microns $run] [ord::dbu_to_microns $span]]
    }
  }
  return $detours
}

# Route the whole die again where a clock net goes round. The incremental
# routes after repair move the nets near an overflowing channel, and one of
# them can take a leaf net of the channel's clock gates round the die and
# leave their registers far behind the tiles' flops.
set detours [clock_detours]
foreach line $detours {
  puts "Route: clock net $line"
}
if {[llength $detours]} {
  global_route -congestion_iterations 30 -verbose
  write_guides $::env(RESULTS_DIR)/route.guide
  puts "Route: [llength [clock_detours]] clock nets go round after routing the die again"
}
