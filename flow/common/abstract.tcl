# Block abstract for one corner

set corner $::env(LAYOUT_STAGE)
set design $::env(LAYOUT_DESIGN)
set out $::env(LAYOUT_OUT)/abstract

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
source [file join [file dirname [info script]] .. .. scripts liberty_cells.tcl]
require_liberty_cells
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)

# Extract the routed block at this corner's libraries
set spef $out/$design.$corner.spef
extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $spef
read_spef $spef
file delete $spef
set_propagated_clock [all_clocks]

# Leave the source latency to the top, as the model counts it into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/${design}_$corner.lib

# Write the view of mode shift, with the top's constants of that mode
read_sdc [file join [file dirname [info script]] .. .. constraints sfg_tile_shift_view.sdc]
write_timing_model $out/${design}_shift_$corner.lib

# Write the LEF once, beside the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
