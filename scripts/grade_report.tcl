# Gap paths, hold buffers and threshold share of one routed level

set level $::env(GRADE_REPORT_LEVEL)
set corner $::env(LAYOUT_STAGE)
set out $::env(GRADE_REPORT_FILE)

proc fail {text} {
  puts "Grade report, $::level $::corner: FAIL $text"
  exit 1
}

# Take the check of the corner and the bound of the buffer table
switch $corner {
  slow {
    set check max
    set near $::env(GRADE_REPORT_SETUP_NEAR)
  }
  fast {
    set check min
    set near $::env(GRADE_REPORT_HOLD_NEAR)
  }
  default {
    fail "the corner '$corner' is neither slow nor fast"
  }
}
if {![string is double -strict $near] || $near <= 0} {
  fail "the bound '$near' is not a positive number"
}
set check_name [dict get {max setup min hold} $check]
if {$level ni {sfg_tile sfg_top}} {
  fail "the level '$level' is neither sfg_tile nor sfg_top"
}

# Check the inputs
set spef $::env(GRADE_REPORT_SPEF)
foreach file [concat $::env(LAYOUT_LIBS) [list $::env(LAYOUT_DB) $spef $::env(LAYOUT_SDC)]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "Grade report, $level $corner corner ($check_name): $::env(LAYOUT_DB) with $spef"

# Load the routed level and its parasitics
set loaded {}
foreach lib $::env(LAYOUT_LIBS) {
  if {$lib ni $loaded} {
    read_liberty $lib
    lappend loaded $lib
  }
}
read_db $::env(LAYOUT_DB)
source [file join [file dirname [info script]] liberty_cells.tcl]
require_liberty_cells
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "the database holds [$block getName], not $level"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Refuse cells that have no timing model
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
proc is_physical {master} {
  expr {[$master getType] in $::physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_physical $master]} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    fail "$name has no timing model loaded"
  }
}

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
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
      incr loaded_unannotated
    }
  }
}
puts "Parasitics: $unannotated unannotated drivers, $loaded_unannotated of them with a load, $partial partly annotated"
if {$loaded_unannotated + $partial > 0} {
  fail "$loaded_unannotated loaded drivers without parasitics and $partial partly without"
}

# Collect the report, and refuse any figure that is not a number
set report {}
proc emit {line} {
  lappend ::report $line
  puts $line
}

