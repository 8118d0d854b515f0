# Sackville-SFG build

LEVEL ?= sfg_tile
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

# A build variant, the speed grade (GRADE=1200) or the low-power build
# (GRADE=lp), builds a level under the name LEVEL_GRADE (sfg_tile_1200,
# sfg_tile_lp), with its own constraints, settings and build folder, from the
# patched copy of release 1.1 that the release build holds
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
# The top of release 1.5 sits on the tile of the 1.4 base
TILE_GRADE_SUFFIX := $(if $(filter clk,$(GRADE)),_spare,$(GRADE_SUFFIX))
LEVEL_NAME := $(LEVEL)$(GRADE_SUFFIX)

BUILD ?= build
BASE_BUILD ?= $(BUILD)
ECO := $(BASE_BUILD)/eco
ECO_SRC := $(ECO)/src
B := $(BUILD)/$(LEVEL)
SYNTH_DIR := $(B)/synth
FLOW_WORK := $(B)/flow
RESULTS := $(FLOW_WORK)/results/asap7/$(LEVEL_NAME)/base
REPORTS := $(FLOW_WORK)/reports/asap7/$(LEVEL_NAME)/base
STAMPS := $(B)/stamps

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place equiv equiv-routed cts route gds abstract image clean

# RTL of each level
TILE_RTL := rtl/sfg_pkg.sv rtl/sfg_clock_gate.sv rtl/sfg_engine_ctrl.sv \
  rtl/sfg_initializer.sv rtl/sfg_residual.sv rtl/sfg_backproj.sv rtl/sfg_tile.sv
TOP_RTL := rtl/sfg_pkg.sv rtl/sfg_clock_gate.sv rtl/sfg_sync.sv rtl/sfg_reset_sync.sv \
  rtl/sfg_sram_256x64.sv rtl/sfg_distributor.sv rtl/sfg_scheduler.sv rtl/sfg_merge.sv \
  rtl/sfg_ring.sv rtl/sfg_ring_core.sv rtl/sfg_tile.sv rtl/sfg_top.sv

RTL_ROOT := $(if $(GRADE),$(ECO_SRC)/)

ifeq ($(LEVEL),sfg_tile)
RTL ?= $(addprefix $(RTL_ROOT),$(TILE_RTL))
RESETS := core_rst
else ifeq ($(LEVEL),sfg_top)
RTL ?= $(addprefix $(RTL_ROOT),$(TOP_RTL))
RESETS := core_rst_n ring_rst_n
BLACKBOXES := sfg_tile
MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
MACRO_VIEWS = $(SFG_TILE_LEF) $(SFG_TILE_SLOW_LIB) $(SFG_TILE_FAST_LIB)
else
$(error LEVEL must be sfg_tile or sfg_top)
endif

# Tile abstract and GDS that the top reads, from the same build folder
export SFG_TILE_LEF := $(abspath $(BUILD)/sfg_tile/abstract/sfg_tile.lef)
export SFG_TILE_SLOW_LIB := $(abspath $(BUILD)/sfg_tile/abstract/sfg_tile_slow.lib)
export SFG_TILE_FAST_LIB := $(abspath $(BUILD)/sfg_tile/abstract/sfg_tile_fast.lib)
export SFG_TILE_GDS := $(abspath $(BUILD)/sfg_tile/final.gds)

SDC ?= constraints/$(LEVEL_NAME).func.sdc
# The layout reads the modes func and shift; capture is timed on the finished layout only
LEVEL_SDCS := $(filter-out %.capture.sdc,$(wildcard constraints/$(LEVEL_NAME).*.sdc))
MODE_SDCS := $(wildcard constraints/$(LEVEL_NAME).*.sdc)
FLOW_SDC ?= $(firstword $(wildcard flow/$(LEVEL_NAME)/constraints.sdc) $(SDC))
SDC_HELPER_DIR := /opt/signoff

