{
  "top": "sfg_tile",
  "files": [
    "rtl/sfg_pkg.sv",
    "rtl/sfg_clock_gate.sv",
    "rtl/sfg_initializer.sv",
    "rtl/sfg_residual.sv",
    "rtl/sfg_backproj.sv",
    "rtl/sfg_engine_ctrl.sv",
    "rtl/sfg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "bench": {
    "top": "sfg_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "rtl/sfg_sync.sv",
      "rtl/sfg_reset_sync.sv",
      "rtl/sfg_sram_256x64.sv",
      "rtl/sfg_distributor.sv",
      "rtl/sfg_scheduler.sv",
      "rtl/sfg_merge.sv",
      "rtl/sfg_ring.sv",
      "rtl/sfg_ring_core.sv",
      "rtl/sfg_top.sv",
      "model/sfg_model_pkg.sv",
      "tb/sfg_tb_pkg.sv",
      "tb/sfg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=half +seed=1",
      "+test=idle +seed=1",
      "+test=peak +seed=1",
      "+test=resets +seed=1",
      "+test=ring +seed=1",
      "+test=framing +seed=1",
      "+test=extremes +seed=1",
      "+test=stalls +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfg_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfg_tile/config.mk",
    "sdc": ["constraints/sfg_tile.func.sdc"]
  },
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
