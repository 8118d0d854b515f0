# Top level scan flop swap

source [file join [file dirname [info script]] .. common floorplan_scan.tcl]

# Put back the plain flops of the synchronizers, which stay off the chains
set db [ord::get_db]
set block [ord::get_db_block]
set restored 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] || ![regexp {_sync\.} [$inst getName]]} {
    continue
  }
  regsub {^SDFH} $master_name DFFHQN plain_name
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [$db findMaster $plain_name] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$plain findITerm $term] connect $net
    }
  }
  incr restored
}
puts "Scan: $restored synchronizer flops kept off the chains"
