# Bank clock leads on the routed top

set corner $::env(LAYOUT_STAGE)
set tiles 12
set banks_per_tile 5

proc fail {text} {
  puts "Bank leads, $::corner: FAIL $text"
  exit 1
}

# Check the window and the inputs
if {[llength $::env(BANK_LEAD_WINDOW)] != 2 || ![string is double -strict [lindex $::env(BANK_LEAD_WINDOW) 0]] \
    || ![string is double -strict [lindex $::env(BANK_LEAD_WINDOW) 1]]} {
  fail "the window '$::env(BANK_LEAD_WINDOW)' is not two numbers"
}
lassign $::env(BANK_LEAD_WINDOW) least most
if {$least >= $most} {
  fail "the window $least to $most ps is empty"
}
set tile_view $::env(CLOCK_TILE_VIEW)
set inputs [concat $::env(LAYOUT_LIBS) [list $tile_view $::env(LAYOUT_DB) $::env(CLOCK_SPEF) $::env(LAYOUT_SDC)]]
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "Bank leads, $corner corner: $::env(LAYOUT_DB) with $::env(CLOCK_SPEF)"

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

# Find the tiles and their banks
set tile_pins [dict create]
foreach tile [get_cells -filter "ref_name == sfg_tile" *] {
  if {![regexp {^u_tile_([0-9]+)$} [get_full_name $tile] -> t]} {
    fail "tile [get_full_name $tile] is not named u_tile_<t>"
  }
  dict set tile_pins $t [get_pins -of_objects $tile -filter "is_clock"]
}
if {[dict size $tile_pins] != $tiles} {
  fail "[dict size $tile_pins] tiles, not $tiles"
}
set tile_banks [dict create]
foreach bank [get_cells -filter "ref_name == fakeram_256x64" *] {
  if {![regexp {^u_(?:frame0|frame1|resid|sub0|sub1)_([0-9]+)[./]} [get_full_name $bank] -> t]
      || ![dict exists $tile_pins $t]} {
    fail "bank [get_full_name $bank] belongs to no tile"
  }
  dict lappend tile_banks $t $bank
}
foreach t [dict keys $tile_pins] {
  if {![dict exists $tile_banks $t] || [llength [dict get $tile_banks $t]] != $banks_per_tile} {
    fail "tile $t does not have exactly $banks_per_tile banks"
  }
}

# Measure each bank's lead
# The tile flops' arrival is the pin's plus the view's insertion midway between its shortest and longest path, as the clock step takes it.
puts [format "Window: %.1f to %.1f ps" $least $most]
puts [format "%-14s %4s %10s %11s %8s" bank tile "bank clock" "tile flops" lead]
set leads [dict create]
foreach t [lsort -integer [dict keys $tile_pins]] {
  set pin [dict get $tile_pins $t]
  set slew [get_property $pin slew_max_rise]
  set insertion [expr {([interpolate $shortest_tree $slew] + [interpolate $longest_tree $slew]) / 2.0}]
  set flops [expr {[rise_arrival $pin] + $insertion}]
  foreach bank [lsort [lmap cell [dict get $tile_banks $t] {get_full_name $cell}]] {
    set clock [rise_arrival [get_pins -of_objects [get_cells $bank] -filter "is_clock"]]
    set name [lindex [split $bank ./] 0]
    dict set leads $t $name [expr {$flops - $clock}]
    puts [format "%-14s %4d %10.1f %11.1f %8.1f" $name $t $clock $flops [expr {$flops - $clock}]]
  }
}

# Report each tile's earliest and latest bank
puts [format "%4s %-14s %8s %-14s %8s %7s" tile earliest lead latest lead spread]
set outside {}
dict for {t by_bank} $leads {
  set order [lsort -real -stride 2 -index 1 $by_bank]
  lassign [lrange $order 0 1] first first_lead
  lassign [lrange $order end-1 end] last last_lead
  puts [format "%4d %-14s %8.1f %-14s %8.1f %7.1f" $t $first $first_lead $last $last_lead [expr {$last_lead - $first_lead}]]
  dict for {bank lead} $by_bank {
    if {$lead < $least} {
      lappend outside [format "%s %.1f ps, below %.1f ps" $bank $lead $least]
    } elseif {$lead > $most} {
      lappend outside [format "%s %.1f ps, above %.1f ps" $bank $lead $most]
    }
  }
}

# Hold every bank to the window
set all_leads [concat {*}[lmap {t by_bank} $leads {dict values $by_bank}]]
foreach line $outside {
  puts "Outside the window: $line"
}
set range [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$all_leads] [tcl::mathfunc::max {*}$all_leads]]
if {[llength $outside]} {
  puts [format "Bank leads, %s: FAIL %d of %d banks outside %.1f to %.1f ps (leads %s)" $corner [llength $outside] [llength $all_leads] $least $most $range]
  exit 1
}
puts [format "Bank leads, %s: PASS %d banks from %s, within %.1f to %.1f ps" $corner [llength $all_leads] $range $least $most]
