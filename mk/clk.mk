# Release 1.5: the top of the 1.4 base built in full again with a designed
# clock network, from the second patched copy of release 1.4, on the 1.4 base
# tile as built. A view folder links that tile beside the new top, so that the
# levels' own rules read it, and make takes it as it is.

CLK_BUILD := $(BUILD)/clk
CLK_TILE_AS_BUILT := $(foreach file,final.gds final.odb final.def abstract/sfg_tile.lef \
  abstract/sfg_tile_slow.lib abstract/sfg_tile_typical.lib abstract/sfg_tile_fast.lib \
  abstract/sfg_tile_shift_slow.lib abstract/sfg_tile_shift_typical.lib abstract/sfg_tile_shift_fast.lib,-o $(CLK_BUILD)/sfg_tile/$(file))
CLK_MAKE = $(MAKE) GRADE=clk LEVEL=sfg_top BUILD=$(CLK_BUILD) BASE_BUILD=$(BASE_BUILD) $(CLK_TILE_AS_BUILT) \
  RTL='$(addprefix $(METAL_SRC)/,$(TOP_RTL))'

.PHONY: clk clk-tile clk-top clk-place clk-cts clk-route clk-checks clk-gate-cells clk-power clk-hold-report \
  clk-handoff clk-spare-report clk-image clk-equiv clk-clock-report

clk: clk-top

# The 1.4 base tile, linked as built
clk-tile:
	$(MAKE) spare-tile
	$(MAKE) metal-src
	mkdir -p $(CLK_BUILD)
	ln -sfn ../spare/sfg_tile $(CLK_BUILD)/sfg_tile

clk-top: clk-tile
	$(CLK_MAKE) gds

# Stages alone, for trials
clk-place clk-cts clk-route: clk-tile
	$(CLK_MAKE) $(subst clk-,,$@)

clk-equiv:
	$(CLK_MAKE) equiv equiv-routed

# Own checks, census, clock reports, power and hand-off views, as for release
# 1.4, with the channel clock pairs held to the 27 ps of release 1.5
clk-checks: clk-gate-cells
	$(CLK_MAKE) checks census clocks channel-clocks SCAN_GATE_READS_TILE=0 CHANNEL_OFFSET=27

# The clock network by part, and the clearance of the ruled clock nets
clk-clock-report:
	$(CLK_MAKE) -k clock-report clock-clearance

clk-gate-cells:
	$(CLK_MAKE) gate-cells

clk-power:
	$(CLK_MAKE) power power-groups clock-power POWER_TOP_CONFIG=signoff/sfg_top_clk.toml

clk-hold-report:
	$(CLK_MAKE) grade-report

clk-handoff:
	$(CLK_MAKE) -k handoff handoff-check lef-check view-check

clk-spare-report:
	$(CLK_MAKE) spare-groups

clk-image:
	$(CLK_MAKE) image
