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
METAL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_DFFHQNH2V2X.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_DFFHQNV2X.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_DFFHQNV4X.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_DFHV2X.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SFG_TILE_LEF)

.PHONY: metal metal-layout metal-timing metal-view metal-checks metal-power metal-handoff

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

# Changed nets routed alone
$(METAL_OUT)/routed.def: $(METAL_OUT)/patched.def
	ECO_LEFS='$(METAL_LEFS)' ECO_OUT=$(abspath $(@D)) \
	  $(call layout_script,flow/metal/route_changed.tcl,$(METAL_BASE)/final.odb,$(@D)/route.log)

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_OUT)/routed.def
	mkdir -p $(@D)
	python3 flow/metal/splice_def.py $(METAL_OUT)/patched.def $(METAL_OUT)/routed.def $(METAL_OUT)/changed_nets.txt $(METAL_OUT)/spliced.def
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
$(METAL_B)/flag_timing_%.txt: STAGE_SDC = $(METAL_B)/final.sdc
$(METAL_B)/flag_timing_%.txt: STAGE_NAME = $*
$(METAL_B)/flag_timing_%.txt: $(METAL_B)/metal.done scripts/metal_timing.tcl
	FLAG_GROUP=$(METAL_GROUP) $(call layout_script,scripts/metal_timing.tcl,$(METAL_B)/final.odb,$@.log)
