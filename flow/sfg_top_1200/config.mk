# Top level flow settings, 1.2 GHz grade

GRADE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_FLOW)/../sfg_top/config.mk

# Design
export DESIGN_NICKNAME = sfg_top_1200
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sfg_top_1200.func.sdc

# Libraries
# Offer the super-low threshold cells to repair, and keep the regular threshold first, so that synthesis's flops and the tree start as in release 1.0
export ASAP7_USE_VT = RVT LVT SLVT

# Floorplan
# Take every pin from the routed 1.0 top, and leave the pin placer out
export FOOTPRINT_TCL = $(GRADE_FLOW)/../grade/floorplan_pins.tcl
export IO_CONSTRAINTS =

# Keep the distributor's input stage between the west pins and the first bank column
export TOP_FLOW_DIR = $(TOP_FLOW)
export GRADE_FLOW_DIR = $(GRADE_FLOW)
export POST_PDN_TCL = $(GRADE_FLOW)/floorplan_input_stage.tcl
export INPUT_STAGE_WIDTH = 16.2
export INPUT_STAGE_HEIGHT = 40

# Clock tree
export LAYOUT_CONSTRAINTS = $(GRADE_FLOW)/constraints.sdc

# Routing
export POST_GLOBAL_ROUTE_TCL = $(GRADE_FLOW)/route_global.tcl
export POST_DETAIL_ROUTE_TCL = $(GRADE_FLOW)/route_finish.tcl
