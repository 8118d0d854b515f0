# Scan chain trace

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scan_shift.tcl LEVEL NETLIST TILE_NETLIST PLUSARG_FILE"
  exit 2
}
lassign $argv level netlist_file tile_netlist_file plusarg_file

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

proc plain_name {name} {
  return [string trim [string trimleft [string trim $name] "\\"]]
}

# Read a netlist into arrays under a prefix
proc read_netlist {file prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pin pin ${prefix}_loads loads \
    ${prefix}_driver driver ${prefix}_ports ports
  array unset master
  array unset pin
  array unset loads
  array unset driver
  set ports [dict create input {} output {}]
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {//[^\n]*} $text {} text
  regsub -all {\mendmodule\M} $text {;} text

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [string match "module *" $statement] || [string match "wire *" $statement]} {
      continue
    }

    # Ports, bit by bit
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low name]} {
      if {$range eq ""} {
        dict lappend ports $direction $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict lappend ports $direction "$name\[$bit\]"
        }
      }
      continue
    }

    # Assignments act as wires
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      lappend loads([plain_name $source]) [list assign [plain_name $target]]
      continue
    }

    # Cell and block instances
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
      error "cannot read statement: [string range $statement 0 120]"
    }
    set name [plain_name $name]
    set master($name) $cell
    foreach {match port expression} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+\s|[^\s\)]*)\s*\)} $body] {
      if {[string index $expression 0] eq "\{"} {
        set bits [lreverse [split [string trim $expression "{} \n"] ","]]
        for {set bit 0} {$bit < [llength $bits]} {incr bit} {
          set net [plain_name [lindex $bits $bit]]
          set pin($name,$port\[$bit\]) $net
          lappend loads($net) [list pin $name "$port\[$bit\]"]
        }
      } elseif {$expression ne ""} {
        set net [plain_name $expression]
        set pin($name,$port) $net
        lappend loads($net) [list pin $name $port]
        if {$port in {Y GCLK}} {
          set driver($net) $name
        }
      }
    }
  }
}

# Follow a net to the chain elements it feeds
proc chain_sinks {prefix net} {
  upvar #0 ${prefix}_master master ${prefix}_pin pin ${prefix}_loads loads ${prefix}_ports ports
  set sinks {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[string match {scan_out\[*} $net] && $net in [dict get $ports output]} {
      lappend sinks [list port $net $parity]
    }
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      set next ""
      if {[lindex $load 0] eq "assign"} {
        set next [list [lindex $load 1] $parity]
      } else {
        lassign $load kind inst port
        set cell $master($inst)
        if {[string match SDFH* $cell] && $port eq "SI"} {
          lappend sinks [list flop $inst $parity]
        } elseif {$cell eq "sfg_tile" && [regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
          lappend sinks [list tile $inst $parity $chain]
        } elseif {[regexp {^(BUF|HB)} $cell] && $port eq "A" && [info exists pin($inst,Y)]} {
          set next [list $pin($inst,Y) $parity]
        } elseif {[string match INV* $cell] && $port eq "A" && [info exists pin($inst,Y)]} {
          set next [list $pin($inst,Y) [expr {!$parity}]]
        }
      }
      if {$next ne "" && ![dict exists $seen [lindex $next 0]]} {
        dict set seen [lindex $next 0] 1
        lappend queue $next
      }
    }
  }
  return $sinks
}

# Trace a clock net back to its port
proc clock_port {prefix net} {
  upvar #0 ${prefix}_master master ${prefix}_pin pin ${prefix}_driver driver ${prefix}_ports ports
  for {set step 0} {$step < 100} {incr step} {
    if {$net in [dict get $ports input]} {
      return $net
    }
    if {![info exists driver($net)]} {
      return ""
    }
    set inst $driver($net)
    if {[string match ICG* $master($inst)]} {
      set net $pin($inst,CLK)
    } elseif {[info exists pin($inst,A)]} {
      set net $pin($inst,A)
    } else {
      return ""
    }
  }
  return ""
}