# Kit libraries, in regular and low threshold
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# Synthesis maps to regular and low threshold cells alone. The speed grade's
# repair also takes super-low threshold cells, so every session that reads its
# layouts loads those too. The low-power build keeps to the two of release 1.0.
SYNTH_THRESHOLDS := RVT LVT
GRADE_THRESHOLDS_1200 := SLVT
THRESHOLDS := $(SYNTH_THRESHOLDS) $(GRADE_THRESHOLDS_$(GRADE))
kit_libs = $(foreach vt,$(if $(2),$(2),$(THRESHOLDS)), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SYNTH_LIBS := $(call kit_libs,SS,$(SYNTH_THRESHOLDS))
SLOW_LIBS := $(call kit_libs,SS)
LIBS_slow := $(SLOW_LIBS)
LIBS_typical := $(call kit_libs,TT)
LIBS_fast := $(call kit_libs,FF)
STAGE_LIBS = $(SLOW_LIBS)

# Flops map to DFFHQN, whose scan twin SDFH the floorplan swaps in.
# Clock gates are the one cell that the RTL wrapper uses.
CLOCK_GATE := ICGx1_ASAP7_75t_R
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(KIT_DONT_USE) DFFHQx4* DFFASRHQN* DFFL* SDF* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L
# The low-power build lets synthesis put more register bits behind one clock
# gate, and lets the tree size the regular threshold gates to drive them, so
# that each gate drives its flops with no leaf buffer behind it
GRADE_DONT_USE_GATES_base := ICG*
GRADE_DONT_USE_GATES_1200 := ICG*
GRADE_DONT_USE_GATES_lp := ICG*_ASAP7_75t_L ICG*DC_ASAP7_75t_R
GRADE_GATE_MAX_BITS_lp_sfg_tile := 32
# The spare-cell base of release 1.4 is the low-power build with spare cells
GRADE_DONT_USE_GATES_spare := $(GRADE_DONT_USE_GATES_lp)
GRADE_GATE_MAX_BITS_spare_sfg_tile := $(GRADE_GATE_MAX_BITS_lp_sfg_tile)
# The top of release 1.5 takes the low-power build's gates, and puts each
# enable's register bits behind one synthesized gate, up to 64, where the
# default split them into gates of six
GRADE_DONT_USE_GATES_clk := $(GRADE_DONT_USE_GATES_lp)
GRADE_GATE_MAX_BITS_clk_sfg_top := 64
SYNTH_GATE_MAX_BITS := $(GRADE_GATE_MAX_BITS_$(GRADE)_$(LEVEL))
LAYOUT_DONT_USE := $(KIT_DONT_USE) SDF* $(GRADE_DONT_USE_GATES_$(or $(GRADE),base)) DFFHQx4*

include tools/tools.mk

# Rewrite a stamp only when the digest of its inputs changes, so that a
# fresh checkout with new file dates rebuilds nothing
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

ROUTING_LAYERS = $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/$(LEVEL)/config.mk)-$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/$(LEVEL)/config.mk)

# Stage inputs: the level's settings and constraints, the output of the stage
# before, and the hooks whose names begin with the stage's name (floorplan*.tcl,
# place*.tcl ..). Every stage reads the constraints again, so each counts them.
# A variant's settings include the level's own, and its hooks add to the level's
# The spare-cell base also takes the low-power build's settings and hooks, and
# the top of release 1.5 those of the spare-cell base as well
LP_BASED := $(filter lp spare clk,$(GRADE))
SPARE_BASED := $(filter spare clk,$(GRADE))
FLOW_SETTINGS := flow/$(LEVEL_NAME)/config.mk $(if $(GRADE),flow/$(LEVEL)/config.mk) $(if $(SPARE_BASED),flow/$(LEVEL)_lp/config.mk) \
  $(if $(filter clk,$(GRADE)),flow/$(LEVEL)_spare/config.mk)
# The procedures that the hooks source count as hooks of every stage
stage_hooks = $(sort $(wildcard flow/$(LEVEL)/$(1)*.tcl flow/common/$(1)*.tcl $(if $(GRADE),flow/$(LEVEL_NAME)/$(1)*.tcl flow/grade/$(1)*.tcl) \
  $(if $(LP_BASED),flow/lp/$(1)*.tcl) $(if $(SPARE_BASED),flow/$(LEVEL)_lp/$(1)*.tcl flow/spare/$(1)*.tcl) \
  $(if $(filter clk,$(GRADE)),flow/$(LEVEL)_spare/$(1)*.tcl flow/clk/$(1)*.tcl $(if $(filter cts route final,$(1)),flow/clk/clock_*.tcl tools/clock_procs.tcl))) \
  tools/layout_procs.tcl)

