include = "signoff/sfg_top.limits.toml"
design = "designs/sfg_top.json"
patience = 4

[files]
synth = "build/sfg_top/synth.v"
def = "build/sfg_top/final.def"
gds = "build/sfg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfg_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "sfg_tile"
lef = "build/sfg_tile/abstract/sfg_tile.lef"
gds = "build/sfg_tile/final.gds"
lib = { slow = "build/sfg_tile/abstract/sfg_tile_slow.lib", typical = "build/sfg_tile/abstract/sfg_tile_typical.lib", fast = "build/sfg_tile/abstract/sfg_tile_fast.lib" }

# The stream budgets hold in mode shift too, because the neighbours' delays do not follow the period
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.38]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after the first global placement"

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
workload = "test=workload,seed=1"
power_from = "steady_start_ns"
power_to = "steady_end_ns"

[power]
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"
