# Flat timing against the tile's timing views

set failures 0
set slack [dict create]
set sources [dict create]
set arrivals [dict create]

# Collect the slack line of every session log
foreach log $argv {
  set found 0
  if {[file readable $log]} {
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^SLACK (\S+) (\S+) (\S+) setup (\S+) hold (\S+) \((.*)\)$} $line -> view corner mode setup hold source]} {
        dict set slack $corner $mode $view [list $setup $hold]
        dict set sources $view $source
        set found 1
      }
      if {[regexp {^ARRIVAL (\S+) (\S+) (\S+) registers (\d+) mean (\S+)$} $line -> corner mode group count mean]} {
        dict set arrivals $corner $mode $group $mean
      }
    }
    close $stream
  }
  if {!$found} {
    puts "FAIL $log: no slack reported, the session did not finish"
    incr failures
  }
}

# Print both views side by side, in picoseconds
dict for {view source} $sources {
  puts "$view: $source"
}
puts [format "%-6s %-6s %10s %10s %10s %10s" corner mode "flat WNS" "views WNS" "flat hold" "views hold"]
foreach corner {slow fast} {
  foreach mode {func shift} {
    set row {}
    foreach view {flat views} {
      if {[dict exists $slack $corner $mode $view]} {
        lappend row {*}[dict get $slack $corner $mode $view]
      } else {
        lappend row -- --
      }
    }
    lassign $row flat_setup flat_hold views_setup views_hold
    puts [format "%-6s %-6s %10s %10s %10s %10s" $corner $mode $flat_setup $views_setup $flat_hold $views_hold]
    if {$flat_setup eq "--" || $views_setup eq "--"} {
      puts "FAIL $corner $mode: a session is missing"
      incr failures
    } elseif {$flat_setup < 0 || $flat_hold < 0} {
      puts "FAIL $corner $mode: negative flat slack"
      incr failures
    }
  }
}

# Print the mean clock arrival of the tile and top registers in the flat sessions
if {[dict size $arrivals]} {
  puts [format "%-6s %-6s %10s %10s %10s" corner mode "tile regs" "top regs" "tile-top"]
  dict for {corner modes} $arrivals {
    dict for {mode groups} $modes {
      set tile [dict get $groups tile]
      set top [dict get $groups top]
      puts [format "%-6s %-6s %10.1f %10.1f %10.1f" $corner $mode $tile $top [expr {$tile - $top}]]
    }
  }
}

if {$failures} {
  puts "FLAT TIMING FAIL: $failures faults"
  exit 1
}
puts "FLAT TIMING PASS"
