# Clock-gated flops and threshold mix of one level

set design $::env(LAYOUT_DESIGN)
set out $::env(CENSUS_FILE)
file mkdir [file dirname $out]

proc fail {text} {
  puts "Census: FAIL $text"
  exit 1
}

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
puts "Census: $design from $::env(LAYOUT_DB)"

# Walk up a clock net through buffers and inverters; return the first clock gate, the port, or fail at any other driver
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      fail "unconnected clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return [list port [[lindex [$net getBTerms] 0] getName]]
      }
      fail "clock net [$net getName] has no driver"
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$instance getName]]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      fail "clock net [$net getName] is driven by $master ([$instance getName]), which the census can't pass"
    }
    set input ""
    foreach candidate [$instance getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    set net [$input getNet]
  }
  fail "clock of [[$iterm getInst] getName] is more than 64 stages deep"
}

# Flops and the clock gate, if any, in front of each
set flops 0
set gated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$block findInst [get_name [get_cells -of_objects $pin]]]
  if {[[$instance getMaster] isBlock]} {
    continue
  }
  set iterm [$instance findITerm [get_name $pin]]
  if {$iterm eq "NULL"} {
    fail "no pin [get_full_name $pin] in the database"
  }
  incr flops
  if {[lindex [clock_source $iterm] 0] eq "gate"} {
    incr gated
  }
}
if {!$flops} {
  fail "no flops found"
}

# Standard cells by threshold, without taps, fill and decap, and each block instance with the source of its clock
set cells [dict create R {0 0.0} L {0 0.0} SL {0 0.0}]
set blocks {}
set physical 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set clock [$instance findITerm core_clk]
    if {$clock eq "NULL"} {
      lappend blocks [list [$instance getName] $name none]
    } else {
      lappend blocks [list [$instance getName] $name {*}[clock_source $clock]]
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
    fail "$name is of no known threshold"
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    fail "$name has no timing model loaded"
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lassign [dict get $cells $threshold] count total
  dict set cells $threshold [list [incr count] [expr {$total + $area}]]
}

# Write the counts for the summary
set stream [open $out w]
puts $stream "level $design"
puts $stream "flops $flops gated $gated"
dict for {threshold values} $cells {
  puts $stream [format "cells %s %d %.4f" $threshold {*}$values]
}
foreach entry $blocks {
  puts $stream "block [join $entry { }]"
}
puts $stream "done"
close $stream

puts [format "Census: %d flops, %d behind a clock gate (%.1f%%), %d physical cells left out" \
  $flops $gated [expr {100.0 * $gated / $flops}] $physical]
dict for {threshold values} $cells {
  puts [format "Census: %-2s cells %6d, %.2f um2" $threshold {*}$values]
}
puts "Census: [llength $blocks] block instances, written to $out"
