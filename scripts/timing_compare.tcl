# Slack of two timing sessions side by side

if {[llength $argv] != 3} {
  puts "usage: timing_compare.tcl sdc SIGNED HANDOFF | views TILE MODEL"
  exit 1
}
lassign $argv kind reference_file candidate_file
set faults 0

proc fault {text} {
  global faults
  puts "  FAIL $text"
  incr faults
}

# Read one dump into {key {max min}}, with the worst slack under the key "worst"
proc read_dump {path} {
  puts "Reading $path"
  if {![file readable $path]} {
    puts "  FAIL $path is missing"
    exit 1
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream]] "\n"]
  close $stream
  if {[lindex $lines end] ne "done" || ![string match "session *" [lindex $lines 0]]} {
    puts "  FAIL $path is cut short or has no session line"
    exit 1
  }
  set slack [dict create]
  foreach line [lrange $lines 1 end-1] {
    if {[regexp {^port (\S+) (\S+) (\S+) (\S+)$} $line -> name direction max min]} {
      dict set slack "port $name" [list $max $min $direction]
    } elseif {[regexp {^end (\S+) (\S+) (\S+)$} $line -> name max min]} {
      dict set slack "end $name" [list $max $min]
    } elseif {[regexp {^worst (\S+) (\S+)$} $line -> max min]} {
      dict set slack worst [list $max $min]
    } else {
      puts "  FAIL $path: can't parse '$line'"
      exit 1
    }
    foreach value [list $max $min] {
      if {$value ne "INF" && ![string is double -strict $value]} {
        puts "  FAIL $path: '$value' is no slack in '$line'"
        exit 1
      }
    }
  }
  if {![dict exists $slack worst]} {
    puts "  FAIL $path has no worst slack"
    exit 1
  }
  return $slack
}

set reference [read_dump $reference_file]
set candidate [read_dump $candidate_file]

# Signed-off against hand-off constraints: the same ports and endpoints, each with the same slack
# The timer keeps times in single precision, so allow one step of the dump or two of the timer, whichever is larger.
if {$kind eq "sdc"} {
  set tolerance 0.001
  set constrained {max 0 min 0}
  set largest 0.0
  set largest_key none
  # A key that only one session lists counts as unconstrained in the other
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $candidate]]] {
    foreach side {max min} index {0 1} {
      set signed INF
      set handoff INF
      if {[dict exists $reference $key]} {
        set signed [lindex [dict get $reference $key] $index]
      }
      if {[dict exists $candidate $key]} {
        set handoff [lindex [dict get $candidate $key] $index]
      }
      if {($signed eq "INF") != ($handoff eq "INF")} {
        fault "$key $side: slack $signed signed off, $handoff with the hand-off constraints"
        continue
      }
      if {$signed eq "INF"} {
        continue
      }
      if {$key ne "worst"} {
        dict incr constrained $side
      }
      set difference [expr {abs($handoff - $signed)}]
      if {$difference > $largest} {
        set largest $difference
        set largest_key "$key $side"
      }
      # Compare with a margin far under the dump's step, because a difference of exactly one step reads back a hair above it
      if {$difference > max($tolerance, abs($signed) * pow(2, -22)) + 1e-9} {
        fault "$key $side: slack $signed signed off, $handoff with the hand-off constraints"
      }
    }
  }
  lassign [dict get $reference worst] signed_setup signed_hold
  lassign [dict get $candidate worst] handoff_setup handoff_hold
  puts [format "  constrained ports and endpoints: %d for setup, %d for hold" [dict get $constrained max] [dict get $constrained min]]
  puts "  worst setup: $signed_setup signed off, $handoff_setup hand-off"
  puts "  worst hold:  $signed_hold signed off, $handoff_hold hand-off"
  puts [format "  largest difference: %.4f ps (%s), tolerance %.4f ps or 2^-22 of the slack" $largest $largest_key $tolerance]
  if {$faults} {
    puts "HANDOFF SDC FAIL: $faults faults"
    exit 1
  }
  puts "HANDOFF SDC PASS"
  exit 0
}

if {$kind ne "views"} {
  puts "FAIL unknown comparison '$kind'"
  exit 1
}

# Tile against its timing view, port by port: model slack less tile slack, so that a positive figure is an optimistic view
set limit 3.0
set classes {
  "input setup" input 0
  "input hold" input 1
  "output, late clock-to-output" output 0
  "output, early clock-to-output" output 1
}
set compared 0
puts [format "  %-30s %6s %9s %9s  %s" class ports "least" "most" "worst port"]
foreach {label direction index} $classes {
  set count 0
  set least ""
  set most ""
  set worst_port ""
  set worst 0.0
  foreach key [lsort [dict keys $reference]] {
    if {![string match "port *" $key] || [lindex [dict get $reference $key] 2] ne $direction} {
      continue
    }
    if {![dict exists $candidate $key]} {
      fault "$key is missing from the view session"
      continue
    }
    set tile [lindex [dict get $reference $key] $index]
    set model [lindex [dict get $candidate $key] $index]
    if {($tile eq "INF") != ($model eq "INF")} {
      fault "$key $label: slack $tile in the tile, $model in the view"
      continue
    }
    if {$tile eq "INF"} {
      continue
    }
    set difference [expr {$model - $tile}]
    if {$least eq "" || $difference < $least} {
      set least $difference
    }
    if {$most eq "" || $difference > $most} {
      set most $difference
    }
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_port [lindex $key 1]
    }
    incr count
  }
  incr compared $count
  if {$count} {
    puts [format "  %-30s %6d %+9.2f %+9.2f  %s" $label $count $least $most $worst_port]
  } else {
    puts [format "  %-30s %6d %9s %9s" $label 0 -- --]
  }
  if {abs($worst) > $limit} {
    fault [format "%s: the view is off by %+.2f ps at %s, more than %.1f ps" $label $worst $worst_port $limit]
  }
}
if {!$compared} {
  fault "no port is timed in both sessions"
}
if {$faults} {
  puts "VIEW CHECK FAIL: $faults faults"
  exit 1
}
puts "VIEW CHECK PASS"
