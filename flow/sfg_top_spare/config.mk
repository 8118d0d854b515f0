# Top level flow settings, spare-cell base of release 1.4

SPARE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARE_FLOW)/../sfg_top_lp/config.mk

# Design
export DESIGN_NICKNAME = sfg_top_spare

# Placement
# Place the spare groups after detailed placement, on a grid of 40 um over the rows
export POST_DETAIL_PLACE_TCL = $(SPARE_FLOW)/place_post.tcl
export SPARE_PITCH = 40 40
export SPARE_REACH = 30
# Join the spare flops to their clock's root before the tree, because groups in
# the edge columns stand up to 190 um from the nearest leaf, which took the
# leaf's slew to 121 ps at the typical corner when they were hung on it after
export SPARE_CLOCK_ROOT = 1

# Clock tree
export LAYOUT_CONSTRAINTS = $(SPARE_FLOW)/constraints.sdc
export SPARE_LP_POST_CTS_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL = $(SPARE_FLOW)/cts_post.tcl

# Routing
# Give the power recovery 30 ps of room above the kept setup margin, not 60,
# because the base's worst path came to the recovery at 78 ps, under 36.8 ps
# and 60, and the repair took back all of its sizing when that path lost 2 ps
export LP_RECOVER_ROOM = 30
# Keep three rounds for its repair, with which the base's recovery keeps the margin
export LP_RECOVER_ROUNDS = 3
