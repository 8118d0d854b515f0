# After the tree: the spare flops onto their leaves, then the steps of release 1.3

source [file join [file dirname [info script]] .. spare cts_leaves.tcl]
source $::env(SPARE_LP_POST_CTS_TCL)
