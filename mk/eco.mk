# Release 1.1: the engine clock gate change as an ECO on the routed 1.0 top
#
# The RTL and testbench of 1.0 stay as committed. The patches in eco/ are
# applied to a copy of the project in $(ECO_SRC); the patched RTL is
# synthesized into $(BUILD)/sfg_top_eco, and the ECO script changes the routed
# 1.0 top database into the 1.1 top.

ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPY := Makefile mk tools rtl tb model sim tests constraints flow scripts designs
ECO_COPY_FILES := $(shell find $(ECO_COPY) -type f 2>/dev/null)

.PHONY: eco-src eco-bench

# Patched copy of the project
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_COPY_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPY) | tar -xf - -C $(ECO_SRC)
	for p in $(ECO_PATCHES); do echo "applying $$p"; patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

# Every bench run on the patched RTL
eco-bench: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC) bench BUILD=$(abspath $(ECO))/build NUM_CORES=$(NUM_CORES)

# Synthesis of the patched top, which the ECO copies its changed logic from
ECO_B := $(BUILD)/sfg_top_eco
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_SRC)/applied
	$(MAKE) synth LEVEL=sfg_top B=$(ECO_B) RTL='$(ECO_RTL)'

# The ECO on the routed 1.0 top, then the flow's final report and GDS merge
ECO_START := $(BUILD)/sfg_top/final.odb
ECO_RESULTS := $(ECO_B)/flow/results/asap7/sfg_top/base
START_RESULTS := $(BUILD)/sfg_top/flow/results/asap7/sfg_top/base

.PHONY: eco eco-layout
eco: eco-synth
	$(MAKE) eco-layout LEVEL=sfg_top B=$(ECO_B)

eco-layout: $(ECO_B)/eco.done

$(ECO_B)/stamps/eco: FORCE
	$(call stamp,$(ECO_START) $(ECO_B)/synth.v flow/sfg_top_eco/eco.tcl,)

$(ECO_RESULTS)/6_1_fill.odb: STAGE_SDC = $(BUILD)/sfg_top/final.sdc
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_B)/stamps/eco
	mkdir -p $(@D)
	ECO_NETLIST=$(abspath $(ECO_B)/synth.v) \
	ECO_SLOW_LIBS='$(LIBS_slow) $(SFG_TILE_SLOW_LIB) $(MACRO_LIBS)' \
	ECO_FAST_LIBS='$(LIBS_fast) $(SFG_TILE_FAST_LIB) $(MACRO_LIBS)' \
	ECO_RESULTS=$(abspath $(@D)) \
	ECO_DONT_USE='$(LAYOUT_DONT_USE)' \
	  $(call layout_script,flow/sfg_top_eco/eco.tcl,$(ECO_START),$(ECO_B)/eco.log)
	cp $(START_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	cp $(START_RESULTS)/6_final.sdc $(@D)/6_final.sdc

# The level's own rules name $(B)/final.*, so the ECO's results are copied there by this one
$(ECO_B)/eco.done: $(ECO_RESULTS)/6_1_fill.odb
	$(call layout_flow,do-6_report do-gds)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_B)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_B)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_B)/final.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_B)/final.sdc
	cp $(ECO_RESULTS)/6_final.gds $(ECO_B)/final.gds
	touch $@

# The own checks, census, power and hand-off views of the ECO top. A view
# folder links the ECO top as sfg_top beside the tile, so that the levels'
# own rules read it.
ECO_VIEW := $(ECO)/view

# The view folder's levels are built already. Their stamps name the real
# folders, so make is told to take their results as they are, and never to
# rebuild a level through the view.
ECO_AS_BUILT := $(foreach file,sfg_tile/final.gds sfg_tile/abstract/sfg_tile.lef \
  sfg_tile/abstract/sfg_tile_slow.lib sfg_tile/abstract/sfg_tile_typical.lib \
  sfg_tile/abstract/sfg_tile_fast.lib sfg_tile/abstract/sfg_tile_shift_slow.lib \
  sfg_tile/abstract/sfg_tile_shift_typical.lib sfg_tile/abstract/sfg_tile_shift_fast.lib \
  sfg_top/final.gds sfg_top/synth.v,-o $(ECO_VIEW)/$(file))

.PHONY: eco-view eco-checks eco-power eco-handoff
eco-view:
	mkdir -p $(ECO_VIEW)
	ln -sfn ../../sfg_top_eco $(ECO_VIEW)/sfg_top
	ln -sfn ../../sfg_tile $(ECO_VIEW)/sfg_tile

eco-checks: eco-view
	$(MAKE) checks census BUILD=$(ECO_VIEW) SCAN_GATE_READS_TILE=0 $(ECO_AS_BUILT)

eco-power: eco-view
	$(MAKE) power BUILD=$(ECO_VIEW) POWER_TOP_CONFIG=signoff/sfg_top_eco.toml $(ECO_AS_BUILT)

eco-handoff: eco-view
	$(MAKE) handoff handoff-check view-check LEVEL=sfg_top BUILD=$(ECO_VIEW) $(ECO_AS_BUILT)
