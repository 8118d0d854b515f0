# Clock gating and threshold census of the whole block

set gating_target 92.0
set slvt_limit 35.0

proc fail {text} {
  puts "CENSUS FAIL: $text"
  exit 1
}

# Read one level's counts
proc read_level {path} {
  puts "Reading $path"
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream]] "\n"]
  close $stream
  if {[lindex $lines end] ne "done"} {
    fail "$path is cut short"
  }
  set level [dict create blocks {}]
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^level (\S+)$} $line -> name]} {
      dict set level name $name
    } elseif {[regexp {^flops (\d+) gated (\d+)$} $line -> flops gated]} {
      dict set level flops $flops
      dict set level gated $gated
    } elseif {[regexp {^cells (R|L|SL) (\d+) ([0-9.]+)$} $line -> threshold count area]} {
      dict set level cells $threshold [list $count $area]
    } elseif {[regexp {^block (\S+) (\S+) (gate|port|none) ?(\S*)$} $line -> instance master source driver]} {
      dict lappend level blocks [list $instance $master $source]
    } else {
      fail "$path: can't parse '$line'"
    }
  }
  foreach key {name flops gated cells} {
    if {![dict exists $level $key]} {
      fail "$path has no $key line"
    }
  }
  foreach threshold {R L SL} {
    if {![dict exists $level cells $threshold]} {
      fail "$path has no count of $threshold cells"
    }
  }
  if {[dict get $level flops] == 0} {
    fail "$path counts no flops"
  }
  return $level
}

lassign $argv tile_file top_file
set tile [read_level $tile_file]
set top [read_level $top_file]

# Each tile instance counts its own flops, all gated when the top gates its clock pin
set tiles 0
set tile_flops [dict get $tile flops]
set block_flops [dict get $top flops]
set block_gated [dict get $top gated]
foreach entry [dict get $top blocks] {
  lassign $entry instance master source
  if {$master ne [dict get $tile name]} {
    continue
  }
  if {$source eq "none"} {
    fail "tile $instance has no core_clk pin in the top"
  }
  incr tiles
  incr block_flops $tile_flops
  incr block_gated [expr {$source eq "gate" ? $tile_flops : [dict get $tile gated]}]
}
if {!$tiles} {
  fail "the top holds no instance of [dict get $tile name]"
}

# Threshold shares of one level or of the block
proc shares {levels} {
  set total_count 0
  set total_area 0.0
  set slvt_count 0
  set slvt_area 0.0
  foreach {level copies} $levels {
    foreach threshold {R L SL} {
      lassign [dict get $level cells $threshold] count area
      incr total_count [expr {$copies * $count}]
      set total_area [expr {$total_area + $copies * $area}]
      if {$threshold eq "SL"} {
        incr slvt_count [expr {$copies * $count}]
        set slvt_area [expr {$slvt_area + $copies * $area}]
      }
    }
  }
  return [list $total_count $total_area [expr {100.0 * $slvt_count / $total_count}] [expr {100.0 * $slvt_area / $total_area}]]
}

# One row a level, and the block
puts [format "%-28s %8s %8s %8s %9s %11s %6s %6s" scope flops gated "gated %" cells "area um2" "SLVT #" "SLVT a"]
set rows [list \
  "tile [dict get $tile name]" [dict get $tile flops] [dict get $tile gated] [shares [list $tile 1]] \
  "top [dict get $top name], own cells" [dict get $top flops] [dict get $top gated] [shares [list $top 1]] \
  "block, $tiles tiles and the top" $block_flops $block_gated [shares [list $tile $tiles $top 1]]]
foreach {label flops gated share} $rows {
  lassign $share count area slvt_count slvt_area
  puts [format "%-28s %8d %8d %7.1f%% %9d %11.1f %5.1f%% %5.1f%%" $label $flops $gated [expr {100.0 * $gated / $flops}] $count $area $slvt_count $slvt_area]
}

# Judge the block against its targets
lassign [shares [list $tile $tiles $top 1]] count area slvt_count slvt_area
set gated_share [expr {100.0 * $block_gated / $block_flops}]
set misses 0
if {$gated_share < $gating_target} {
  puts [format "MISS: %.1f%% of the block's flops are behind clock gates, against %.0f%% at least" $gated_share $gating_target]
  incr misses
}
if {$slvt_count > $slvt_limit} {
  puts [format "MISS: %.1f%% of the block's cells are SLVT, against %.0f%% at most" $slvt_count $slvt_limit]
  incr misses
}
if {$misses} {
  puts "CENSUS FAIL: $misses targets missed"
  exit 1
}
puts "CENSUS PASS"
