# Slew repair after global routing

# Repair slew and load once more after the timing repair of global routing, whose hold buffers on long channel nets came out over the slew limit once extracted
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
