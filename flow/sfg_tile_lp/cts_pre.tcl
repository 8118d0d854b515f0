# Clock tree set-up

source $::env(LAYOUT_PROCS)

# Bound the leaves' slew and the skew
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) {*}[tree_limit_options -slew $::env(LP_CTS_MAX_SLEW) -skew $::env(LP_CTS_MAX_SKEW)]]
