# Layout netlist for the equivalence checker

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Take the scan outputs off, as they are off the reference
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
