include = "signoff/sfg_top_spare.limits.toml"
design = "designs/sfg_top_spare.json"
patience = 4

[files]
synth = "$spare_build/sfg_top/synth.v"
def = "$spare_build/sfg_top/final.def"
gds = "$spare_build/sfg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfg_top_spare.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfg_top_spare.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sfg_top_spare.capture.sdc"]

# The bench again with its pin probes, which bind into the bank macros, the
# tiles and the clock gate cells and check bank enables and gated clocks
[[extra_bench]]
top = "sfg_tb"
files = ["build/eco/src/model/sfg_model_pkg.sv", "build/eco/src/tb/sfg_tb_pkg.sv", "build/eco/src/tb/sfg_tb_probes.sv", "build/eco/src/tb/sfg_tb.sv"]
plusargs = ["+test=workload +seed=1", "+test=idle +seed=1", "+test=resets +seed=1"]

# The spare-cell base keeps the pins, their order and the outline of the routed 1.0 top, so that it drops into the same place
[frozen]
start = "build/sfg_top/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the spare-cell base is a drop-in for the release 1.1 block, whose pins and outline are those of release 1.0"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/fakeram_256x64.sv"]

[[macro]]
name = "sfg_tile"
lef = "$spare_build/sfg_tile/abstract/sfg_tile.lef"
gds = "$spare_build/sfg_tile/final.gds"
lib = { slow = "$spare_build/sfg_tile/abstract/sfg_tile_slow.lib", typical = "$spare_build/sfg_tile/abstract/sfg_tile_typical.lib", fast = "$spare_build/sfg_tile/abstract/sfg_tile_fast.lib" }

# The stream budgets hold in modes shift and capture too, because the neighbours' delays do not follow the period
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["out_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.38]

# scan_en turns from shift to capture in mode capture, with half the period of each clock
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after the first global placement, which puts top flops in front of the tiles' scan inputs; a tile reads those only while scan_en is 1"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]",
  "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]",
  "s_axis_tdata[76]", "s_axis_tdata[77]", "s_axis_tdata[78]", "s_axis_tdata[79]", "s_axis_tdata[92]", "s_axis_tdata[93]", "s_axis_tdata[94]", "s_axis_tdata[95]",
  "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"
]
reason = "each 16-bit lane of the input stream carries a 12-bit pixel, and the interface ignores its upper four bits"

[[allow]]
what = "constant_output"
names = [
  "out_data[10]", "out_data[11]", "out_data[12]", "out_data[13]", "out_data[14]", "out_data[15]",
  "out_data[26]", "out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]",
  "out_data[42]", "out_data[43]", "out_data[44]", "out_data[45]", "out_data[46]", "out_data[47]",
  "out_data[58]", "out_data[59]", "out_data[60]", "out_data[61]", "out_data[62]", "out_data[63]"
]
reason = "each 16-bit lane of the output stream carries a 10-bit value, and the interface drives its upper six bits low"

# Settings handshake, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.transfer_request*"]
reason = "the ring's request enters a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_data*"]
reason = "the settings are held from the request until the next one, and the core takes them when the synchronized request arrives"

# Status handshake, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.transfer_ack*"]
reason = "the core's acknowledge enters a two-stage synchronizer in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.status_error*"]
reason = "the framing error snapshot is held with the acknowledge, and the ring takes it when the synchronized acknowledge arrives"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset enters a two-stage synchronizer in its own domain, for assertion and release"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before a test starts and held for all of it"

# Power run and its window, which -D sets for the half-rate and idle runs
[vars]
# Build folder of the spare-cell levels, which -D spare_build moves to a trial build
spare_build = "build/spare"
workload = "test=workload,seed=1"
power_from = "steady_start_ns"
power_to = "steady_end_ns"

[power]
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"
