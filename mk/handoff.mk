# Hand-off views of a routed level: GDS, netlist, parasitics, constraints, and the tile's LEF and timing views

HANDOFF := $(B)/handoff
HANDOFF_LOGS := $(B)/handoff_logs
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# Write and compare the plain SDC of mode capture too, which the view check below leaves out
HANDOFF_SDC_MODES := $(HANDOFF_MODES) capture
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_SDCS := $(HANDOFF_RUNS:%=$(HANDOFF)/$(LEVEL).%.sdc)
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD)

# The tile's views go with it, and the top is timed on them
ifeq ($(LEVEL),sfg_tile)
HANDOFF_ABSTRACT := $(HANDOFF)/$(LEVEL).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).lib $(HANDOFF)/$(LEVEL)_shift_$(corner).lib)
HANDOFF_TILE_VIEWS :=
else
HANDOFF_ABSTRACT := $(HANDOFF)/$(LEVEL).lef
HANDOFF_TILE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/sfg_tile/abstract/sfg_tile_$(corner).lib)
endif
handoff_tile_view = $(if $(HANDOFF_TILE_VIEWS),$(BUILD)/sfg_tile/abstract/sfg_tile_$(1).lib)

.PHONY: handoff handoff-check view-check

handoff: $(HANDOFF)/$(LEVEL).gds $(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL).spef $(HANDOFF_SDCS) $(HANDOFF_ABSTRACT)
	ls -l $(HANDOFF)

$(HANDOFF)/$(LEVEL).gds: $(B)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(LEVEL).v: $(B)/final.gds
	mkdir -p $(@D)
	cp $(B)/final.v $@

ifeq ($(LEVEL),sfg_tile)
$(HANDOFF)/$(LEVEL).lef: $(B)/abstract/$(LEVEL).lef
	mkdir -p $(@D)
	cp $< $@
else
$(HANDOFF)/$(LEVEL).lef: STAGE_NAME = handoff
$(HANDOFF)/$(LEVEL).lef: $(B)/final.gds
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call layout_script,flow/common/handoff_lef.tcl,$(B)/final.odb,$(HANDOFF_LOGS)/lef.log)
	test -s $@
endif

# Footprint and pins against a reference block, such as the release that a speed grade replaces.
# A top is compared with the routed 1.0 top, whose footprint and pins the ECO top of release 1.1
# keeps (its frozen check), because make signoff builds that top before its streams start, while
# the ECO top is built in a stream of its own and may not yet exist when another stream gets here.
LEF_REFERENCE ?= $(if $(filter sfg_tile,$(LEVEL)),$(BASE_BUILD)/sfg_tile/abstract/sfg_tile.lef,$(BASE_BUILD)/sfg_top/final.def)

.PHONY: lef-check
lef-check: $(HANDOFF)/$(LEVEL).lef
	python3 scripts/lef_compare.py $< $(LEF_REFERENCE) --macro $(LEVEL)

$(HANDOFF)/$(LEVEL)_%.lib: $(B)/abstract/$(LEVEL).lef
	mkdir -p $(@D)
	cp $(B)/abstract/$(@F) $@

# Parasitics, one set for every corner
$(HANDOFF)/$(LEVEL).spef: STAGE_NAME = handoff
$(HANDOFF)/$(LEVEL).spef: $(B)/final.gds
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call layout_script,flow/common/handoff_spef.tcl,$(B)/final.odb,$(HANDOFF_LOGS)/spef.log)
	test -s $@

# Constraints of each mode and corner, with the port budgets' clock reference written out
$(HANDOFF)/$(LEVEL).%.sdc: STAGE_NAME = $*
$(HANDOFF)/$(LEVEL).%.sdc: STAGE_SDC = constraints/$(LEVEL_NAME).$(basename $*).sdc
$(HANDOFF)/$(LEVEL).%.sdc: STAGE_LIBS = $(LIBS_$(subst .,,$(suffix $*))) $(call handoff_tile_view,$(subst .,,$(suffix $*)))
$(HANDOFF)/$(LEVEL).%.sdc: $(B)/final.gds $(MODE_SDCS) scripts/handoff_sdc.tcl $(HANDOFF_TILE_VIEWS)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	  $(call layout_script,scripts/handoff_sdc.tcl,$(B)/final.odb,$(HANDOFF_LOGS)/$*.sdc.log)
	test -s $@

# Time the routed level once with the signed-off and once with the hand-off constraints of each mode and corner
HANDOFF_CHECK := $(B)/handoff_check

handoff-check: $(HANDOFF_RUNS:%=$(HANDOFF_CHECK)/%.signed) $(HANDOFF_RUNS:%=$(HANDOFF_CHECK)/%.handoff)
	@failed=0; \
	for run in $(HANDOFF_RUNS); do \
	  echo "== $(LEVEL) $$run"; \
	  tclsh scripts/timing_compare.tcl sdc $(HANDOFF_CHECK)/$$run.signed $(HANDOFF_CHECK)/$$run.handoff || failed=$$((failed + 1)); \
	done; \
	echo "$(LEVEL): $$failed of $(words $(HANDOFF_RUNS)) hand-off constraint sets differ"; \
	test $$failed -eq 0

