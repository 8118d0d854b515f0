# Top level flow settings, spare-cell base of release 1.4

SPARE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARE_FLOW)/../sfg_top_lp/config.mk

# Design
export DESIGN_NICKNAME = sfg_top_spare

# Placement
# Place the spare groups after the setup repair, on a grid of 40 um over the logic
export SPARE_LEVEL_RESIZE_TCL := $(POST_RESIZE_TCL)
export POST_RESIZE_TCL = $(SPARE_FLOW)/place_post.tcl
export SPARE_PITCH = 40 40
export SPARE_REACH = 30

# Clock tree
export LAYOUT_CONSTRAINTS = $(SPARE_FLOW)/constraints.sdc
export SPARE_LP_POST_CTS_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL = $(SPARE_FLOW)/cts_post.tcl
