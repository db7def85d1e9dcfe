{
  "top": "whitethroat",
  "files": [
    "rtl/tlc_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.667, "target_ns": 0.667},
    {"port": "tapa_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "tapb_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "tapa_rst_n", "active": "low", "sync": true},
    {"port": "tapb_rst_n", "active": "low", "sync": true},
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "whitethroat_tb",
    "files": ["macros/*.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=ring",
      "+test=counters",
      "+test=replace",
      "+test=loss_split",
      "+test=backpressure +seed=2",
      "+test=reset_sweep +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=window_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tlc_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tap_rate_mps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Kemnitz, Entwurf digitaler Schaltungen, section 4.4", "Guenther, Formale Verifikation von Hardware"]}
}
