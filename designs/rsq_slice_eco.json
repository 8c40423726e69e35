{
  "top": "rsq_slice",
  "files": ["build/eco/src/rtl/rsq_pkg.sv", "build/eco/src/rtl/rsq_clock_gate.sv", "build/eco/src/rtl/rsq_counter.sv", "build/eco/src/rtl/rsq_sram_256x128.sv",
            "build/eco/src/rtl/rsq_sram_256x64.sv", "build/eco/src/rtl/rsq_sram_256x32.sv", "build/eco/src/rtl/rsq_slice_in.sv", "build/eco/src/rtl/rsq_free_map.sv",
            "build/eco/src/rtl/rsq_ecc_enc.sv", "build/eco/src/rtl/rsq_payload.sv", "build/eco/src/rtl/rsq_bucket_list.sv", "build/eco/src/rtl/rsq_bucket_search.sv",
            "build/eco/src/rtl/rsq_bucket_select.sv", "build/eco/src/rtl/rsq_release.sv", "build/eco/src/rtl/rsq_ecc_dec.sv", "build/eco/src/rtl/rsq_egress.sv",
            "build/eco/src/rtl/rsq_slice_regs.sv", "build/eco/src/rtl/rsq_slice.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rsq_tb",
    "instance": "dut.u_slice0",
    "files": ["build/eco/src/rtl/rsq_sync.sv", "build/eco/src/rtl/rsq_reset_sync.sv", "build/eco/src/rtl/rsq_reset_tree.sv", "build/eco/src/rtl/rsq_sram_64x256.sv",
              "build/eco/src/rtl/rsq_fab_rx.sv", "build/eco/src/rtl/rsq_fanout_reg.sv", "build/eco/src/rtl/rsq_in_fifo.sv", "build/eco/src/rtl/rsq_scan_stage.sv", "build/eco/src/rtl/rsq_tracker.sv", "build/eco/src/rtl/rsq_steer_select.sv",
              "build/eco/src/rtl/rsq_steer.sv", "build/eco/src/rtl/rsq_reg_cdc.sv", "build/eco/src/rtl/rsq_regs.sv", "build/eco/src/rtl/rsq_top.sv",
              "build/eco/src/models/fakeram7_64x256.sv",
              "build/eco/src/tb/rsq_model_pkg.sv", "build/eco/src/tb/rsq_bench_pkg.sv", "build/eco/src/tb/rsq_link_partner.sv", "build/eco/src/tb/rsq_egress_sink.sv",
              "build/eco/src/tb/rsq_reg_master.sv", "build/eco/src/tb/rsq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=load92,link_enable_lost +seed=2",
      "+test=ready,lost_reload,link_enable_hold,framing_double_first +seed=3",
      "+test=overrun +seed=4",
      "+test=lost +seed=5",
      "+test=links +seed=6",
      "+test=drops +seed=7",
      "+test=burst +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_reg +seed=10",
      "+test=reset_min +seed=11",
      "+test=late +seed=12"
    ]
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/tb/rsq_model_pkg.sv",
  "macros": [
    {"name": "fakeram_256x128", "model": ["build/eco/src/models/fakeram_256x128.sv"]},
    {"name": "fakeram_256x64", "model": ["build/eco/src/models/fakeram_256x64.sv"]},
    {"name": "fakeram7_256x32", "model": ["build/eco/src/models/fakeram7_256x32.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/rsq_slice_func.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
