# Scan capture plan and verdict

set usage "usage: tclsh scan_capture.tcl plan NETLIST TILE_NETLIST GATE_READS_TILE FOLDER | verdict FOLDER"
set action [lindex $argv 0]

# Tile groups by engine index modulo 3, with the value of the gate's top flops and of the tile's res_valid pin
set group_names {active own idle}
set group_top {1 0 0}
set group_result {0 1 0}
set seed 20261

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc stop {text} {
  puts "SCAN CAPTURE FAIL: $text"
  exit 1
}

# Walk a traced chain, giving each flop and tile link its position from scan_in and the inversion ahead of it
proc walk_chain {prefix chain} {
  upvar #0 ${prefix}_pin pin
  global tile_length tile_invert
  set net "scan_in\[$chain\]"
  set position 0
  set invert 0
  set elements {}
  while 1 {
    lassign [lindex [chain_sinks $prefix $net] 0] kind name parity tile_chain
    set invert [expr {$invert ^ $parity}]
    switch $kind {
      port {
        return $elements
      }
      flop {
        lappend elements [list flop $name $position $invert]
        incr position
        set invert [expr {!$invert}]
        set net $pin($name,QN)
      }
      tile {
        lappend elements [list tile $name $position $invert $tile_chain]
        incr position [lindex $tile_length $tile_chain]
        set invert [expr {$invert ^ [lindex $tile_invert $tile_chain]}]
        set net $pin($name,scan_out\[$tile_chain\])
      }
    }
  }
}

# Index the drivers and the pins of every instance of a netlist
proc index_netlist {prefix} {
  upvar #0 ${prefix}_pin pin ${prefix}_master master ${prefix}_net_driver net_driver \
    ${prefix}_inst_pins inst_pins ${prefix}_assigned assigned ${prefix}_loads loads
  global tile_ports
  set tile_outputs [dict get $tile_ports output]
  foreach key [array names pin] {
    regexp {^(.*),([^,]*)$} $key -> inst port
    set net $pin($key)
    lappend inst_pins($inst) [list $port $net]
    set cell $master($inst)
    if {$cell eq "sfg_tile"} {
      set output [expr {$port in $tile_outputs}]
    } else {
      set output [expr {$port in {Y QN Q GCLK CON SN H L}}]
    }
    if {$output} {
      set net_driver($net) [list $inst $port]
    }
  }
  foreach net [array names loads] {
    foreach load $loads($net) {
      if {[lindex $load 0] eq "assign"} {
        set assigned([lindex $load 1]) $net
      }
    }
  }
}

# Trace a net back through combinational cells to flops, tile outputs, ports and ties
proc trace_cone {prefix net} {
  upvar #0 ${prefix}_master master ${prefix}_net_driver net_driver ${prefix}_inst_pins inst_pins \
    ${prefix}_assigned assigned ${prefix}_ports ports
  set cone [dict create flops {} tile_outputs {} ports {} ties 0 cells 0]
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set next {}
    if {$net in [dict get $ports input]} {
      dict lappend cone ports $net
      continue
    }
    if {[info exists assigned($net)]} {
      set next [list $assigned($net)]
    } elseif {![info exists net_driver($net)]} {
      error "net $net has no driver"
    } else {
      lassign $net_driver($net) inst port
      set cell $master($inst)
      if {[regexp {^(SDFH|DFFHQN)} $cell]} {
        dict lappend cone flops $inst
      } elseif {$cell eq "sfg_tile"} {
        dict lappend cone tile_outputs "$inst/$port"
      } elseif {[string match TIE* $cell]} {
        dict incr cone ties
      } elseif {$port eq "Y"} {
        dict incr cone cells
        foreach entry $inst_pins($inst) {
          lassign $entry input input_net
          if {$input ne "Y"} {
            lappend next $input_net
          }
        }
      } else {
        error "cannot trace through $cell $inst pin $port"
      }
    }
    foreach net $next {
      if {![dict exists $seen $net]} {
        dict set seen $net 1
        lappend queue $net
      }
    }
  }
  return $cone
}

