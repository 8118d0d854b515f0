# Engine tile flow settings

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(TILE_FLOW)/../common)
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)

# Design
export DESIGN_NAME = sfg_tile
export DESIGN_NICKNAME = sfg_tile
export PLATFORM = asap7
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sfg_tile.func.sdc

# Libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
export DIE_AREA = 0 0 47.52 129.6
export CORE_AREA = 1.08 1.08 46.44 128.52
export FOOTPRINT_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/floorplan_scan.tcl
export TAPCELL_TCL = $(TILE_FLOW)/floorplan_tapcell.tcl
export PDN_TCL = $(TILE_FLOW)/floorplan_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = 8

# Placement
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/place_scan.tcl
export POST_RESIZE_TCL = $(TILE_FLOW)/place_ports.tcl

# Clock tree
# Repair hold to 10 ps, because the top's flat timing reads hold inside a block a few picoseconds worse than the block alone.
export HOLD_SLACK_MARGIN = 10
# Build the tree of the low threshold buffers that the top's tree uses, so that the tile's insertion delay scales from corner to corner as the top's does
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/cts_budgets.tcl
export LAYOUT_CONSTRAINTS = $(TILE_FLOW)/constraints.sdc
