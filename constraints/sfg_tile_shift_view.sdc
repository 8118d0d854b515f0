# Sackville-SFG engine tile, timing view of mode shift

# Mode
# Hold scan_en high, because this mode times the chains while they shift.
set_case_analysis 1 [get_ports scan_en]

# Dropped pixel bits
# Hold bits 15:12 of every ld_data lane low, because the distributor ties them to zero at every tile.
# The scan flops behind them then take the setup and hold at SI that belong to a low data input.
set dropped_bits {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach bit {12 13 14 15} {
    lappend dropped_bits "ld_data\[[expr {16 * $lane + $bit}]\]"
  }
}
set_case_analysis 0 [get_ports $dropped_bits]