# Flop behind a tile output, through buffers and inverters, and the inversion from its state to the pin
proc output_flop {port} {
  upvar #0 tile_master master tile_net_driver net_driver tile_inst_pins inst_pins tile_assigned assigned
  set net $port
  set invert 0
  for {set step 0} {$step < 50} {incr step} {
    if {[info exists assigned($net)]} {
      set net $assigned($net)
      continue
    }
    if {![info exists net_driver($net)]} {
      error "tile output $port: net $net has no driver"
    }
    lassign $net_driver($net) inst pin_name
    set cell $master($inst)
    if {[string match SDFH* $cell] && $pin_name eq "QN"} {
      return [list $inst [expr {!$invert}]]
    }
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      error "tile output $port is driven by $cell $inst, not by a scan flop"
    }
    if {[string match INV* $cell]} {
      set invert [expr {!$invert}]
    }
    foreach entry $inst_pins($inst) {
      if {[lindex $entry 0] eq "A"} {
        set net [lindex $entry 1]
      }
    }
  }
  error "tile output $port: no flop within 50 cells"
}

proc random_bits {count} {
  set bits {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend bits [expr {rand() < 0.5 ? 0 : 1}]
  }
  return $bits
}

proc plan {netlist_file tile_netlist_file gate_reads_tile folder} {
  global group_names group_top group_result seed faults
  global tile_chains chains tile_length tile_invert
  set faults {}
  if {$gate_reads_tile ni {0 1}} {
    stop "GATE_READS_TILE is '$gate_reads_tile', not 0 or 1"
  }
  file mkdir $folder

  # Trace the chains with the shift check's own reader
  set ::argv [list sfg_top $netlist_file $tile_netlist_file $folder/chains.args]
  uplevel #0 [list source [file join [file dirname [info script]] .. .. scripts scan_shift.tcl]]

  # Position of every tile flop on its tile chain
  for {set chain 0} {$chain < 8} {incr chain} {
    set tile_walk($chain) [walk_chain tile $chain]
  }

  # Position of every flop on the top chains, the tile ones under their tile index
  set longest 0
  foreach entry $chains {
    lassign $entry chain state length invert
    set chain_length($chain) $length
    set chain_invert($chain) $invert
    set longest [expr {max($longest, $length)}]
    set segments($chain) {}
    foreach element [walk_chain top $chain] {
      lassign $element kind name position entry_invert tile_chain
      if {$kind eq "flop"} {
        set place(top,$name) [list $chain $position $entry_invert]
        set owner top
      } else {
        regexp {(\d+)$} $name -> tile
        foreach flop $tile_walk($tile_chain) {
          lassign $flop - flop_name flop_position flop_invert
          set place($tile,$flop_name) [list $chain [expr {$position + $flop_position}] [expr {$entry_invert ^ $flop_invert}]]
        }
        set owner $tile
      }
      set width [expr {$kind eq "flop" ? 1 : [lindex $tile_length $tile_chain]}]
      set last [lindex $segments($chain) end]
      if {$kind eq "flop" && [lindex $last 2] eq "top"} {
        lset segments($chain) end 1 [expr {[lindex $last 1] + 1}]
      } else {
        lappend segments($chain) [list $position $width $owner]
      }
    }
  }
  puts "Capture plan: $longest shifts a load"

  # Find the engine clock gates and the state that their enables read
  puts "Tracing the engine clock gate enables"
  index_netlist top
  index_netlist tile
  set gates {}
  foreach inst [array names ::top_master] {
    if {[regexp {^g_tile_clock\[(\d+)\]\.u_tile_gate} $inst -> engine] && [string match ICG* $::top_master($inst)]} {
      lappend gates [list $engine $inst]
    }
  }
  set gates [lsort -integer -index 0 $gates]
  if {[llength $gates] != 12} {
    stop "found [llength $gates] engine clock gates, not 12"
  }
  set result_flop [output_flop res_valid]
  lassign $result_flop result_name result_invert
  puts "Tile res_valid pin: flop $result_name"

  # Choose the state of each gate's flops and tile outputs by group
  set wanted [dict create]
  set lines {}
  foreach gate $gates {
    lassign $gate engine inst
    set enable $::top_pin($inst,ENA)
    if {[catch {trace_cone top $enable} cone]} {
      stop "engine gate $engine: $cone"
    }
    set group [expr {$engine % 3}]
    set top_value [lindex $group_top $group]
    set result_value [lindex $group_result $group]
    set flops [lsort [dict get $cone flops]]
    set tile_outputs [dict get $cone tile_outputs]
    set own_result "u_tile_$engine/res_valid"
    set expected_outputs [expr {$gate_reads_tile ? [list $own_result] : {}}]
    if {[lsort $tile_outputs] ne $expected_outputs} {
      fault "engine gate $engine: enable reads tile outputs {$tile_outputs}, expected {$expected_outputs}"
    }
    if {[llength [dict get $cone ports]]} {
      fault "engine gate $engine: enable reads ports {[dict get $cone ports]}"
    }
    if {![llength $flops]} {
      fault "engine gate $engine: enable reads no top flop"
    }
    foreach flop $flops {
      if {![info exists place(top,$flop)]} {
        stop "engine gate $engine: enable reads $flop, which is on no chain"
      }
      if {[dict exists $wanted top,$flop] && [dict get $wanted top,$flop] != $top_value} {
        stop "engine gate $engine: $flop also feeds another gate of another group"
      }
      dict set wanted top,$flop $top_value
    }
    dict set wanted $engine,$result_name [expr {$result_value ^ $result_invert}]

    set expect [expr {$group == 0 || ($group == 1 && $gate_reads_tile)}]
    set terms [lmap flop $flops {regsub {\$.*$} $flop {}}]
    puts [format "  gate %2d: %2d top flops, %d gates, tile outputs {%s}" $engine [llength $flops] [dict get $cone cells] [join $tile_outputs " "]]
    lappend lines [list tile $engine [lindex $group_names $group] $top_value $result_value $expect $terms $tile_outputs]
  }

  # Draw both loads and set the chosen flops in the first
  expr {srand($seed)}
  set stream [open $folder/plan.txt w]
  foreach line $lines {
    puts $stream $line
  }
  puts $stream [list reads_tile $gate_reads_tile]
  foreach fault_text $faults {
    puts $stream [list fault $fault_text]
  }
  foreach chain [lsort -integer [array names chain_length]] {
    set first($chain) [random_bits $chain_length($chain)]
    set second($chain) [random_bits $chain_length($chain)]
  }
  dict for {key value} $wanted {
    lassign [split $key ,] owner flop
    lassign $place($owner,$flop) chain position invert
    lset first($chain) [expr {$chain_length($chain) - 1 - $position}] [expr {$value ^ $invert}]
  }
  puts "Capture plan: [dict size $wanted] flops set in the first load"

  # Write each chain's stream (first load, second load, each padded at its head) and the plan
  foreach chain [lsort -integer [array names chain_length]] {
    set padding [lrepeat [expr {$longest - $chain_length($chain)}] 0]
    set memory [open $folder/load_$chain.mem w]
    puts $memory [join [concat $padding $first($chain) $padding $second($chain)] "\n"]
    close $memory
    puts $stream [list chain $chain $chain_length($chain) $chain_invert($chain) [join $first($chain) ""]]
    foreach segment $segments($chain) {
      puts $stream [list segment $chain {*}$segment]
    }
  }
  close $stream

  # Plusargs of the bench
  set source [open $folder/chains.args]
  set args [read $source]
  close $source
  set stream [open $folder/capture.args w]
  puts -nonewline $stream $args
  puts $stream "+capture_shifts=$longest"
  puts $stream "+capture_folder=[file normalize $folder]"
  close $stream
  puts "Capture plan: written to $folder"
}