proc number {value what} {
  if {![string is double -strict $value] || [regexp -nocase {inf|nan} $value]} {
    fail "no number for $what ('$value')"
  }
  return $value
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Round to the tenth shown, so that a part of -0.01 ps prints as 0.0
proc tenth {value} {
  return [expr {round($value * 10.0) / 10.0}]
}

# The port budgets count from the register nearest the mean clock arrival, which also launches every input port's path
set mean_edge [at_mean_arrival core_clk]
set reference ""
if {[lsearch $mean_edge -reference_pin] >= 0} {
  set reference [lindex $mean_edge [expr {[lsearch $mean_edge -reference_pin] + 1}]]
}

# Split one path into the parts of its slack.
# Arcs between two pins of one cell are cell delay and all others wire delay; the skew is the slack that the two clock arrivals give.
# The uncertainty is what the required time leaves, and the sum guards against a part read in the wrong unit.
proc path_parts {path_end what} {
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    fail "the path of $what has [llength $points] points"
  }
  set pins [lmap point $points {get_property $point pin}]
  set arrivals [lmap point $points {number [get_property $point arrival] "an arrival on the path of $what"}]
  set start [lindex $pins 0]

  set cells 0.0
  set wires 0.0
  set arcs {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set from [lindex $pins [expr {$i - 1}]]
    set to [lindex $pins $i]
    set delay [expr {[lindex $arrivals $i] - [lindex $arrivals [expr {$i - 1}]]}]
    if {![get_property $to is_port] && ![get_property $from is_port]
        && [get_property $to direction] eq "output"
        && [get_full_name [get_cells -of_objects $from]] eq [get_full_name [get_cells -of_objects $to]]} {
      set cells [expr {$cells + $delay}]
      set cell [get_cells -of_objects $to]
      lappend arcs [list $delay "[get_full_name $cell] ([get_property $cell ref_name])"]
    } else {
      set wires [expr {$wires + $delay}]
    }
  }

  # Find the launching clock arrival, at the start's own clock pin or at the budgets' reference register
  if {[get_property $start is_port]} {
    if {$::reference eq ""} {
      set launch 0.0
    } else {
      set launch [get_property $::reference arrival_[$path_end min_max]_rise]
    }
    set start_kind input
  } else {
    set trace [[$path_end path] pins]
    set at [lsearch -exact [lmap pin $trace {get_full_name $pin}] [get_full_name $start]]
    set clock_pin [lindex $trace [expr {$at + 1}]]
    if {$at < 0 || $clock_pin eq ""
        || [get_full_name [get_cells -of_objects $clock_pin]] ne [get_full_name [get_cells -of_objects $start]]} {
      fail "no launching clock pin on the path of $what"
    }
    set launch [get_property $clock_pin arrival_[$path_end min_max]_rise]
    set start_kind clock_to_output
  }
  number $launch "the launching clock of $what"

  set slack [number [get_property $path_end slack] "the slack of $what"]
  set period [ps [$path_end target_clk_time]]
  set capture [ps [$path_end target_clk_delay]]
  set crpr [ps [$path_end check_crpr]]
  set margin [ps [$path_end margin]]
  set required [ps [$path_end data_required_time]]
  set launched [expr {[lindex $arrivals 0] - $launch}]
  if {[$path_end min_max] eq "max"} {
    set credit $crpr
    set skew [expr {$capture - $launch + $credit}]
    set uncertainty [expr {$period + $capture + $crpr - $margin - $required}]
    set sum [expr {$period + $skew - $launched - $cells - $wires - $margin - $uncertainty}]
  } else {
    set credit [expr {-$crpr}]
    set skew [expr {$launch - $capture + $credit}]
    set uncertainty [expr {$required - $period - $capture - $crpr - $margin}]
    set sum [expr {-$period + $skew + $launched + $cells + $wires - $margin - $uncertainty}]
  }
  foreach name {period capture credit margin required skew uncertainty} {
    number [set $name] "the $name of $what"
  }
  if {abs($sum - $slack) > 0.05} {
    fail [format "the parts of %s add up to %.2f ps, not to its slack of %.2f ps" $what $sum $slack]
  }

  set cell_count [llength $arcs]
  set arcs [lrange [lsort -real -decreasing -index 0 $arcs] 0 2]
  return [dict create slack $slack start [get_full_name $start] end [get_full_name [lindex $pins end]] \
    start_kind $start_kind launched $launched cells $cells cell_count $cell_count wires $wires \
    launch $launch capture $capture credit $credit skew $skew margin $margin uncertainty $uncertainty \
    period $period arcs $arcs]
}

# Write the parts of one path
proc emit_path {title parts} {
  dict with parts {}
  foreach name {slack launched cells wires launch capture credit skew margin uncertainty} {
    set $name [tenth [set $name]]
  }
  emit ""
  emit "--- $title"
  emit [format "%-26s %+9.1f ps" slack $slack]
  emit [format "%-26s %s" start $start]
  emit [format "%-26s %s" end $end]
  if {$start_kind eq "input"} {
    emit [format "%-26s %9.1f ps" "input budget and driver" $launched]
  } else {
    emit [format "%-26s %9.1f ps" "clock to output" $launched]
  }
  emit [format "%-26s %9.1f ps  %d cells" "cell delay" $cells $cell_count]
  emit [format "%-26s %9.1f ps" "wire delay" $wires]
  emit [format "%-26s %9.1f ps" "launch clock" $launch]
  emit [format "%-26s %9.1f ps" "capture clock" $capture]
  emit [format "%-26s %9.1f ps" "reconvergence credit" $credit]
  emit [format "%-26s %+9.1f ps" "clock skew to the slack" $skew]
  emit [format "%-26s %9.1f ps" "check or port budget" $margin]
  emit [format "%-26s %9.1f ps" "uncertainty" $uncertainty]
  foreach arc $arcs {
    emit [format "%-26s %9.1f ps  %s" "largest cell arc" {*}$arc]
  }
}

# Worst path of a query, or fail where nothing is timed
proc worst_path {what args} {
  set paths [find_timing_paths -path_delay $::check -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    fail "no $::check_name path for $what"
  }
  return [lindex $paths 0]
}

