include = "signoff/sfg_tile_spare.limits.toml"
design = "designs/sfg_tile_spare.json"

[files]
synth = "$spare_build/sfg_tile/synth.v"
def = "$spare_build/sfg_tile/final.def"
gds = "$spare_build/sfg_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfg_tile_spare.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfg_tile_spare.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sfg_tile_spare.capture.sdc"]

# The top's bench again with its pin probes, which bind into the bank macros,
# the tiles and the clock gate cells and check bank enables and gated clocks
[[extra_bench]]
top = "sfg_tb"
files = [
  "build/eco/src/rtl/sfg_sync.sv", "build/eco/src/rtl/sfg_reset_sync.sv", "build/eco/src/rtl/sfg_sram_256x64.sv", "build/eco/src/rtl/sfg_distributor.sv",
  "build/eco/src/rtl/sfg_scheduler.sv", "build/eco/src/rtl/sfg_merge.sv", "build/eco/src/rtl/sfg_ring.sv", "build/eco/src/rtl/sfg_ring_core.sv", "build/eco/src/rtl/sfg_top.sv",
  "build/eco/src/model/sfg_model_pkg.sv", "build/eco/src/tb/sfg_tb_pkg.sv", "build/eco/src/tb/sfg_tb_probes.sv", "build/eco/src/tb/sfg_tb.sv"
]
plusargs = ["+test=workload +seed=1", "+test=idle +seed=1", "+test=resets +seed=1"]

# Banks stand beside the tile at the top, and the top's bench needs their model
# The spare-cell base keeps the pins, their order and the outline of the routed 1.0 tile, so that it drops into the same place
[frozen]
start = "build/sfg_tile/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the spare-cell base is a drop-in for the release 1.1 block, whose pins and outline are those of release 1.0"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/fakeram_256x64.sv"]

# Port budgets, derived in doc/constraints.rst
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_rst", "ld_*", "cmd_*", "cfg_*"]
input_ns = [0.02, 0.38]

[[timing.port]]
name = ["res_*"]
output_ns = [-0.04, 0.38]

[[timing.port]]
name = ["*_ce", "*_we", "*_addr*", "*_wdata*"]
output_ns = [-0.01, 0.14]

[[timing.port]]
name = ["*_rdata*"]
input_ns = [0.12, 0.21]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the interface gives the tile test_mode, but the banks that it masks stand at the top with their wrappers"

[[allow]]
what = "unread_input"
names = [
  "frame0_rdata[12]", "frame0_rdata[13]", "frame0_rdata[14]", "frame0_rdata[15]", "frame0_rdata[28]", "frame0_rdata[29]", "frame0_rdata[30]", "frame0_rdata[31]", "frame0_rdata[44]", "frame0_rdata[45]", "frame0_rdata[46]", "frame0_rdata[47]", "frame0_rdata[60]", "frame0_rdata[61]", "frame0_rdata[62]", "frame0_rdata[63]",
  "frame1_rdata[12]", "frame1_rdata[13]", "frame1_rdata[14]", "frame1_rdata[15]", "frame1_rdata[28]", "frame1_rdata[29]", "frame1_rdata[30]", "frame1_rdata[31]", "frame1_rdata[44]", "frame1_rdata[45]", "frame1_rdata[46]", "frame1_rdata[47]", "frame1_rdata[60]", "frame1_rdata[61]", "frame1_rdata[62]", "frame1_rdata[63]",
  "sub0_rdata[12]", "sub0_rdata[13]", "sub0_rdata[14]", "sub0_rdata[15]", "sub0_rdata[28]", "sub0_rdata[29]", "sub0_rdata[30]", "sub0_rdata[31]", "sub0_rdata[44]", "sub0_rdata[45]", "sub0_rdata[46]", "sub0_rdata[47]", "sub0_rdata[60]", "sub0_rdata[61]", "sub0_rdata[62]", "sub0_rdata[63]",
  "sub1_rdata[12]", "sub1_rdata[13]", "sub1_rdata[14]", "sub1_rdata[15]", "sub1_rdata[28]", "sub1_rdata[29]", "sub1_rdata[30]", "sub1_rdata[31]", "sub1_rdata[44]", "sub1_rdata[45]", "sub1_rdata[46]", "sub1_rdata[47]", "sub1_rdata[60]", "sub1_rdata[61]", "sub1_rdata[62]", "sub1_rdata[63]",
  "resid_rdata[14]", "resid_rdata[15]", "resid_rdata[30]", "resid_rdata[31]", "resid_rdata[46]", "resid_rdata[47]", "resid_rdata[62]", "resid_rdata[63]"
]
reason = "a bank lane holds a 12-bit pixel or subframe value with zeros above it, or a 14-bit residual sign-extended to 16 bits, so the tile registers only the low 12 or 14 bits and rebuilds the rest"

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
