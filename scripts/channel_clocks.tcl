# Channel clocks at the tile port registers

set corner $::env(LAYOUT_STAGE)
set tiles 12

proc fail {text} {
  puts "Channel clocks, $::corner: FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
  return $::env($name)
}

# Check the bound and the inputs
set bound [setting CHANNEL_OFFSET]
if {![string is double -strict $bound] || $bound <= 0} {
  fail "the channel offset bound '$bound' is not a positive number"
}
if {[setting CHANNEL_TOP_ROUTED] ne "1"} {
  fail "the top is not routed, so it has no clock tree to time"
}
set libs [setting LAYOUT_LIBS]
set top_netlist [setting LAYOUT_DB]
set top_spef [setting CHANNEL_TOP_SPEF]
set tile_netlist [setting CHANNEL_TILE_NETLIST]
set tile_spef [setting CHANNEL_TILE_SPEF]
set tile_view [setting CHANNEL_TILE_VIEW]
set sdc [setting LAYOUT_SDC]
foreach file [concat $libs [list $top_netlist $top_spef $tile_netlist $tile_spef $tile_view $sdc]] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing $file"
  }
}
puts "Channel clocks, $corner corner: $top_netlist with $top_spef, tile $tile_netlist with $tile_spef, $sdc"

# Load the libraries of this corner
set loaded {}
foreach lib $libs {
  if {$lib ni $loaded} {
    read_liberty $lib
    lappend loaded $lib
  }
}

# Link the top with the tile netlist under every tile instance
read_verilog $top_netlist
read_verilog $tile_netlist
link_design sfg_top

# Find the twelve tiles
set engines [dict create]
foreach tile [get_cells -quiet -filter "ref_name == sfg_tile" *] {
  if {![regexp {^u_tile_([0-9]+)$} [get_full_name $tile] -> t]} {
    fail "tile [get_full_name $tile] is not named u_tile_<t>"
  }
  dict set engines $t [get_full_name $tile]
}
if {[dict size $engines] != $tiles} {
  fail "[dict size $engines] tiles, not $tiles"
}
set engine_list [lsort -integer [dict keys $engines]]

# Read the top's parasitics, and the tile's at each tile instance
read_spef $top_spef
foreach t $engine_list {
  read_spef -path [dict get $engines $t] $tile_spef
}

# Read the constraints after the parasitics, with the tree marked as built, so that the SDC's mean arrivals are those of the routed clock
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Refuse parasitics that leave a loaded driver unannotated.
# Adder outputs that the netlist leaves open, and the replaced logic of an ECO, have no wires and no load, so they are counted apart.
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
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
      set direction [get_property $load direction]
      if {[get_property $load is_port] ? $direction eq "output" : $direction eq "input"} {
        incr loaded_unannotated
        break
      }
    }
  }
}
puts "Parasitics: $unannotated unannotated drivers, $loaded_unannotated of them with a load, $partial partly annotated"
if {$loaded_unannotated + $partial > 0} {
  fail "$loaded_unannotated loaded drivers without parasitics and $partial partly without"
}

# Read the early and late arrival of the rising core_clk edge at a pin
set arrivals [dict create]
proc clock_arrival {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::arrivals $name]} {
    return [dict get $::arrivals $name]
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set number {-?[0-9]+\.[0-9]+}
  if {![regexp "\\(core_clk \\^\\) r ($number):($number)" $text -> early late]
      && ![regexp "\\(core_clk \\^\\) r \[-:\]+ f ($number):($number)" $text -> early late]} {
    fail "no core_clk arrival at $name: [string trim $text]"
  }
  dict set ::arrivals $name [list $early $late]
  return [list $early $late]
}

# List the clock tree drivers from the clock port down to the net of a pin, one cell at a time
set chains [dict create]
proc clock_chain {pin} {
  set name [get_full_name $pin]
  set drivers {}
  foreach found [get_fanin -to [get_nets -of_objects $pin] -flat -pin_levels 1] {
    if {[get_property $found is_port] || [get_property $found direction] eq "output"} {
      lappend drivers $found
    }
  }
  if {[llength $drivers] != 1} {
    fail "the clock net of $name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set driver_name [get_full_name $driver]
  if {[dict exists $::chains $driver_name]} {
    return [dict get $::chains $driver_name]
  }
  if {[get_property $driver is_port]} {
    set chain [list $driver_name]
  } else {
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    }
    if {[llength $inputs] != 1} {
      fail "the clock of $name passes [get_full_name $cell] with [llength $inputs] clock inputs"
    }
    set chain [concat [clock_chain [lindex $inputs 0]] [list $driver_name]]
  }
  dict set ::chains $driver_name $chain
  clock_arrival $driver
  return $chain
}

# Take out the derate on the clock path that two registers share, as the timer does in their check
proc common_credit {first second} {
  set a [clock_chain $first]
  set b [clock_chain $second]
  set common {}
  foreach x $a y $b {
    if {$x ne $y} {
      break
    }
    set common $x
  }
  if {$common eq ""} {
    fail "[get_full_name $first] and [get_full_name $second] share no clock path"
  }
  lassign [dict get $::arrivals $common] early late
  return [expr {$late - $early}]
}

