# Hand-off views of a routed level: GDS, netlist, parasitics, constraints, and the tile's LEF and timing views

HANDOFF := $(B)/handoff
HANDOFF_ABSTRACT := $(if $(filter sfg_tile,$(LEVEL)),$(B)/abstract/$(LEVEL).lef)

.PHONY: handoff

handoff: $(HANDOFF)/$(LEVEL).spef $(HANDOFF_ABSTRACT)
	cp $(B)/final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(B)/final.v $(HANDOFF)/$(LEVEL).v
	cp $(LEVEL_SDCS) $(HANDOFF)/
	$(if $(HANDOFF_ABSTRACT),cp $(B)/abstract/$(LEVEL).lef $(B)/abstract/$(LEVEL)_*.lib $(HANDOFF)/)
	ls -l $(HANDOFF)

$(HANDOFF)/$(LEVEL).spef: STAGE_NAME = handoff
$(HANDOFF)/$(LEVEL).spef: $(B)/final.gds
	mkdir -p $(@D)
	$(call layout_script,flow/common/handoff_spef.tcl,$(B)/final.odb,$(HANDOFF)/spef.log)
	test -s $@