# Walk each chain from scan_in to scan_out
proc trace_chains {prefix chain_count clocks} {
  upvar #0 ${prefix}_master master ${prefix}_pin pin
  global tile_length tile_invert
  set result {}
  set on_chain [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set invert 0
    set links {}
    set clock [lindex $clocks $chain]
    set state open
    while {$state eq "open"} {
      set sinks [chain_sinks $prefix $net]
      if {[llength $sinks] != 1} {
        fail "chain $chain: net $net after $length flops feeds [llength $sinks] chain elements ([lrange $sinks 0 3])"
        set state broken
        break
      }
      lassign [lindex $sinks 0] kind name parity tile_chain
      set invert [expr {$invert ^ $parity}]
      switch $kind {
        port {
          if {$name ne "scan_out\[$chain\]"} {
            fail "chain $chain: leaves at $name"
            set state broken
          } else {
            set state closed
          }
        }
        flop {
          if {[dict exists $on_chain $name]} {
            fail "chain $chain: flop $name met twice"
            set state broken
            break
          }
          dict set on_chain $name $chain
          set flop_clock [clock_port $prefix $pin($name,CLK)]
          if {$flop_clock ne $clock} {
            fail "chain $chain: flop $name is clocked from '$flop_clock', not $clock"
          }
          incr length
          set invert [expr {!$invert}]
          set net $pin($name,QN)
        }
        tile {
          lappend links [list $name $tile_chain]
          incr length [lindex $tile_length $tile_chain]
          set invert [expr {$invert ^ [lindex $tile_invert $tile_chain]}]
          set net $pin($name,scan_out\[$tile_chain\])
        }
      }
    }
    lappend result [list $chain $state $length $invert $links]
  }

  # Look for scan flops left off the chains
  set missing {}
  foreach name [array names master] {
    if {[string match SDFH* $master($name)] && ![dict exists $on_chain $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] scan flops on no chain, such as [lrange [lsort $missing] 0 4]"
  }
  puts "[dict size $on_chain] scan flops on $chain_count chains"
  return $result
}

proc describe {entry} {
  lassign $entry chain state length invert links
  set sense [expr {$invert ? "inverting" : "not inverting"}]
  set text "chain $chain: $length flops, $sense"
  if {[llength $links]} {
    append text ", through [llength $links] tile chains"
  }
  return $text
}

# Trace the tile chains
puts "Reading $tile_netlist_file"
read_netlist $tile_netlist_file tile
set tile_chains [trace_chains tile 8 [lrepeat 8 core_clk]]
set tile_length {}
set tile_invert {}
foreach entry $tile_chains {
  puts "Tile [describe $entry]"
  lappend tile_length [lindex $entry 2]
  lappend tile_invert [lindex $entry 3]
}

switch $level {
  sfg_tile {
    set chains $tile_chains
  }
  sfg_top {
    puts "Reading $netlist_file"
    read_netlist $netlist_file top
    set chains [trace_chains top 16 [concat [lrepeat 15 core_clk] ring_clk]]

    # Check the tile chain order
    # Tile chain c of tile t belongs to top chain (8t + c) mod 15, and a top chain passes its tile chains in increasing 8t + c.
    set used [dict create]
    foreach entry $chains {
      lassign $entry chain state length invert links
      set previous -1
      foreach link $links {
        lassign $link inst tile_chain
        regexp {(\d+)$} $inst -> tile
        set index [expr {8 * $tile + $tile_chain}]
        dict incr used $index
        if {$index % 15 != $chain || $index <= $previous} {
          fail "chain $chain: tile chain $tile_chain of $inst out of order"
        }
        set previous $index
      }
      puts "Top [describe $entry]"
    }
    if {[dict size $used] != 96 || [lsort -unique [dict values $used]] ne "1"} {
      fail "top chains pass [dict size $used] distinct tile chains, not 96 once each"
    }
  }
  default {
    fail "no level $level"
    set chains {}
  }
}

# Write the lengths and senses for the simulation
if {$failures} {
  puts "SCAN TRACE FAIL: $failures faults"
  exit 1
}
set stream [open $plusarg_file w]
foreach entry $chains {
  lassign $entry chain state length invert
  puts $stream "+scan_length_$chain=$length"
  puts $stream "+scan_invert_$chain=$invert"
}
close $stream
puts "SCAN TRACE PASS: [llength $chains] chains, written to $plusarg_file"
