# Top level flow settings, 1.2 GHz grade

GRADE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_FLOW)/../sfg_top/config.mk

# Design
export DESIGN_NICKNAME = sfg_top_1200
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sfg_top_1200.func.sdc

# Libraries
# Offer the super-low threshold cells to repair, and keep the regular threshold first, so that flops and the tree stay as in release 1.0
export ASAP7_USE_VT = RVT LVT SLVT

# Floorplan
# Take every pin from the routed 1.0 top, and leave the pin placer out
export FOOTPRINT_TCL = $(GRADE_FLOW)/../grade/floorplan_pins.tcl
export IO_CONSTRAINTS =

# Clock tree
export LAYOUT_CONSTRAINTS = $(GRADE_FLOW)/constraints.sdc
# Hold each tile's mean bank lead to 70 ps at the slow corner, 10 ps inside what the tile's bank budgets take
export BANK_LEAD_MOST_SLOW = 70
