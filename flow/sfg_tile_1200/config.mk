# Engine tile flow settings, 1.2 GHz grade

GRADE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_FLOW)/../sfg_tile/config.mk

# Design
export DESIGN_NICKNAME = sfg_tile_1200
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sfg_tile_1200.func.sdc

# Libraries
# Offer the super-low threshold cells to repair, and keep the regular threshold first, so that synthesis's flops and the tree start as in release 1.0
export ASAP7_USE_VT = RVT LVT SLVT

# Floorplan
export FOOTPRINT_TCL = $(GRADE_FLOW)/../grade/floorplan_pins.tcl

# Clock tree
export LAYOUT_CONSTRAINTS = $(GRADE_FLOW)/constraints.sdc

# Routing
export POST_DETAIL_ROUTE_TCL = $(GRADE_FLOW)/../grade/route_thresholds.tcl
