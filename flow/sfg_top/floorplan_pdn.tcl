# Top level power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, cell straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the V6 and V8 cuts wider than the generator's default, which breaks the rule deck's cut spacing.
# Hold the M5 to M8 stacks to six rows of cuts, because a stack as tall as the M8 strap leaves M6 pads 1.5 um tall, over the deck's 0.64 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: M4 supply pins to the M5 straps that cross them
define_pdn_grid -name bank -macro -cells {fakeram_256x64} -voltage_domains CORE -halo {1.08 1.08}
add_pdn_connect -grid bank -layers {M4 M5}

# Tiles: M6 supply pins up to the M8 straps through M7 straps over each tile
define_pdn_grid -name tile -macro -cells {sfg_tile} -voltage_domains CORE -halo {1.08 1.08}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
