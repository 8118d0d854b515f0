# After the tree: the spare flops onto their leaves, the output group's onto the output registers' leaf, then the steps of release 1.3

source [file join [file dirname [info script]] .. spare cts_leaves.tcl]
set block [ord::get_db_block]

# Find the register behind a port, through its port buffer
proc port_register {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "Spares: no driver on [$net getName]"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  error "Spares: no register behind $port_name"
}

# Move the flops of the group beside the output registers onto their clock leaf,
# because a flag register taken from that group later needs a hold margin that no
# metal-only change can add
set valid_leaf [[[port_register $block out_valid] findITerm CLK] getNet]
set moved 0

# Join out_last to out_valid's leaf, since the flag's D path starts at both
set last_pin [[port_register $block out_last] findITerm CLK]
set last_leaf [$last_pin getNet]
if {$last_leaf ne $valid_leaf} {
  $last_pin disconnect
  $last_pin connect $valid_leaf
  puts "Spares: out_last register from leaf [$last_leaf getName] to [$valid_leaf getName]"
}
foreach inst [$block getInsts] {
  if {![string match spare_merge_out_*_ff* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_leaf [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $valid_leaf
  puts "Spares: [$inst getName] from leaf [$old_leaf getName] to [$valid_leaf getName]"
  incr moved
}
if {$moved == 0} {
  error "Spares: no flop of the output group found"
}

source $::env(SPARE_LP_POST_CTS_TCL)
