# Engine tile flow settings, spare-cell base of release 1.4

SPARE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARE_FLOW)/../sfg_tile_lp/config.mk

# Design
export DESIGN_NICKNAME = sfg_tile_spare

# Placement
# Place the spare groups after detailed placement, on a grid of 2 by 10 over the core
export POST_DETAIL_PLACE_TCL = $(SPARE_FLOW)/place_post.tcl
export SPARE_PITCH = 22.68 12.744
export SPARE_REACH = 20

# Clock tree
export LAYOUT_CONSTRAINTS = $(SPARE_FLOW)/constraints.sdc
export SPARE_LP_POST_CTS_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL = $(SPARE_FLOW)/cts_post.tcl

# Routing
export POST_DETAIL_ROUTE_TCL = $(SPARE_FLOW)/route_finish.tcl
