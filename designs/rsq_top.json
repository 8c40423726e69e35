{
  "top": "rsq_top",
  "files": ["rtl/rsq_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rsq_tb",
    "files": ["tb/rsq_model_pkg.sv", "tb/rsq_bench_pkg.sv", "tb/rsq_link_partner.sv", "tb/rsq_egress_sink.sv",
              "tb/rsq_reg_master.sv", "tb/rsq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_destinations +seed=1",
      "+test=load92,link_enable_lost +seed=2",
      "+test=ready,lost_reload,link_enable_hold,framing_double_first +seed=3",
      "+test=overrun +seed=4",
      "+test=lost +seed=5",
      "+test=links +seed=6",
      "+test=drops +seed=7",
      "+test=burst +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_reg +seed=10",
      "+test=reset_min +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rsq_model_pkg.sv",
  "macros": [
    {"name": "rsq_slice"},
    {"name": "fakeram7_64x256", "model": ["models/fakeram7_64x256.sv"]},
    {"name": "fakeram_256x128", "model": ["models/fakeram_256x128.sv"]},
    {"name": "fakeram_256x64", "model": ["models/fakeram_256x64.sv"]},
    {"name": "fakeram7_256x32", "model": ["models/fakeram7_256x32.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/rsq_top_func.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
