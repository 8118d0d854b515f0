# Database of the metal revision from its spliced DEF

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/spliced.def
set block [ord::get_db_block]

# Every changed net with more than one pin carries wires
set list [open $::env(ECO_OUT)/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO load: no net $name"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "ECO load: net $name has no wire"
  }
}
close $list
write_db $::env(ECO_DB)