$(HANDOFF_CHECK)/%.signed: STAGE_NAME = routed.$(subst .,,$(suffix $*))
$(HANDOFF_CHECK)/%.signed: STAGE_SDC = constraints/$(LEVEL_NAME).$(basename $*).sdc
$(HANDOFF_CHECK)/%.signed: STAGE_LIBS = $(LIBS_$(subst .,,$(suffix $*))) $(call handoff_tile_view,$(subst .,,$(suffix $*)))
$(HANDOFF_CHECK)/%.signed: $(B)/final.gds $(MODE_SDCS) scripts/timing_dump.tcl $(HANDOFF_TILE_VIEWS)
	mkdir -p $(@D)
	TIMING_DUMP=$(abspath $@) \
	  $(call layout_script,scripts/timing_dump.tcl,$(B)/final.odb,$@.log)

$(HANDOFF_CHECK)/%.handoff: STAGE_NAME = routed.$(subst .,,$(suffix $*))
$(HANDOFF_CHECK)/%.handoff: STAGE_SDC = $(HANDOFF)/$(LEVEL).$*.sdc
$(HANDOFF_CHECK)/%.handoff: STAGE_LIBS = $(LIBS_$(subst .,,$(suffix $*))) $(call handoff_tile_view,$(subst .,,$(suffix $*)))
$(HANDOFF_CHECK)/%.handoff: $(HANDOFF)/$(LEVEL).%.sdc scripts/timing_dump.tcl
	mkdir -p $(@D)
	TIMING_DUMP=$(abspath $@) \
	  $(call layout_script,scripts/timing_dump.tcl,$(B)/final.odb,$@.log)

# Time the tile and its timing view with the view's own constraints, one session a corner.
# At the top, time the paths across the tile boundary flat and on the tile's view of each mode instead.
# Both top sessions read the hand-off constraints, whose port budgets keep the signed-off clock
# reference. Read flat, the plain constraints would measure that reference over the tiles' registers
# too, which the views hide, and move every port budget of the flat session.
VIEW_CHECK := $(B)/view_check

ifeq ($(LEVEL),sfg_tile)
VIEW_PAIRS := $(foreach corner,$(HANDOFF_CORNERS),tile.$(corner):model.$(corner) tile.$(corner).shift:model.$(corner).shift)
else
VIEW_PAIRS := $(foreach corner,slow fast,$(foreach mode,$(HANDOFF_MODES),flat.$(corner).$(mode):views.$(corner).$(mode)))
endif

view-check: $(foreach pair,$(VIEW_PAIRS),$(addprefix $(VIEW_CHECK)/,$(subst :, ,$(pair))))
	@failed=0; \
	for pair in $(VIEW_PAIRS); do \
	  reference=$${pair%%:*}; candidate=$${pair##*:}; \
	  echo "== $(LEVEL) $$candidate against $$reference"; \
	  tclsh scripts/timing_compare.tcl views $(VIEW_CHECK)/$$reference $(VIEW_CHECK)/$$candidate || failed=$$((failed + 1)); \
	done; \
	echo "$(LEVEL): views off in $$failed of $(words $(VIEW_PAIRS)) comparisons"; \
	test $$failed -eq 0

ifeq ($(LEVEL),sfg_tile)
$(VIEW_CHECK)/%: STAGE_NAME = $*
$(VIEW_CHECK)/%: STAGE_SDC = $(ABSTRACT_SDC)
$(VIEW_CHECK)/%: STAGE_LIBS = $(LIBS_$(word 2,$(subst ., ,$*)))
$(VIEW_CHECK)/%: $(B)/abstract/$(LEVEL).lef scripts/timing_dump.tcl $(SHIFT_VIEW_SDC)
	mkdir -p $(@D)
	TIMING_DUMP=$(abspath $@) \
	VIEW_MODE_SDC=$(abspath $(SHIFT_VIEW_SDC)) \
	  $(call layout_script,scripts/timing_dump.tcl,$(B)/final.odb,$@.log)
else
VIEW_TILE_VIEWS := $(foreach corner,slow fast,$(foreach mode,$(HANDOFF_MODES),$(call CHECK_TILE_VIEW,$(corner),$(mode))))
$(VIEW_CHECK)/%: STAGE_NAME = $*
$(VIEW_CHECK)/%: STAGE_SDC = $(HANDOFF)/$(LEVEL)$(suffix $*)$(suffix $(basename $*)).sdc
$(VIEW_CHECK)/%: STAGE_LIBS = $(LIBS_$(subst .,,$(suffix $(basename $*))))
$(VIEW_CHECK)/%: $(CHECKS)/sfg_top/netlist.v $(CHECKS)/sfg_tile/netlist.v scripts/boundary_timing.tcl $(HANDOFF_SDCS) $(VIEW_TILE_VIEWS)
	mkdir -p $(@D)
	TIMING_DUMP=$(abspath $@) \
	BOUNDARY_CHECKS=$(abspath $(CHECKS)) \
	BOUNDARY_TILE_LIB=$(abspath $(call CHECK_TILE_VIEW,$(subst .,,$(suffix $(basename $*))),$(subst .,,$(suffix $*)))) \
	  $(call layout_script,scripts/boundary_timing.tcl,$(B)/final.odb,$@.log)
endif