# A variant takes its pins from the routed level of release 1.0, so that it drops into the same place
ifneq ($(GRADE),)
export PIN_START_DEF := $(abspath $(BASE_BUILD)/$(LEVEL)/final.def)
endif

# Synthesis
synth: $(B)/synth.v

$(STAMPS)/synth: $(if $(GRADE),$(ECO_SRC)/applied) FORCE
	$(call stamp,$(RTL) $(SDC) $(LEVEL_SDCS) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(BLACKBOXES) $(SYNTH_GATE_MAX_BITS))

$(B)/synth.v: $(STAMPS)/synth
	$(synthesize)
	cp $(SYNTH_DIR)/synth.v $@

# Floorplan, with pins, taps, grid and scan flops
floorplan: $(B)/floorplan.odb

$(STAMPS)/floorplan: $(B)/synth.v FORCE
	$(call stamp,$(B)/synth.v $(LEVEL_SDCS) $(FLOW_SDC) $(FLOW_SETTINGS) $(MACRO_VIEWS) $(PIN_START_DEF) $(call stage_hooks,floorplan),$(LAYOUT_DONT_USE))

$(B)/floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(B)/synth.v $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(RESULTS)/1_2_yosys.sdc
	$(call layout_flow,do-1_synth do-floorplan)
	cp $(RESULTS)/2_floorplan.odb $@

# Placement, with the scan chains stitched after a first global placement
place: $(B)/placed.def

$(STAMPS)/place: $(B)/floorplan.odb FORCE
	$(call stamp,$(B)/floorplan.odb $(LEVEL_SDCS) $(FLOW_SDC) $(FLOW_SETTINGS) $(call stage_hooks,place),)

$(B)/placed.odb: $(STAMPS)/place
	$(call layout_flow,do-place)
	cp $(RESULTS)/3_place.odb $@

$(B)/placed.def: STAGE_SDC = $(RESULTS)/3_place.sdc
$(B)/placed.def: STAGE_NAME = placed
$(STAMPS)/placed_report: $(B)/placed.odb FORCE
	$(call stamp,$(B)/placed.odb flow/common/report_stage.tcl,)

$(B)/placed.def: $(STAMPS)/placed_report
	$(call layout_script,flow/common/report_stage.tcl,$(B)/placed.odb,$(B)/placed.rpt)

# Equivalence of the placed and of the routed netlist with the RTL
EQUIV_DIR := $(B)/equiv
ROUTED_EQUIV_DIR := $(B)/equiv_routed
equiv: $(EQUIV_DIR)/pass
equiv-routed: $(ROUTED_EQUIV_DIR)/pass

$(STAMPS)/equiv: $(B)/placed.odb FORCE
	$(call stamp,$(B)/placed.odb $(RTL) $(wildcard tools/equiv_*.tcl),)

$(EQUIV_DIR)/pass: $(STAMPS)/equiv
	$(call prove_equivalence,$(B)/placed.odb,$(EQUIV_DIR))
	touch $@

$(STAMPS)/equiv_routed: $(B)/final.gds FORCE
	$(call stamp,$(B)/final.odb $(RTL) $(wildcard tools/equiv_*.tcl),)

$(ROUTED_EQUIV_DIR)/pass: $(STAMPS)/equiv_routed
	$(call prove_equivalence,$(B)/final.odb,$(ROUTED_EQUIV_DIR))
	touch $@

# Clock tree
cts: $(B)/cts.odb

$(STAMPS)/cts: $(B)/placed.odb FORCE
	$(call stamp,$(B)/placed.odb $(LEVEL_SDCS) $(FLOW_SDC) $(FLOW_SETTINGS) $(call stage_hooks,cts),)

$(B)/cts.odb: $(STAMPS)/cts
	$(call layout_flow,do-cts)
	cp $(RESULTS)/4_cts.odb $@

# Routing
route: $(B)/route.odb

$(STAMPS)/route: $(B)/cts.odb FORCE
	$(call stamp,$(B)/cts.odb $(LEVEL_SDCS) $(FLOW_SDC) $(FLOW_SETTINGS) $(call stage_hooks,route),)