emit "Grade report, $level $corner corner, $check_name"
emit "database $::env(LAYOUT_DB)"
emit "parasitics $spef"
emit "constraints $::env(LAYOUT_SDC)"
if {$reference ne ""} {
  emit "port budgets from [get_full_name $reference] at [format %.1f [get_property $reference arrival_${check}_rise]] ps"
}
emit ""
emit "== Gap paths ($check_name, $corner corner)"
set level_worst [worst_path "the level"]
emit [format "worst endpoint of the level: %+.1f ps at %s from %s" [number [get_property $level_worst slack] "the worst slack"] \
  [get_full_name [get_property $level_worst endpoint]] [get_full_name [get_property $level_worst startpoint]]]

# Tile: bank write data and the wall of near endpoints
if {$level eq "sfg_tile"} {
  set resid [worst_path "the resid write data" -to [get_ports {resid_wdata[*]}]]
  emit_path "into the resid bank's write data (resid_wdata)" [path_parts $resid "resid_wdata"]

  emit ""
  emit "--- the wall: worst slack into each bank's write data"
  emit [format "%-14s %9s  %s" ports slack endpoint]
  foreach bank {frame0 frame1 resid sub0 sub1} {
    set path [worst_path "${bank}_wdata" -to [get_ports "${bank}_wdata\[*\]"]]
    emit [format "%-14s %+9.1f  %s" ${bank}_wdata [number [get_property $path slack] "${bank}_wdata"] \
      [get_full_name [get_property $path endpoint]]]
  }

  set worst $level_worst
  set worst_slack [get_property $worst slack]
  set wall_limit 100000
  set wall [find_timing_paths -path_delay $check -group_path_count $wall_limit -endpoint_path_count 1 \
    -slack_max [expr {$worst_slack + $::env(GRADE_REPORT_WALL)}]]
  if {[llength $wall] >= $wall_limit} {
    fail "more than $wall_limit endpoints within $::env(GRADE_REPORT_WALL) ps of the worst slack"
  }
  set wall_kinds [dict create]
  foreach path $wall {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      dict incr wall_kinds "port [regsub {\[.*$} [get_full_name $end] {}]"
    } else {
      dict incr wall_kinds "flop [get_property [get_property $end liberty_port] name]"
    }
  }
  emit [format "%-14s %+9.1f  %s" "tile, worst" $worst_slack [get_full_name [get_property $worst endpoint]]]
  emit [format "endpoints within %s ps of the worst slack: %d" $::env(GRADE_REPORT_WALL) [llength $wall]]
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $wall_kinds] {
    emit [format "  %-24s %6d" $kind $count]
  }
}

# Top: the engine clock gate enables and the stream inputs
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

proc cell_pin {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property [get_property $pin liberty_port] name] eq $port} {
      return $pin
    }
  }
  fail "no pin $port on [get_full_name $cell]"
}

if {$level eq "sfg_top"} {
  set engines [dict create]
  foreach tile [get_cells -filter "ref_name == sfg_tile" *] {
    if {![regexp {^u_tile_([0-9]+)$} [get_full_name $tile] -> t]} {
      fail "tile [get_full_name $tile] is not named u_tile_<t>"
    }
    dict set engines $t $tile
  }
  if {[dict size $engines] != 12} {
    fail "[dict size $engines] tiles, not 12"
  }

  emit ""
  emit "--- engine clock gate enables"
  emit [format "%6s %9s  %s" engine slack startpoint]
  set gate_worst ""
  foreach t [lsort -integer [dict keys $engines]] {
    set gate [clock_gate [get_pins -of_objects [dict get $engines $t] -filter "is_clock"]]
    if {[get_full_name $gate] ne "g_tile_clock\[$t\].u_tile_gate.u_icg"} {
      fail "tile $t is clocked through [get_full_name $gate]"
    }
    set path [worst_path "the enable of engine $t" -to [cell_pin $gate ENA]]
    set slack [number [get_property $path slack] "the enable of engine $t"]
    emit [format "%6d %+9.1f  %s" $t $slack [get_full_name [get_property $path startpoint]]]
    if {$gate_worst eq "" || $slack < [get_property $gate_worst slack]} {
      set gate_worst $path
      set gate_engine $t
    }
  }
  emit_path "engine gate enable, worst of 12 (engine $gate_engine)" [path_parts $gate_worst "the enable of engine $gate_engine"]

  set ready [get_cells -quiet {u_distributor.ready$*}]
  if {[llength $ready] != 1} {
    fail "[llength $ready] cells named u_distributor.ready, not one"
  }
  set tvalid [worst_path "s_axis_tvalid" -from [get_ports s_axis_tvalid] -to [cell_pin $ready D]]
  emit_path "s_axis_tvalid to the distributor's ready register" [path_parts $tvalid "s_axis_tvalid"]
  set stream [worst_path "the stream inputs" -from [get_ports -filter "direction == input" s_axis_*]]
  emit_path "worst of all s_axis inputs" [path_parts $stream "the s_axis inputs"]
}

