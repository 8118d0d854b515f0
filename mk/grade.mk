# Release 1.2: the 1.2 GHz speed grade of both levels, built in full from the
# patched copy of release 1.1 into a build folder of its own

GRADE_BUILD := $(BUILD)/grade_1200
GRADE_MAKE = $(MAKE) GRADE=1200 BUILD=$(GRADE_BUILD) BASE_BUILD=$(BUILD)

.PHONY: grade grade-tile grade-tile-place grade-top grade-checks grade-power grade-handoff

grade: grade-top

# Build each grade level after the routed 1.0 level whose pins it takes
grade-tile:
	$(MAKE) gds LEVEL=sfg_tile
	$(MAKE) eco-src
	$(GRADE_MAKE) abstract LEVEL=sfg_tile

# The grade tile through placement, for a quick check of its constraints
grade-tile-place:
	$(MAKE) gds LEVEL=sfg_tile
	$(MAKE) eco-src
	$(GRADE_MAKE) place LEVEL=sfg_tile

grade-top: grade-tile
	$(MAKE) abstract LEVEL=sfg_tile
	$(MAKE) gds LEVEL=sfg_top
	$(GRADE_MAKE) gds LEVEL=sfg_top

# Own checks, census, clock reports, power and hand-off views of the grade
grade-checks:
	$(GRADE_MAKE) checks census clocks channel-clocks SCAN_GATE_READS_TILE=0

grade-power:
	$(GRADE_MAKE) power

# Hand-off views, with each LEF held to the footprint and pins of the release 1.1 block
grade-handoff:
	$(GRADE_MAKE) -k handoff handoff-check lef-check view-check LEVEL=sfg_tile
	$(GRADE_MAKE) -k handoff handoff-check lef-check view-check LEVEL=sfg_top
