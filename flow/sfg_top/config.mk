# Top level flow settings

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(TOP_FLOW)/../common)
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# Design
export DESIGN_NAME = sfg_top
export DESIGN_NICKNAME = sfg_top
export PLATFORM = asap7
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sfg_top.func.sdc

# Tile abstract and banks
export SFG_TILE_LEF ?= $(PROJECT_ROOT)/build/sfg_tile/abstract/sfg_tile.lef
export SFG_TILE_SLOW_LIB ?= $(PROJECT_ROOT)/build/sfg_tile/abstract/sfg_tile_slow.lib
export SFG_TILE_FAST_LIB ?= $(PROJECT_ROOT)/build/sfg_tile/abstract/sfg_tile_fast.lib
BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SFG_TILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SFG_TILE_SLOW_LIB) $(BANK_LIB)

# Libraries, with the macro views in both corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SFG_TILE_SLOW_LIB) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SFG_TILE_FAST_LIB) $(BANK_LIB)

# Floorplan
export DIE_AREA = 0 0 550.80 275.40
export CORE_AREA = 1.08 1.08 549.72 274.32
export TILE_PIN_GAP = 2.16
export CHANNEL_HEIGHT = 11.88
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROW_WIDTH = 14
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_scan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/floorplan_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan_macros.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/floorplan_keepout.tcl
export PDN_TCL = $(TOP_FLOW)/floorplan_pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/floorplan_grid_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.50
# Pad every cell by two sites in global placement and one in legalization, because the channel's pin fields of the tiles and banks take tracks that the placer does not see, and unpadded logic there left hotspots that detailed routing could not clear
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/place_scan.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/cts_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_banks.tcl
export LAYOUT_CONSTRAINTS = $(TOP_FLOW)/constraints.sdc
export HOLD_SLACK_MARGIN = 10

# Routing
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_ports.tcl

# Final database and GDS, with the routed tile merged and the banks left as their abstract
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export SFG_TILE_GDS ?= $(PROJECT_ROOT)/build/sfg_tile/final.gds
export ADDITIONAL_GDS = $(SFG_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x64