# Name a bus by its port or pin name without the bit
proc bus {name} {
  return [regsub {\[.*$} $name {}]
}

# Class of one end of a hold buffer, with the kind of end
proc end_class {pin} {
  if {[get_property $pin is_port]} {
    set group [bus [get_full_name $pin]]
    if {[regexp {^(frame0|frame1|resid|sub0|sub1)_} $group -> bank]} {
      return [list bank $bank]
    }
    return [list output $group]
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set port [get_property [get_property $pin liberty_port] name]
  if {$ref eq "fakeram_256x64"} {
    if {![regexp {^u_(frame0|frame1|resid|sub0|sub1)_[0-9]+[./]} [get_full_name $cell] -> bank]} {
      fail "bank [get_full_name $cell] is of no known kind"
    }
    return [list bank $bank]
  }
  if {$ref eq "sfg_tile"} {
    if {[regexp {^scan_} $port]} {
      return [list scan "tile [bus $port]"]
    }
    return [list tile_input [bus $port]]
  }
  if {$port in {SI SE}} {
    return [list scan $port]
  }
  if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} $ref]} {
    return [list other "input of $ref"]
  }
  return [list flop $port]
}

# Class of a flop end from the starts of the buffer's fan-in: a tile output first, then an input port, then a flop.
# The kind is the input bus, or else the block of the flop at the end.
proc flop_class {end starts} {
  set name [get_full_name [get_cells -of_objects $end]]
  set block [expr {[string first . $name] < 0 ? "top cells" : [lindex [split $name .] 0]}]
  set found {}
  foreach pin $starts {
    if {[get_property $pin is_port]} {
      dict set found from_input [bus [get_full_name $pin]]
    } else {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {$ref eq "sfg_tile"} {
        dict set found from_tile $block
      } elseif {$ref eq "fakeram_256x64"} {
        dict set found other "bank to $block"
      } else {
        dict set found from_flop $block
      }
    }
  }
  foreach class {from_tile from_input from_flop other} {
    if {[dict exists $found $class]} {
      return [list $class [dict get $found $class]]
    }
  }
  return [list other "no start"]
}

emit ""
emit "== Hold buffers"

# Find the buffers of the hold repairs: holdN from the timing repair and port_hold_N from the input port repair.
# Registers of the RTL can carry hold in their names too (g_tile_clock[t].hold[k]), so the whole name must match.
set holds {}
set hold_names [dict create]
foreach cell [get_cells -quiet {hold* port_hold_*}] {
  set name [get_full_name $cell]
  if {![regexp {^(port_hold_|hold)[0-9]+$} $name -> prefix]} {
    continue
  }
  if {![string match BUF* [get_property $cell ref_name]]} {
    fail "$name is a [get_property $cell ref_name], not a buffer"
  }
  lappend holds $cell
  dict incr hold_names $prefix
}
if {![llength $holds]} {
  fail "no hold buffers found"
}
emit [format "hold buffers: %d (%s)" [llength $holds] \
  [join [lmap {prefix count} $hold_names {format "%d %sN" $count $prefix}] ", "]]

# Classify each buffer by the ends that it feeds, in the order of the table
set order {bank tile_input output from_tile from_input from_flop scan other}
set titles {
  bank "bank inputs" tile_input "tile input pins" output "output ports"
  from_tile "flops fed by tile outputs" from_input "flops fed by input ports" from_flop "flops fed by flops"
  scan "scan paths" other other
}
set table [dict create]
foreach class $order {
  dict set table $class [dict create buffers 0 close 0 untimed 0 lowest "" kinds {}]
}
set mixed 0
set checked 0
foreach cell $holds {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set ends [get_fanout -from $output -endpoints_only -flat -trace_arcs all]
  set starts {}
  set found [dict create]
  foreach end $ends {
    lassign [end_class $end] class kind
    if {$class eq "flop"} {
      if {![llength $starts]} {
        set starts [get_fanin -to $input -startpoints_only -flat -trace_arcs all]
      }
      lassign [flop_class $end $starts] class kind
    }
    if {![dict exists $found $class]} {
      dict set found $class $kind
    }
  }
  if {![dict size $found]} {
    dict set found other "no end"
  }
  if {[dict size $found] > 1} {
    incr mixed
  }
  foreach class $order {
    if {[dict exists $found $class]} {
      break
    }
  }

  set slack [get_property $output slack_$check]
  dict with table $class {
    incr buffers
    dict incr kinds [dict get $found $class]
    if {$slack eq "INF" || $slack eq "-INF"} {
      incr untimed
    } else {
      number $slack "the $check_name slack through [get_full_name $output]"
      if {$slack < $near} {
        incr close
      }
      if {$lowest eq "" || $slack < $lowest} {
        set lowest $slack
      }
    }
  }
  if {[incr checked] % 1000 == 0} {
    puts "Hold buffers: $checked of [llength $holds] classified"
  }
}