proc verdict {folder} {
  global group_names
  if {![file readable $folder/plan.txt]} {
    stop "no plan in $folder"
  }
  set faults {}
  set tiles {}
  set chains {}
  set stream [open $folder/plan.txt]
  foreach line [split [string trimright [read $stream]] "\n"] {
    switch [lindex $line 0] {
      tile {
        lassign $line - engine group top_value result_value expect terms outputs
        dict set tiles $engine [list $group $top_value $result_value $expect $terms $outputs]
      }
      reads_tile {
        set reads_tile [lindex $line 1]
      }
      fault {
        lappend faults [lindex $line 1]
      }
      chain {
        lassign $line - chain length invert bits
        dict set chains $chain [list $length $invert $bits]
      }
      segment {
        lassign $line - chain start length owner
        lappend segments($chain) [list $start $length $owner]
      }
      default {
        stop "cannot read plan line '[string range $line 0 80]'"
      }
    }
  }
  close $stream
  if {[dict size $tiles] != 12 || [dict size $chains] != 16 || ![info exists reads_tile]} {
    stop "the plan has [dict size $tiles] tiles and [dict size $chains] chains"
  }

  # Count the bits that the capture changed, by owner
  set changed [dict create]
  set unknown [dict create]
  set owned [dict create]
  dict for {chain entry} $chains {
    lassign $entry length invert bits
    set file $folder/unload_$chain.txt
    if {![file readable $file]} {
      stop "no unload of chain $chain"
    }
    set stream [open $file]
    set unload [string trim [read $stream]]
    close $stream
    if {[string length $unload] != $length} {
      stop "chain $chain unloaded [string length $unload] bits, not $length"
    }
    foreach segment $segments($chain) {
      lassign $segment start width owner
      dict incr owned $owner $width
      for {set position $start} {$position < $start + $width} {incr position} {
        set index [expr {$length - 1 - $position}]
        set out [string index $unload $index]
        set loaded [expr {[string index $bits $index] ^ $invert}]
        if {$out ni {0 1}} {
          dict incr unknown $owner
          dict incr changed $owner
        } elseif {$out != $loaded} {
          dict incr changed $owner
        }
      }
    }
  }

  # Compare each tile with its expectation
  puts [format "%-6s %-7s %-9s %-10s %-9s %8s %8s %8s  %s" tile group "top flops" res_valid expected flops changed unknown result]
  dict for {engine entry} $tiles {
    lassign $entry group top_value result_value expect terms outputs
    set count [expr {[dict exists $changed $engine] ? [dict get $changed $engine] : 0}]
    set unknown_count [expr {[dict exists $unknown $engine] ? [dict get $unknown $engine] : 0}]
    set captured [expr {$count > 0}]
    set result [expr {$captured == $expect ? "pass" : "FAIL"}]
    puts [format "%-6s %-7s %-9s %-10s %-9s %8d %8d %8d  %s" $engine $group "all $top_value" $result_value \
      [expr {$expect ? "capture" : "hold"}] [dict get $owned $engine] $count $unknown_count $result]
    if {$captured != $expect} {
      lappend faults "tile $engine ($group): expected to [expr {$expect ? "capture" : "hold"}], $count of [dict get $owned $engine] bits changed"
    }
  }
  set top_changed [expr {[dict exists $changed top] ? [dict get $changed top] : 0}]
  set top_unknown [expr {[dict exists $unknown top] ? [dict get $unknown top] : 0}]
  puts "top: $top_changed of [dict get $owned top] bits changed, $top_unknown unknown"
  set reads [concat [lindex [dict get $tiles 0] 4] [lindex [dict get $tiles 0] 5]]
  puts "gate 0 enable reads: [join $reads {, }]"
  foreach fault_text $faults {
    puts "FAIL $fault_text"
  }
  if {[llength $faults]} {
    puts "SCAN CAPTURE FAIL: [llength $faults] faults"
    exit 1
  }
  set gate_text [expr {$reads_tile ? "the engine gates read the tile's res_valid" : "the engine gates read top flops only"}]
  puts "SCAN CAPTURE PASS: 12 tiles as expected, $gate_text"
}

switch $action {
  plan {
    if {[llength $argv] != 5} {
      stop $usage
    }
    plan {*}[lrange $argv 1 end]
  }
  verdict {
    if {[llength $argv] != 2} {
      stop $usage
    }
    verdict [lindex $argv 1]
  }
  default {
    stop $usage
  }
}
