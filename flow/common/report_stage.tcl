# Stage report and DEF

set stage $::env(LAYOUT_STAGE)
set out $::env(LAYOUT_OUT)

# Load the stage at the slow corner
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
if {$stage eq "placed"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# Timing
puts "== $stage timing, slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_min_period

# List the failing paths by start and end register
set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
puts "== [llength $paths] failing endpoints (first 200)"
foreach path $paths {
  puts [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

# Area, cells and threshold mix, without taps and fill
puts "== $stage area"
report_design_area
set block [ord::get_db_block]
set cells 0
set area 0.0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
puts [format "Cells: %d, cell area %.1f um2" $cells $area]
dict for {flavour count} $flavours {
  puts [format "Threshold %s: %d cells (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_def $out/$stage.def

# Route globally on a scratch copy to see the congestion
if {$stage eq "placed"} {
  puts "== $stage trial global route"
  set_global_routing_layer_adjustment $::env(LAYOUT_LAYERS) 0.25
  set_routing_layers -signal $::env(LAYOUT_LAYERS)
  global_route -allow_congestion -verbose
}
