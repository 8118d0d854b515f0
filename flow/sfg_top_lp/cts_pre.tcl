# Clock tree set-up of release 1.0, with leaves that may drive their registers at
# a slower edge, as the tile's do, so that each clock gate drives its own flops

source [file join [file dirname [info script]] .. sfg_top cts_tree.tcl]
lappend ::env(CTS_ARGS) {*}[tree_limit_options -slew $::env(LP_CTS_MAX_SLEW)]
