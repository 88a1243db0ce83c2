{
  "top": "ipse",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/ipse_policy.sv",
    "rtl/ipse_sa.sv",
    "rtl/ipse_banks.sv",
    "rtl/ipse_reorder.sv",
    "rtl/ipse_outer.sv",
    "rtl/ipse_csr.sv",
    "rtl/ipse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "aclk", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ipse_tb",
    "files": ["model/ipse_model.sv", "tb/ipse_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 11,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=queues",
      "+test=reasons",
      "+test=replay",
      "+test=axi_race",
      "+test=sa_rewrite",
      "+test=reset",
      "+test=rst_min",
      "+test=backpressure",
      "+test=bypass_mix",
      "+test=random +seed=1 +passes=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ipse_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pass1_packets_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
