# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Place roughly to learn where the flops sit
global_placement -density [place_density_with_lb_addon] -overflow 0.3

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list [$inst getName] $x $y]
  }
}
set total [llength $flops]
if {$total < 2 * $chain_count} {
  error "only $total scan flops for $chain_count chains"
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Cut the core into vertical strips of equal flop count, one a chain
set flops [lsort -integer -index 1 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]

  # Run south through the west half and back north through the east half, so that both ends lie at the north edge
  set half [expr {[llength $strip] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set order [concat $south $north]

  # Link scan_in, each QN to the next SI, and the last QN to scan_out
  set previous_net [port_net $block "scan_in\[$chain\]"]
  set length 0
  set previous_xy {}
  foreach flop $order {
    lassign $flop name x y
    set inst [$block findInst $name]
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous_net
    set previous_net [output_net $block $inst]
    if {$previous_xy ne ""} {
      set length [expr {$length + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
    }
    set previous_xy [list $x $y]
    puts $report "$chain $name"
  }

  # Take scan_out off its tie cell
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[llength [$old_net getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous_net

  puts [format "Scan chain %d: %d flops, %.0f um from flop to flop" \
    $chain [llength $order] [ord::dbu_to_microns $length]]
}
close $report
