include = "signoff/sfg_tile.limits.toml"
design = "designs/sfg_tile.json"

[files]
synth = "build/sfg_tile/synth.v"
def = "build/sfg_tile/final.def"
gds = "build/sfg_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfg_tile.shift.sdc"]

# Banks stand beside the tile at the top, and the top's bench needs their model
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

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

[power]
workload = "test=workload,seed=1"
