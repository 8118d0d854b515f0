# Sackville-SFG engine tile, spare-cell base of release 1.4: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan capture at the shift clock
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: the netlist with scan flops at 58% of the core
[[goal]]
figure = "die_area_um2"
max = 6160

# Recovery targets of release 1.3, kept with the spare cells
[[goal]]
figure = "power_mw"
max = 4.60

[[goal]]
figure = "cell_area_um2"
max = 3600
