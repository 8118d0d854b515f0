# Top level flow settings, low-power build of release 1.3

LP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_FLOW)/../sfg_top/config.mk

# Design
export DESIGN_NICKNAME = sfg_top_lp
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sfg_top_lp.func.sdc

# Floorplan
# Take every pin from the routed 1.0 top, and leave the pin placer out
export FOOTPRINT_TCL = $(LP_FLOW)/../grade/floorplan_pins.tcl
export IO_CONSTRAINTS =
export POST_FLOORPLAN_TCL = $(LP_FLOW)/floorplan_post.tcl

# Clock tree
export LAYOUT_CONSTRAINTS = $(LP_FLOW)/constraints.sdc
# Leaves aim at a slew of 70 ps at the slow corner, because at 80 ps a merge result gate of the RTL, kept at ICGx1, reached 63.6 ps at the typical corner against the sign-off's 60 ps
export LP_CTS_MAX_SLEW ?= 70
export PRE_CTS_TCL = $(LP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LP_FLOW)/cts_post.tcl
# Delay each tile clock pin whose flops come over 6 ps early by one BUFx12f,
# about half a BUFx4, because the BUFx4 step at 16 ps left tiles 0, 2 and 6
# unstepped and 32 to 34 ps off their channel registers at the slow corner,
# and no threshold serves with a BUFx4 (tile 10, 11.5 ps early, would come out
# 31.5 ps late)
export TILE_CLOCK_STEP_CELL = BUFx12f_ASAP7_75t_L
export TILE_CLOCK_STEP_EARLY = 6
# Hold each tile's mean bank lead at the fast corner to 40 ps or more, which the tile's request budget takes
export BANK_LEAD_LEAST_FAST = 40

# Routing
export POST_DETAIL_ROUTE_TCL = $(LP_FLOW)/route_finish.tcl
# Hold margin of the hold recovery after routing, that of the repairs before it
export LP_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Setup slack that power recovery keeps, the margin of the release 1.1 top (+36.8 ps)
export LP_SETUP_KEEP ?= 36.8
# Give the repair after power recovery six rounds, because three (faster layers and two repairs)
# ended with the worst path (u_distributor.ready) at 28.8 ps, under the kept 36.8 ps
export LP_RECOVER_ROUNDS ?= 6
