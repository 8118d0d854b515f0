# Clock gating and threshold census of both levels and the whole block

CENSUS := $(BUILD)/census
CENSUS_LIBS := $(SLOW_LIBS) $(subst _RVT_,_SLVT_,$(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_220123.lib,$(SLOW_LIBS)))

.PHONY: census census-level

census:
	$(MAKE) --no-print-directory census-level LEVEL=sfg_tile
	$(MAKE) --no-print-directory census-level LEVEL=sfg_top
	tclsh scripts/census_summary.tcl $(CENSUS)/sfg_tile.txt $(CENSUS)/sfg_top.txt | tee $(CENSUS)/summary.txt

# Count one level's final database
census-level: STAGE_NAME = census
census-level: STAGE_LIBS = $(CENSUS_LIBS)
census-level:
	mkdir -p $(CENSUS)
	rm -f $(CENSUS)/$(LEVEL).txt
	CENSUS_FILE=$(abspath $(CENSUS))/$(LEVEL).txt \
	  $(call layout_script,scripts/census.tcl,$(B)/final.odb,$(CENSUS)/$(LEVEL).log)
