# Scan shift, four-state and flat timing checks

CHECKS := $(BUILD)/checks
CHECK_MODELS := $(CHECKS)/models
CHECK_BANK_LIB := $(LIB_DIR)/fakeram_256x64.lib
CHECK_TILE_VIEW = $(BUILD)/sfg_tile/abstract/sfg_tile$(if $(filter shift,$(2)),_shift)_$(1).lib

.PHONY: checks scan-shift scan-shift-tile scan-shift-top scan-capture xcheck flat-timing

checks: scan-shift xcheck flat-timing

include tools/checks.mk

# Latest database of each level, routed or else placed
level_db = $(firstword $(wildcard $(BUILD)/$(1)/final.odb) $(BUILD)/$(1)/placed.odb)
level_routed = $(if $(wildcard $(BUILD)/$(1)/final.odb),1,0)

# Export each level's netlist and parasitics
$(CHECKS)/sfg_tile/netlist.v: $(call level_db,sfg_tile)
	$(call check_export,$<,$(@D),$(call level_routed,sfg_tile),$(SLOW_LIBS))

$(CHECKS)/sfg_top/netlist.v: $(call level_db,sfg_top) $(call CHECK_TILE_VIEW,slow)
	$(call check_export,$<,$(@D),$(call level_routed,sfg_top),$(SLOW_LIBS) $(CHECK_BANK_LIB) $(call CHECK_TILE_VIEW,slow))

SCAN_TILE_NETLIST ?= $(CHECKS)/sfg_tile/netlist.v

# Give SCAN_TOP_DB to check another top database than the level's own, such as the ECO's
SCAN_TOP_DB ?= $(call level_db,sfg_top)
ifeq ($(SCAN_TOP_DB),$(call level_db,sfg_top))
SCAN_TOP_NETLIST ?= $(CHECKS)/sfg_top/netlist.v
else
SCAN_TOP_NETLIST ?= $(CHECKS)/scan_top_db/netlist.v

$(CHECKS)/scan_top_db/netlist.v: $(SCAN_TOP_DB) $(call CHECK_TILE_VIEW,slow)
	$(call check_export,$<,$(@D),$(if $(filter %final.odb,$<),1,0),$(SLOW_LIBS) $(CHECK_BANK_LIB) $(call CHECK_TILE_VIEW,slow))
endif

# Cell models
# The kit models only its regular threshold cells, so the other thresholds get renamed copies, which have the same function.
CHECK_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_THRESHOLDS := L SL
CHECK_CELL_MODELS := $(CHECK_KIT_MODELS) \
  $(foreach vt,$(CHECK_THRESHOLDS),$(foreach model,$(CHECK_KIT_MODELS),$(CHECK_MODELS)/$(basename $(notdir $(model)))_$(vt).v))
CHECK_OWN_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv

$(CHECK_MODELS)/%_L.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_MODELS)/%_SL.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Shift through every tile chain
SCAN_BENCH := tests/scan/scan_chain_check.sv

scan-shift: scan-shift-tile scan-shift-top scan-capture

scan-shift-tile: $(SCAN_TILE_NETLIST) $(CHECK_CELL_MODELS)
	mkdir -p $(CHECKS)/scan_tile
	tclsh scripts/scan_shift.tcl sfg_tile $(SCAN_TILE_NETLIST) $(SCAN_TILE_NETLIST) $(CHECKS)/scan_tile/chains.args
	$(call check_sources,$(CHECK_OWN_MODELS) $(SCAN_TILE_NETLIST) $(SCAN_BENCH) tests/scan/scan_tile_tb.sv,$(CHECK_CELL_MODELS),$(CHECKS)/scan_tile/chains.args,$(CHECKS)/scan_tile/sources.f)
	$(call check_simulate,scan_tile_tb,$(CHECKS)/scan_tile/sources.f,$(CHECKS)/scan_tile/simulation.log)

# Shift through every top chain, with the tile netlist in each tile
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(CHECK_CELL_MODELS)
	mkdir -p $(CHECKS)/scan_top
	tclsh scripts/scan_shift.tcl sfg_top $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(CHECKS)/scan_top/chains.args
	$(call check_sources,$(CHECK_OWN_MODELS) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BENCH) tests/scan/scan_top_tb.sv,$(CHECK_CELL_MODELS),$(CHECKS)/scan_top/chains.args,$(CHECKS)/scan_top/sources.f)
	$(call check_simulate,scan_top_tb,$(CHECKS)/scan_top/sources.f,$(CHECKS)/scan_top/simulation.log)

# One capture cycle on the top between two loads, with the tile netlist in each tile.
# Give SCAN_GATE_READS_TILE=0 where the engine clock gates read top registers only, as from release 1.1.
SCAN_CAPTURE := $(CHECKS)/scan_capture
SCAN_CAPTURE_BENCH := tests/scan/scan_capture_chain.sv tests/scan/scan_capture_top_tb.sv
SCAN_GATE_READS_TILE ?= 1

scan-capture: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(CHECK_CELL_MODELS)
	rm -rf $(SCAN_CAPTURE)
	mkdir -p $(SCAN_CAPTURE)
	tclsh tests/scan/scan_capture.tcl plan $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_GATE_READS_TILE) $(SCAN_CAPTURE) | tee $(SCAN_CAPTURE)/plan.log
	$(call check_sources,$(CHECK_OWN_MODELS) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_CAPTURE_BENCH),$(CHECK_CELL_MODELS),$(SCAN_CAPTURE)/capture.args,$(SCAN_CAPTURE)/sources.f)
	$(call check_simulate,scan_capture_top_tb,$(SCAN_CAPTURE)/sources.f,$(SCAN_CAPTURE)/simulation.log)
	tclsh tests/scan/scan_capture.tcl verdict $(SCAN_CAPTURE) | tee $(SCAN_CAPTURE)/verdict.log

# Simulate the top from an unknown start
XCHECK_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
XCHECK_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)

xcheck: $(XCHECK_TOP_NETLIST) $(XCHECK_TILE_NETLIST) $(CHECK_CELL_MODELS)
	mkdir -p $(CHECKS)/xcheck
	$(call check_sources,$(CHECK_OWN_MODELS) $(XCHECK_TILE_NETLIST) $(XCHECK_TOP_NETLIST) tests/xcheck/xcheck_top_tb.sv,$(CHECK_CELL_MODELS),,$(CHECKS)/xcheck/sources.f)
	$(call check_simulate,xcheck_top_tb,$(CHECKS)/xcheck/sources.f,$(CHECKS)/xcheck/simulation.log)

# Time the top flat and on the tile's views, one corner and mode a session
FLAT_SDC = constraints/sfg_top$(GRADE_SUFFIX).$(1).sdc
FLAT_SESSIONS := $(foreach view,flat views,$(foreach corner,slow fast,$(foreach mode,func shift,$(view).$(corner).$(mode))))
FLAT_TOP_ROUTED := $(call level_routed,sfg_top)

flat-timing: $(FLAT_SESSIONS:%=$(CHECKS)/flat/%.log)
	tclsh scripts/flat_timing_summary.tcl $^ | tee $(CHECKS)/flat/summary.txt

$(CHECKS)/flat/%.log: $(CHECKS)/sfg_top/netlist.v $(CHECKS)/sfg_tile/netlist.v FORCE
	mkdir -p $(@D)
	$(call check_flat_timing,$(subst ., ,$*),$@)
