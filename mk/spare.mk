# Release 1.4 base: the low-power build of both levels with spare cells,
# built in full from the patched copy of release 1.1 into a build folder of its own

SPARE_BUILD := $(BUILD)/spare
SPARE_MAKE = $(MAKE) GRADE=spare BUILD=$(SPARE_BUILD) BASE_BUILD=$(BUILD)
SPARE_DB ?= $(B)/final.odb

.PHONY: spare spare-tile spare-tile-place spare-top spare-checks spare-power spare-report \
  spare-hold-report spare-handoff spare-image spare-gate-cells

spare: spare-top

# Build each level after the routed 1.0 level whose pins it takes
spare-tile:
	$(MAKE) gds LEVEL=sfg_tile
	$(MAKE) eco-src
	$(SPARE_MAKE) abstract LEVEL=sfg_tile

# The tile through placement, for a quick check of its spare groups
spare-tile-place:
	$(MAKE) gds LEVEL=sfg_tile
	$(MAKE) eco-src
	$(SPARE_MAKE) place LEVEL=sfg_tile

spare-top: spare-tile
	$(MAKE) abstract LEVEL=sfg_tile
	$(MAKE) gds LEVEL=sfg_top
	$(SPARE_MAKE) gds LEVEL=sfg_top

# Spare groups of both routed levels
spare-report:
	$(SPARE_MAKE) spare-groups LEVEL=sfg_tile
	$(SPARE_MAKE) spare-groups LEVEL=sfg_top

# Own checks, census, clock reports, power and hand-off views, as for release 1.3
spare-checks: spare-gate-cells
	$(SPARE_MAKE) checks census clocks channel-clocks SCAN_GATE_READS_TILE=0

spare-gate-cells:
	$(SPARE_MAKE) gate-cells LEVEL=sfg_tile
	$(SPARE_MAKE) gate-cells LEVEL=sfg_top

spare-power:
	$(SPARE_MAKE) power power-groups

spare-hold-report:
	$(SPARE_MAKE) grade-report

spare-handoff:
	$(SPARE_MAKE) -k handoff handoff-check lef-check view-check LEVEL=sfg_tile
	$(SPARE_MAKE) -k handoff handoff-check lef-check view-check LEVEL=sfg_top

spare-image:
	$(SPARE_MAKE) image LEVEL=sfg_tile
	$(SPARE_MAKE) image LEVEL=sfg_top

# Spare report of one routed level, against the reach of its grid and the
# spare cells that a metal-only change uses
.PHONY: spare-groups
spare-groups:
	SPARE_REACH=$(shell sed -n 's/^export SPARE_REACH *= *//p' flow/$(LEVEL)_spare/config.mk) \
	SPARE_IN_USE='$(SPARE_IN_USE)' \
	  $(call layout_script,scripts/spare_report.tcl,$(SPARE_DB),$(dir $(SPARE_DB))spare_report.log)