proc tile_of {name} {
  if {[regexp {^u_tile_([0-9]+)/} $name -> t]} {
    return $t
  }
  return ""
}

# Find the clock pin of a flop, or nothing for a clock gate, a macro or a port
proc register_clock {pin} {
  if {![string match */* [get_full_name $pin]]} {
    return {}
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    return {}
  }
  set clocks [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $clocks] != 1} {
    return {}
  }
  return $clocks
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
  set xs [split $index ","]
  set ys [split $values ","]
  if {[llength $xs] != [llength $ys] || [llength $xs] < 2} {
    fail "the tile view's $timing_type table does not match its template"
  }
  foreach value [concat $xs $ys] {
    if {![string is double -strict [string trim $value]]} {
      fail "the tile view's $timing_type table holds '$value'"
    }
  }
  return [list $xs $ys]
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

# Read the view's shortest and longest clock paths
set stream [open $tile_view]
set view_text [read $stream]
close $stream
set shortest_tree [view_table $view_text min_clock_tree_path]
set longest_tree [view_table $view_text max_clock_tree_path]

proc span {values} {
  return [format "%3d %5.1f-%5.1f" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc midway {pin} {
  lassign [clock_arrival $pin] early late
  return [expr {($early + $late) / 2.0}]
}

# Find the flops at the far ends of a pin's paths that lie in tile $owner, or on the top where $owner is empty,
# and the clock gates among the ends
proc far_registers {pin direction owner} {
  if {$direction eq "fanout"} {
    set found [get_fanout -from $pin -endpoints_only -flat]
  } else {
    set found [get_fanin -to $pin -startpoints_only -flat]
  }
  set registers {}
  set gates {}
  foreach far $found {
    set name [get_full_name $far]
    if {![string match */* $name] || [tile_of $name] ne $owner} {
      continue
    }
    set cell [get_cells -of_objects $far]
    if {$direction eq "fanout" && [string match ICG* [get_property $cell ref_name]]} {
      lappend gates [get_full_name $cell]
      continue
    }
    if {$direction eq "fanout" ? [get_property $far lib_pin_name] ne "D" : ![get_property $far is_clock]} {
      continue
    }
    set clock [register_clock $far]
    if {$clock ne {}} {
      lappend registers $clock
    }
  }
  return [list $registers $gates]
}

# Pair each tile's port registers with the channel registers across every channel pin.
# The launching register takes its late arrival and the capturing one its early arrival, and the derate on
# the clock path that both share is taken out, as the timer does in the setup check of their path. An offset
# is the channel register's arrival less the port register's, so a positive one has the top register later.
puts "Arrivals in ps: launching registers late, capturing registers early, offsets less the shared clock path's derate"
puts [format "%4s  %-17s %-17s %-17s %-17s %5s %6s %4s %8s  %s" tile "port in, early" "launch, late" "port out, late" \
  "merge, early" gates unused open offset "worst pair, port and channel register"]
