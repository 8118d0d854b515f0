# Netlist and parasitics of one level

set out $::env(EXPORT_OUT)
file mkdir $out

foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(EXPORT_DB)
set block [ord::get_db_block]

# Rename nets that carry the name of a port they do not connect to, because the netlist writer renames them and the SPEF would not
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    $net rename "${plain}_link"
    incr renamed
  }
}
puts "Export: $renamed nets renamed"

# Extract a routed level, estimate a placed one
if {$::env(EXPORT_ROUTED)} {
  extract_parasitics -ext_model_file $::env(EXPORT_RCX)
  write_spef $out/parasitics.spef
  puts "Export: parasitics extracted from the routed database"
} else {
  source $::env(EXPORT_RC)
  estimate_parasitics -placement -spef_file $out/parasitics.spef
  puts "Export: parasitics estimated from the placement"
}

write_verilog $out/netlist.v
