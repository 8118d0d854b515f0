# Port budgets against the built tree

# Read the constraints again, so that port delays count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against those budgets
repair_timing_helper
detailed_placement
check_placement -verbose