set outside [dict create]
set summary [dict create]
foreach t $engine_list {
  set tile [dict get $engines $t]
  set inputs [get_pins -quiet [list $tile/core_rst $tile/ld_* $tile/cmd_* $tile/cfg_*]]
  set outputs [get_pins -quiet $tile/res_*]
  if {![llength $inputs] || ![llength $outputs]} {
    fail "tile $t has [llength $inputs] channel inputs and [llength $outputs] result outputs"
  }
  set groups [dict create port_in {} launch {} port_out {} merge {}]
  set pairs {}
  set gates [dict create]
  set unused 0
  set open 0

  # Pair the channel inputs, launched by the top and captured by the tile
  foreach pin $inputs {
    lassign [far_registers $pin fanout $t] captures gated
    lassign [far_registers $pin fanin ""] launches
    foreach gate $gated {
      dict set gates $gate 1
    }
    if {[llength $captures] + [llength $launches] == 0} {
      incr unused
    } elseif {![llength $captures] || ![llength $launches]} {
      incr open
    }
    foreach capture $captures {
      set capture_early [lindex [clock_arrival $capture] 0]
      dict set groups port_in [get_full_name $capture] $capture_early
      foreach launch $launches {
        set launch_late [lindex [clock_arrival $launch] 1]
        dict set groups launch [get_full_name $launch] $launch_late
        set offset [expr {$launch_late - $capture_early - [common_credit $launch $capture]}]
        lappend pairs [list $offset [expr {[midway $launch] - [midway $capture]}] [get_full_name $capture] [get_full_name $launch]]
      }
    }
  }

  # Pair the results, launched by the tile and captured by the top
  foreach pin $outputs {
    lassign [far_registers $pin fanin $t] launches
    lassign [far_registers $pin fanout ""] captures
    if {[llength $captures] + [llength $launches] == 0} {
      incr unused
    } elseif {![llength $captures] || ![llength $launches]} {
      incr open
    }
    foreach launch $launches {
      set launch_late [lindex [clock_arrival $launch] 1]
      dict set groups port_out [get_full_name $launch] $launch_late
      foreach capture $captures {
        set capture_early [lindex [clock_arrival $capture] 0]
        dict set groups merge [get_full_name $capture] $capture_early
        set offset [expr {$capture_early - $launch_late + [common_credit $launch $capture]}]
        lappend pairs [list $offset [expr {[midway $capture] - [midway $launch]}] [get_full_name $launch] [get_full_name $capture]]
      }
    }
  }

  # Refuse a tile with an empty group
  dict for {group registers} $groups {
    if {![dict size $registers]} {
      fail "tile $t: no registers found in group $group"
    }
  }

  # Find the worst pair and each register's worst offset beyond the bound
  set worst {0.0 0.0 {} {}}
  set worst_midway {0.0 0.0 {} {}}
  foreach pair $pairs {
    lassign $pair offset even port channel
    if {abs($offset) >= abs([lindex $worst 0])} {
      set worst $pair
    }
    if {abs($even) >= abs([lindex $worst_midway 1])} {
      set worst_midway $pair
    }
    if {abs($even) > $bound} {
      foreach register [list $port $channel] {
        set cell [file dirname $register]
        if {![dict exists $outside $t $cell] || abs($even) > abs([dict get $outside $t $cell])} {
          dict set outside $t $cell $even
        }
      }
    }
  }
  lassign $worst offset even port channel
  puts [format "%4d  %-17s %-17s %-17s %-17s %5d %6d %4d %+8.1f  %s %s" $t \
    [span [dict values [dict get $groups port_in]]] [span [dict values [dict get $groups launch]]] \
    [span [dict values [dict get $groups port_out]]] [span [dict values [dict get $groups merge]]] \
    [dict size $gates] $unused $open $offset [file dirname $port] [file dirname $channel]]
  dict set summary $t [list $offset $worst_midway [file dirname $port] [file dirname $channel] $groups]
}

# Compare the port registers with the tile pin plus the midway insertion of the view, as the engine gate check takes it.
# The view column is that check's offset, pin plus insertion against the farthest channel register, and the pairs
# column the largest midway offset of a port register and a channel register that it meets, with that pair.
puts "Midway arrivals in ps, between early and late, against the tile pin plus the view's midway insertion (I)"
puts [format "%4s %8s %6s %6s %8s  %-17s %-17s %6s %6s  %s" tile "pin" slew I "pin + I" "port registers" "channel registers" view pairs \
  "worst midway pair, port and channel register"]
foreach t $engine_list {
  set pin [get_pins [dict get $engines $t]/core_clk]
  set arrival [midway $pin]
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  set insertion [expr {([interpolate $shortest_tree $slew] + [interpolate $longest_tree $slew]) / 2.0}]
  set flops [expr {$arrival + $insertion}]
  lassign [dict get $summary $t] offset worst_midway port channel groups
  set ports [lmap name [concat [dict keys [dict get $groups port_in]] [dict keys [dict get $groups port_out]]] {midway [get_pins $name]}]
  set channels [lmap name [concat [dict keys [dict get $groups launch]] [dict keys [dict get $groups merge]]] {midway [get_pins $name]}]
  set view_offset [expr {max(abs($flops - [tcl::mathfunc::min {*}$channels]), abs($flops - [tcl::mathfunc::max {*}$channels]))}]
  lassign $worst_midway midway_offset even midway_port midway_channel
  puts [format "%4d %8.1f %6.1f %6.1f %8.1f  %-17s %-17s %6.1f %+6.1f  %s %s" $t $arrival $slew $insertion $flops \
    [span $ports] [span $channels] $view_offset $even [file dirname $midway_port] [file dirname $midway_channel]]
}

# Name every register beyond the bound, on the midway arrivals.
# The bound is a clock offset between two registers, and the timer puts the derates on the paths themselves, so the derated pairs above are reported and not judged.
set worst 0.0
set tiles_outside {}
dict for {t values} $summary {
  lassign $values offset worst_midway
  lassign $worst_midway midway_offset even port channel
  set port [file dirname $port]
  set channel [file dirname $channel]
  set offset $even
  set worst [expr {max($worst, abs($offset))}]
  if {[dict exists $outside $t]} {
    dict for {cell beyond} [dict get $outside $t] {
      puts [format "Outside the bound: tile %d %s %+.1f ps" $t $cell $beyond]
    }
    lappend tiles_outside [format "tile %d %d registers, worst %s and %s %+.1f ps" $t [dict size [dict get $outside $t]] $port $channel $offset]
  }
}
if {[llength $tiles_outside]} {
  fail [format "offsets beyond %.1f ps (worst %.1f ps) in %s" $bound $worst [join $tiles_outside "; "]]
}
puts [format "Channel clocks, %s: PASS %d tiles, every port register within %.1f ps of its channel registers at midway arrivals (worst %.1f ps)" \
  $corner $tiles $bound $worst]
