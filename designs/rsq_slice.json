{
  "top": "rsq_slice",
  "files": ["rtl/rsq_pkg.sv", "rtl/rsq_clock_gate.sv", "rtl/rsq_counter.sv", "rtl/rsq_sram_256x128.sv",
            "rtl/rsq_sram_256x64.sv", "rtl/rsq_sram_256x32.sv", "rtl/rsq_slice_in.sv", "rtl/rsq_free_map.sv",
            "rtl/rsq_ecc_enc.sv", "rtl/rsq_payload.sv", "rtl/rsq_bucket_list.sv", "rtl/rsq_bucket_search.sv",
            "rtl/rsq_bucket_select.sv", "rtl/rsq_release.sv", "rtl/rsq_ecc_dec.sv", "rtl/rsq_egress.sv",
            "rtl/rsq_slice_regs.sv", "rtl/rsq_slice.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rsq_tb",
    "instance": "dut.u_slice0",
    "files": ["rtl/rsq_sync.sv", "rtl/rsq_reset_sync.sv", "rtl/rsq_reset_tree.sv", "rtl/rsq_sram_64x256.sv",
              "rtl/rsq_fab_rx.sv", "rtl/rsq_fanout_reg.sv", "rtl/rsq_in_fifo.sv", "rtl/rsq_scan_stage.sv", "rtl/rsq_tracker.sv", "rtl/rsq_steer_select.sv",
              "rtl/rsq_steer.sv", "rtl/rsq_reg_cdc.sv", "rtl/rsq_regs.sv", "rtl/rsq_top.sv",
              "models/fakeram7_64x256.sv",
              "tb/rsq_model_pkg.sv", "tb/rsq_bench_pkg.sv", "tb/rsq_link_partner.sv", "tb/rsq_egress_sink.sv",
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
    {"name": "fakeram_256x128", "model": ["models/fakeram_256x128.sv"]},
    {"name": "fakeram_256x64", "model": ["models/fakeram_256x64.sv"]},
    {"name": "fakeram7_256x32", "model": ["models/fakeram7_256x32.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/rsq_slice_func.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
