# Release 1.4: the window-start flag as a metal-only change on the routed base top

METAL_PATCHES := eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch
METAL := $(BASE_BUILD)/metal
METAL_SRC := $(METAL)/src

.PHONY: metal-src metal-bench metal-synth

# Apply the patches in order to a second copy, made from the release 1.1 copy
# without its stamp. Releases 1.1 to 1.3 read the first copy alone, so they
# keep building as released.
metal-src: $(METAL_SRC)/applied

$(METAL_SRC)/applied: $(ECO_SRC)/applied $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	tar -cf - -C $(ECO_SRC) --exclude=./applied . | tar -xf - -C $(METAL_SRC)
	for p in $(METAL_PATCHES); do echo "applying $$p"; patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

# Run every bench run on the patched copy
metal-bench: $(METAL_SRC)/applied
	$(MAKE) -C $(METAL_SRC) bench BUILD=$(abspath $(METAL))/build NUM_CORES=$(NUM_CORES)

# Synthesize the patched top with the settings of the base top, whose spare
# cells take the mapping of the change
METAL_RTL := $(addprefix $(METAL_SRC)/,$(TOP_RTL))

metal-synth: $(METAL_SRC)/applied
	$(MAKE) synth LEVEL=sfg_top GRADE=spare BUILD=$(BUILD)/spare BASE_BUILD=$(BUILD) B=$(BUILD)/spare/sfg_top_metal RTL='$(METAL_RTL)'

# The change as a metal-only ECO on the routed base top: the plan from the
# patched synthesis, the pin edits on the spare group, the changed nets routed
# with every other wire held, and the flow's final report and GDS merge
METAL_B := $(BASE_BUILD)/spare/sfg_top_metal
METAL_BASE := $(BASE_BUILD)/spare/sfg_top
METAL_OUT := $(METAL_B)/eco
METAL_RESULTS := $(METAL_B)/flow/results/asap7/sfg_top_spare/base
METAL_BASE_RESULTS := $(METAL_BASE)/flow/results/asap7/sfg_top_spare/base
METAL_MAKE = $(MAKE) GRADE=spare BUILD=$(BUILD)/spare BASE_BUILD=$(BUILD) LEVEL=sfg_top B=$(METAL_B)
METAL_GROUP := spare_merge_out_0
# Room in um round each used spare cell, and the layers, on which other nets
# are routed again so that the router can reach the cell's pins
METAL_PIN_ROOM := 0.1
METAL_PIN_LAYERS := M1 M2
METAL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SFG_TILE_LEF)

.PHONY: metal metal-layout metal-timing metal-view metal-checks metal-power metal-hold-report metal-handoff \
  metal-spare-report metal-gate-cells

metal: metal-synth
	$(METAL_MAKE) metal-layout

metal-layout: $(METAL_B)/metal.done

