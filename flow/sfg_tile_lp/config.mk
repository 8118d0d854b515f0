# Engine tile flow settings, low-power build of release 1.3

LP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_FLOW)/../sfg_tile/config.mk

# Design
export DESIGN_NICKNAME = sfg_tile_lp
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sfg_tile_lp.func.sdc

# Floorplan
# Take every pin from the routed 1.0 tile, which the low-power build keeps
export FOOTPRINT_TCL = $(LP_FLOW)/../grade/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = $(LP_FLOW)/floorplan_post.tcl

# Clock tree
export LAYOUT_CONSTRAINTS = $(LP_FLOW)/constraints.sdc
# Let each clock gate drive its own few flops, with no leaf buffer behind it
export LP_CTS_MAX_SLEW ?= 80
export LP_CTS_MAX_SKEW ?= 40
export PRE_CTS_TCL = $(LP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LP_FLOW)/cts_post.tcl

# Routing
export POST_DETAIL_ROUTE_TCL = $(LP_FLOW)/route_finish.tcl
# Hold margin of the hold recovery after routing, that of the repairs before it
export LP_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