$(B)/route.odb: $(STAMPS)/route
	$(call layout_flow,do-route)
	cp $(RESULTS)/5_route.odb $@

# Final database, DEF and GDS
gds: $(B)/final.gds

$(STAMPS)/final: $(B)/route.odb FORCE
	$(call stamp,$(B)/route.odb $(LEVEL_SDCS) $(FLOW_SDC) $(FLOW_SETTINGS) $(call stage_hooks,final),)

$(B)/final.gds: $(STAMPS)/final
	$(call layout_flow,do-finish do-gds)
	cp $(RESULTS)/6_final.odb $(B)/final.odb
	cp $(RESULTS)/6_final.def $(B)/final.def
	cp $(RESULTS)/6_final.v $(B)/final.v
	cp $(RESULTS)/6_final.sdc $(B)/final.sdc
	cp $(RESULTS)/6_final.gds $@

# Abstract: LEF and one timing view per corner, each in a session of its own
ABSTRACT_SDC := constraints/$(LEVEL_NAME).abstract.sdc
SHIFT_VIEW_SDC := constraints/sfg_tile_shift_view.sdc
abstract: $(B)/abstract/$(LEVEL).lef

$(B)/abstract/$(LEVEL).lef: $(foreach corner,slow typical fast,$(B)/abstract/$(LEVEL)_$(corner).lib $(B)/abstract/$(LEVEL)_shift_$(corner).lib)
	test -s $@

# The session of each corner writes the view of mode shift too
$(B)/abstract/$(LEVEL)_shift_%.lib: $(B)/abstract/$(LEVEL)_%.lib
	test -s $@

$(B)/abstract/$(LEVEL)_%.lib: STAGE_SDC = $(ABSTRACT_SDC)
$(B)/abstract/$(LEVEL)_%.lib: STAGE_NAME = $*
$(B)/abstract/$(LEVEL)_%.lib: STAGE_LIBS = $(LIBS_$*)
$(STAMPS)/abstract: $(B)/final.gds FORCE
	$(call stamp,$(B)/final.odb $(LEVEL_SDCS) $(SHIFT_VIEW_SDC) flow/common/abstract.tcl,$(if $(GRADE),$(THRESHOLDS)))

$(B)/abstract/$(LEVEL)_%.lib: $(STAMPS)/abstract
	mkdir -p $(@D)
	$(call layout_script,flow/common/abstract.tcl,$(B)/final.odb,$(B)/abstract/$*.log)

# Layout picture of the routed level
IMAGE := doc/images/$(LEVEL_NAME).png
IMAGE_MACRO_LEFS ?= $(if $(filter sfg_top,$(LEVEL)),$(BUILD)/sfg_tile/abstract/sfg_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef)
IMAGE_WIDTH ?= $(if $(filter sfg_top,$(LEVEL)),480,600)
image: $(IMAGE)

$(IMAGE): $(B)/final.gds
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	IMAGE_DEF=$(abspath $(B)/final.def) \
	IMAGE_MACRO_LEFS='$(IMAGE_MACRO_LEFS)' \
	IMAGE_PNG=$(abspath $@) \
	IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  openroad -no_init -exit flow/common/image.tcl

clean:
	rm -rf $(B)

# Own checks beside the sign-off command
include mk/checks.mk

# Model check and testbench in the simulator
include mk/sim.mk

# Proofs that the surviving mutants do not reach the ports
include mk/mutants.mk

# Standard-cell power at each load
include mk/power.mk

# Clock gating and threshold census
include mk/census.mk

# Bank leads and engine clock gates
include mk/clocks.mk

# Channel clocks at the tiles' port registers
include mk/channel.mk

# Clearance of the ruled clock nets and the clock report
include mk/clock_net.mk

# Hand-off views
include mk/handoff.mk

# Release 1.1 ECO
include mk/eco.mk

# Release 1.2 speed grade
include mk/grade.mk

# Release 1.3 low-power build
include mk/lp.mk

# Release 1.4 spare-cell base
include mk/spare.mk

# Release 1.4 metal revision
include mk/metal.mk

# Release 1.5 top
include mk/clk.mk

# Gap paths, hold buffers by cause and threshold share of a build's levels
include mk/grade_report.mk

# Rebuild and sign-off of every level
include mk/signoff.mk
