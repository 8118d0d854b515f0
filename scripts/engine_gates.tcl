# Engine clock gates and tile clock pins on the routed top

set corner $::env(LAYOUT_STAGE)
set tiles 12

proc fail {text} {
  puts "Engine gates, $::corner: FAIL $text"
  exit 1
}

# Check the bound and the inputs
set bound $::env(CHANNEL_OFFSET)
if {![string is double -strict $bound] || $bound <= 0} {
  fail "the channel offset bound '$bound' is not a positive number"
}
set tile_view $::env(CLOCK_TILE_VIEW)
set inputs [concat $::env(LAYOUT_LIBS) [list $tile_view $::env(LAYOUT_DB) $::env(CLOCK_SPEF) $::env(LAYOUT_SDC)]]
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "Engine gates, $corner corner: $::env(LAYOUT_DB) with $::env(CLOCK_SPEF)"

# Load the routed top and its parasitics
set loaded {}
foreach lib [concat $::env(LAYOUT_LIBS) [list $tile_view]] {
  if {$lib ni $loaded} {
    read_liberty $lib
    lappend loaded $lib
  }
}
read_db $::env(LAYOUT_DB)
source [file join [file dirname [info script]] liberty_cells.tcl]
require_liberty_cells
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Refuse parasitics that leave a loaded driver unannotated, as another layout's SPEF would.
# An ECO leaves the gates of replaced logic in place with no load, and those have no wires.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no parasitic annotation summary"
}
set loaded_unannotated 0
set unannotated_list [lindex [split [string map {"partially unannotated" "\x01"} $text] "\x01"] 0]
foreach line [split $unannotated_list "\n"] {
  if {[regexp {^ (\S+/\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne {} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
      incr loaded_unannotated
    }
  }
}
puts "Parasitics: $unannotated unannotated drivers, $loaded_unannotated of them with a load, $partial partly annotated"
if {$loaded_unannotated + $partial > 0} {
  fail "$loaded_unannotated loaded drivers without parasitics and $partial partly without"
}

# Arrival of a rising core_clk edge at a pin, midway between early and late
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Read a clock pin table of the tile view, indexed by the pin's slew
proc view_table {text timing_type} {
  set start [string first "timing_type : $timing_type;" $text]
  if {$start < 0
      || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    fail "the tile view has no $timing_type"
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\("([^"]*)"\)} $text -> index]} {
    fail "the tile view has no template $template"
  }
  return [list [split $index ","] [split $values ","]]
}

proc interpolate {table x} {
  lassign $table xs ys
  for {set i 1} {$i < [llength $xs] - 1 && $x > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set stream [open $tile_view]
set view_text [read $stream]
close $stream
set shortest_tree [view_table $view_text min_clock_tree_path]
set longest_tree [view_table $view_text max_clock_tree_path]

# Walk up from a tile clock pin through buffers to the clock gate in front of it
proc clock_gate {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 8} {incr depth} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "net [get_full_name $net] on the clock of [get_full_name $pin] has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![string match BUF* $master]} {
      fail "the clock of [get_full_name $pin] passes [get_full_name $cell] ($master)"
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  fail "no clock gate within 8 buffers of [get_full_name $pin]"
}

# Find the top registers that launch a tile's channel inputs or capture its results.
# Clock gates are left out, because their enables are timed against the gate's own clock pin.
proc channel_clock_pins {tile} {
  set name [get_full_name $tile]
  set inputs [get_pins [list $name/core_rst $name/ld_* $name/cmd_* $name/cfg_*]]
  set pins {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![string match */* [get_full_name $start]]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    if {[get_property $start is_clock] && ![get_property $cell is_macro]
        && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins $start
    }
  }
  foreach cell [get_fanout -from [get_pins $name/res_*] -endpoints_only -only_cells] {
    if {[get_full_name $cell] eq "" || [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  }
  return $pins
}

# Measure each engine's gate, pin, flops and channel registers
set engines [dict create]
foreach tile [get_cells -filter "ref_name == sfg_tile" *] {
  if {![regexp {^u_tile_([0-9]+)$} [get_full_name $tile] -> t]} {
    fail "tile [get_full_name $tile] is not named u_tile_<t>"
  }
  dict set engines $t $tile
}
if {[dict size $engines] != $tiles} {
  fail "[dict size $engines] tiles, not $tiles"
}
puts [format "%6s %-34s %8s %6s %8s %8s %9s %9s %7s %7s" engine gate "gate in" delay "tile pin" flops earliest latest least most]
set delays {}
set pin_arrivals {}
set worst 0.0
set outside {}
foreach t [lsort -integer [dict keys $engines]] {
  set tile [dict get $engines $t]
  set pin [get_pins -of_objects $tile -filter "is_clock"]
  set gate [clock_gate $pin]
  set gate_name [get_full_name $gate]
  if {$gate_name ne "g_tile_clock\[$t\].u_tile_gate.u_icg"} {
    fail "tile $t is clocked through $gate_name"
  }
  set gate_in [rise_arrival [get_pins -of_objects $gate -filter "is_clock"]]
  set gate_out [rise_arrival [get_pins -of_objects $gate -filter "direction == output"]]
  set delay [expr {$gate_out - $gate_in}]
  set arrival [rise_arrival $pin]
  set slew [get_property $pin slew_max_rise]
  set flops [expr {$arrival + ([interpolate $shortest_tree $slew] + [interpolate $longest_tree $slew]) / 2.0}]

  set registers {}
  foreach register [channel_clock_pins $tile] {
    lappend registers [list [rise_arrival $register] [get_full_name [get_cells -of_objects $register]]]
  }
  if {![llength $registers]} {
    fail "no channel registers found for tile $t"
  }
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] earliest
  lassign [lindex $registers end] latest
  puts [format "%6d %-34s %8.1f %6.1f %8.1f %8.1f %9.1f %9.1f %+7.1f %+7.1f" $t $gate_name $gate_in $delay $arrival $flops \
    $earliest $latest [expr {$flops - $latest}] [expr {$flops - $earliest}]]
  lappend delays $delay
  lappend pin_arrivals $arrival
  foreach register $registers {
    lassign $register clock name
    set offset [expr {$flops - $clock}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $bound} {
      lappend outside [format "tile %d flops %+.1f ps from %s" $t $offset $name]
    }
  }
}

# Time each gate's enable against the gate's own clock pin
puts [format "%6s %10s %10s  %s" engine "setup" "hold" "latest enable input"]
set enable_setup {}
foreach t [lsort -integer [dict keys $engines]] {
  set enable [get_pins -quiet "g_tile_clock\\\[$t\\\].u_tile_gate.u_icg/ENA"]
  if {$enable eq {}} {
    fail "no enable pin on the gate of engine $t"
  }
  set late [find_timing_paths -to $enable -path_delay max]
  set early [find_timing_paths -to $enable -path_delay min]
  if {$late eq {} || $early eq {}} {
    fail "the enable of engine $t is not timed"
  }
  set start [get_full_name [get_cells -of_objects [get_property $late startpoint]]]
  lappend enable_setup [get_property $late slack]
  puts [format "%6d %+10.1f %+10.1f  %s" $t [get_property $late slack] [get_property $early slack] $start]
}
puts [format "Enable setup slack: %.1f to %.1f ps" [tcl::mathfunc::min {*}$enable_setup] [tcl::mathfunc::max {*}$enable_setup]]

# Report the spread and hold each tile to its registers
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
}
puts "Gate delay: [spread $delays]"
puts "Tile clock pin: [spread $pin_arrivals]"
foreach line $outside {
  puts "Outside the bound: $line"
}
if {[llength $outside]} {
  puts [format "Engine gates, %s: FAIL %d offsets beyond %.1f ps (worst %.1f ps)" $corner [llength $outside] $bound $worst]
  exit 1
}
puts [format "Engine gates, %s: PASS %d tiles, flops within %.1f ps of their channel registers (worst %.1f ps)" $corner $tiles $bound $worst]