$(METAL_B)/stamps/metal: FORCE
	$(call stamp,$(METAL_BASE)/final.odb $(METAL_BASE)/final.def $(METAL_B)/synth.v $(wildcard flow/metal/*),$(METAL_GROUP))

# Plan and pin edits
$(METAL_OUT)/patched.def: $(METAL_B)/stamps/metal
	mkdir -p $(@D)
	python3 flow/metal/plan_eco.py --synth $(METAL_B)/synth.v --layout $(METAL_BASE)/final.v \
	  --def $(METAL_BASE)/final.def --register u_merge.out_first --group $(METAL_GROUP) --port 'out_data[15]' \
	  --plan $(@D)/plan.tcl --report $(@D)/plan.txt $(call kit_libs,SS,RVT LVT)
	ECO_PLAN=$(abspath $(@D))/plan.tcl ECO_OUT=$(abspath $(@D)) \
	  $(call layout_script,flow/metal/eco.tcl,$(METAL_BASE)/final.odb,$(@D)/eco.log)

# Changed nets routed alone, or where held wires wall in a used spare cell's
# pin, with the other nets on the pin layers over the used cells routed again too
$(METAL_OUT)/routed.def: $(METAL_OUT)/patched.def
	ECO_LEFS='$(METAL_LEFS)' ECO_OUT=$(abspath $(@D)) ECO_PIN_ROOM=$(METAL_PIN_ROOM) ECO_PIN_LAYERS= \
	  $(call layout_script,flow/metal/route_changed.tcl,$(METAL_BASE)/final.odb,$(@D)/route.log) || \
	ECO_LEFS='$(METAL_LEFS)' ECO_OUT=$(abspath $(@D)) ECO_PIN_ROOM=$(METAL_PIN_ROOM) ECO_PIN_LAYERS='$(METAL_PIN_LAYERS)' \
	  $(call layout_script,flow/metal/route_changed.tcl,$(METAL_BASE)/final.odb,$(@D)/route_released.log)

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_OUT)/routed.def
	mkdir -p $(@D)
	python3 flow/metal/splice_def.py $(METAL_OUT)/patched.def $(METAL_OUT)/routed.def $(METAL_OUT)/routed_nets.txt $(METAL_OUT)/spliced.def
	ECO_LEFS='$(METAL_LEFS)' ECO_OUT=$(abspath $(METAL_OUT)) ECO_DB=$(abspath $@) \
	  $(call layout_script,flow/metal/load_def.tcl,$(METAL_BASE)/final.odb,$(METAL_OUT)/load.log)
	cp $(METAL_BASE_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	cp $(METAL_BASE_RESULTS)/6_final.sdc $(@D)/6_final.sdc

# The level's own rules name $(B)/final.*, so the results are copied there
$(METAL_B)/metal.done: $(METAL_RESULTS)/6_1_fill.odb
	$(call layout_flow,do-6_report do-gds)
	for suffix in odb def v sdc gds; do cp $(METAL_RESULTS)/6_final.$$suffix $(METAL_B)/final.$$suffix; done
	touch $@

# Setup and hold of the flag's D path and port path at both corners
metal-timing:
	$(METAL_MAKE) $(METAL_B)/flag_timing_slow.txt $(METAL_B)/flag_timing_fast.txt

$(METAL_B)/flag_timing_%.txt: STAGE_LIBS = $(LIBS_$*) $(if $(filter fast,$*),$(SFG_TILE_FAST_LIB),$(SFG_TILE_SLOW_LIB))
$(METAL_B)/flag_timing_%.txt: STAGE_SDC = constraints/sfg_top_spare.func.sdc
$(METAL_B)/flag_timing_%.txt: STAGE_NAME = $*
$(METAL_B)/flag_timing_%.txt: $(METAL_B)/metal.done scripts/metal_timing.tcl
	FLAG_GROUP=$(METAL_GROUP) $(call layout_script,scripts/metal_timing.tcl,$(METAL_B)/final.odb,$@.log)

# The own checks, census, clock reports, power and hand-off views of the metal
# revision. A view folder links it as sfg_top beside the base tile, so that the
# levels' own rules read it, and make takes their results as they are.
METAL_VIEW := $(BASE_BUILD)/metal/view
METAL_AS_BUILT := $(foreach file,sfg_tile/final.gds sfg_tile/abstract/sfg_tile.lef \
  sfg_tile/abstract/sfg_tile_slow.lib sfg_tile/abstract/sfg_tile_typical.lib \
  sfg_tile/abstract/sfg_tile_fast.lib sfg_tile/abstract/sfg_tile_shift_slow.lib \
  sfg_tile/abstract/sfg_tile_shift_typical.lib sfg_tile/abstract/sfg_tile_shift_fast.lib \
  sfg_top/final.gds sfg_top/synth.v,-o $(METAL_VIEW)/$(file))
METAL_VIEW_MAKE = $(MAKE) GRADE=spare BUILD=$(METAL_VIEW) BASE_BUILD=$(BASE_BUILD) $(METAL_AS_BUILT)

metal-view:
	mkdir -p $(METAL_VIEW)
	ln -sfn ../../spare/sfg_top_metal $(METAL_VIEW)/sfg_top
	ln -sfn ../../spare/sfg_tile $(METAL_VIEW)/sfg_tile

metal-checks: metal-gate-cells
	$(METAL_VIEW_MAKE) checks census clocks channel-clocks SCAN_GATE_READS_TILE=0

metal-gate-cells: metal-view
	$(METAL_VIEW_MAKE) gate-cells LEVEL=sfg_top

metal-power: metal-view
	$(METAL_VIEW_MAKE) power power-groups POWER_TOP_CONFIG=signoff/sfg_top_metal.toml

metal-hold-report: metal-view
	$(METAL_VIEW_MAKE) grade-report

# Hand-off views, with the LEF held to the base top's footprint and pins
metal-handoff: metal-view
	$(METAL_VIEW_MAKE) -k handoff handoff-check lef-check view-check LEVEL=sfg_top \
	  LEF_REFERENCE=$(BASE_BUILD)/spare/sfg_top/final.def

# Spare report of the metal revision: in use are exactly the cells that the ECO connected
metal-spare-report:
	$(METAL_MAKE) spare-groups \
	  SPARE_IN_USE="$$(sed -n 's/^  \(spare_[^ :]*\) [A-Z].*_ASAP7_.*/\1/p' $(METAL_OUT)/eco_report.txt | tr '\n' ' ')"