emit [format "%-27s %7s %9s %7s %9s  %s" class buffers "$check_name<$near" untimed worst kinds]
set total 0
foreach class $order {
  dict with table $class {
    set lowest_text [expr {$lowest eq "" ? "-" : [format "%+.1f" $lowest]}]
    set kind_text [join [lmap {kind amount} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {format "%s %d" $kind $amount}] ", "]
    emit [format "%-27s %7d %9d %7d %9s  %s" [dict get $titles $class] $buffers $close $untimed $lowest_text $kind_text]
    incr total $buffers
  }
}
if {$total != [llength $holds]} {
  fail "$total buffers classified of [llength $holds]"
}
emit "buffers that reach more than one class: $mixed (each counted once, in the first class that it reaches)"

emit ""
emit "== Threshold share"

# Count standard cells by threshold, without taps, fill and decap
proc threshold {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    fail "$master is of no known threshold"
  }
  return $vt
}
set shares [dict create R {0 0.0} L {0 0.0} SL {0 0.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set vt [threshold [$master getName]]
  lassign [dict get $shares $vt] count sum
  dict set shares $vt [list [incr count] [expr {$sum + $area}]]
}
set cells [tcl::mathop::+ {*}[lmap {vt values} $shares {lindex $values 0}]]
set area [tcl::mathop::+ {*}[lmap {vt values} $shares {lindex $values 1}]]
emit [format "%-20s %8s %8s %12s %8s" threshold cells share "area (um2)" share]
foreach vt {R L SL} {
  lassign [dict get $shares $vt] count sum
  emit [format "%-20s %8d %7.2f%% %12.1f %7.2f%%" $vt $count [expr {100.0 * $count / $cells}] $sum [expr {100.0 * $sum / $area}]]
}
emit [format "%-20s %8d %8s %12.1f" all $cells "" $area]

# Count the super-low threshold cells among the hold buffers, tie cells and clock tree buffers
set groups [dict create hold $holds tie [get_cells -quiet -filter "ref_name =~ TIE*" *]]
set tree {}
foreach cell [get_cells -quiet -filter "ref_name =~ BUF*" *] {
  if {[sta::is_clock [get_pins -of_objects $cell -filter "direction == output"]]} {
    lappend tree $cell
  }
}
foreach cell [get_cells -quiet -filter "ref_name =~ INV*" *] {
  if {[sta::is_clock [get_pins -of_objects $cell -filter "direction == output"]]} {
    lappend tree $cell
  }
}
if {![llength $tree]} {
  fail "no clock tree buffers found"
}
dict set groups tree $tree
emit ""
emit [format "%-20s %8s %8s %8s" group cells SLVT share]
set tree_slvt 0
foreach {group title} {hold "hold buffers" tie "tie cells" tree "clock tree buffers"} {
  set members [dict get $groups $group]
  set slvt 0
  foreach cell $members {
    if {[threshold [get_property $cell ref_name]] eq "SL"} {
      incr slvt
    }
  }
  set share [expr {[llength $members] ? 100.0 * $slvt / [llength $members] : 0.0}]
  emit [format "%-20s %8d %8d %7.2f%%" $title [llength $members] $slvt $share]
  if {$group eq "tree"} {
    set tree_slvt $slvt
  }
}

# Write the report; the clock tree must hold no super-low threshold cell
if {$tree_slvt} {
  set verdict "FAIL $tree_slvt clock tree buffers of super-low threshold"
} else {
  set verdict "PASS every section read, no clock tree buffer of super-low threshold"
}
emit ""
emit "Grade report, $level $corner: $verdict"
file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join $report "\n"]
close $stream
puts "Grade report: written to $out"
if {$tree_slvt} {
  exit 1
}
