# Channel clocks at the tile port registers of the flat routed top

GRADE_SUFFIX ?=

CHANNEL_TOP_NETLIST ?= $(CHECKS)/sfg_top/netlist.v
CHANNEL_TOP_SPEF ?= $(dir $(CHANNEL_TOP_NETLIST))parasitics.spef
CHANNEL_TILE_NETLIST ?= $(CHECKS)/sfg_tile/netlist.v
CHANNEL_TILE_SPEF ?= $(dir $(CHANNEL_TILE_NETLIST))parasitics.spef
CHANNEL_TOP_ROUTED ?= $(call level_routed,sfg_top)
CHANNEL_LOGS ?= $(CHECKS)/channel_clocks
CHANNEL_CORNERS := slow fast
CHANNEL_SESSIONS := $(CHANNEL_CORNERS:%=$(CHANNEL_LOGS)/channel_clocks.%.log)
channel_tile_view = $(BUILD)/sfg_tile/abstract/sfg_tile_$(1).lib

.PHONY: channel-clocks

channel-clocks: $(CHANNEL_SESSIONS)
	$(call clock_verdict,Channel clocks,$^)

# One session a corner, on the exports that the flat timing check writes. The
# sessions do not depend on the exports, because their rules would rebuild a
# level whose stamps are out of date, so run make checks or make flat-timing
# first. As with the clock checks, the session's exit status is ignored so that
# both corners keep their logs, and the verdict reads each log. The layout
# macro's database is the top's exported netlist.
$(CHANNEL_SESSIONS): STAGE_SDC = constraints/sfg_top$(GRADE_SUFFIX).func.sdc
$(CHANNEL_SESSIONS): STAGE_NAME = $(subst .,,$(suffix $(basename $(@F))))
$(CHANNEL_SESSIONS): STAGE_LIBS = $(LIBS_$(STAGE_NAME)) $(LIB_DIR)/fakeram_256x64.lib

$(CHANNEL_SESSIONS): FORCE
	mkdir -p $(@D)
	-CHANNEL_OFFSET=$(CHANNEL_OFFSET) \
	CHANNEL_TOP_ROUTED=$(CHANNEL_TOP_ROUTED) \
	CHANNEL_TOP_SPEF=$(abspath $(CHANNEL_TOP_SPEF)) \
	CHANNEL_TILE_NETLIST=$(abspath $(CHANNEL_TILE_NETLIST)) \
	CHANNEL_TILE_SPEF=$(abspath $(CHANNEL_TILE_SPEF)) \
	CHANNEL_TILE_VIEW=$(abspath $(call channel_tile_view,$(STAGE_NAME))) \
	  $(call layout_script,scripts/channel_clocks.tcl,$(CHANNEL_TOP_NETLIST),$@)
