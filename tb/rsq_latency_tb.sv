module rsq_latency_tb;

  import rsq_bench_pkg::*;
  import rsq_latency_pkg::*;

  rsq_tb bench ();

  initial begin
    rsq_latency_report report;
    report = new();
    reports.push_back(report);
  end

  // TRACKER
  // These read the tracker's registers and the slice pins, so they stay out of the sign-off bench,
  // which sees the top's ports alone and also runs on the flattened netlists.
  rsq_safe_time_probe u_safe_time_probe (
    .core_clk    (bench.core_clk),
    .safe_time   (bench.dut.u_tracker.safe_time),
    .safe_valid  (bench.dut.u_tracker.safe_valid),
    .offset      (bench.dut.u_tracker.offset),
    .link_member (bench.dut.u_tracker.link_member),
    .link_valid  (bench.dut.u_tracker.link_valid),
    .link_enable (bench.dut.u_tracker.link_enable)
  );

  // RELEASE, ONE PER SLICE
  rsq_release_probe #(.PORT(0)) u_release_probe0 (
    .core_clk     (bench.core_clk),
    .core_rst_n   (bench.core_rst_n),
    .cell_valid   (bench.dut.u_slice0.cell_valid),
    .cell_sop     (bench.dut.u_slice0.cell_sop),
    .cell_header  (bench.dut.u_slice0.cell_data[127:0]),
    .safe_valid   (bench.dut.u_slice0.safe_valid),
    .flushing     (bench.dut.u_slice0.flushing),
    .release_time (bench.dut.u_slice0.release_time),
    .egr_valid    (bench.egr_valid[0]),
    .egr_sop      (bench.egr_sop[0]),
    .egr_header   (bench.egr_data[0][127:0]),
    .egr_ready    (bench.egr_ready[0])
  );

  rsq_release_probe #(.PORT(1)) u_release_probe1 (
    .core_clk     (bench.core_clk),
    .core_rst_n   (bench.core_rst_n),
    .cell_valid   (bench.dut.u_slice1.cell_valid),
    .cell_sop     (bench.dut.u_slice1.cell_sop),
    .cell_header  (bench.dut.u_slice1.cell_data[127:0]),
    .safe_valid   (bench.dut.u_slice1.safe_valid),
    .flushing     (bench.dut.u_slice1.flushing),
    .release_time (bench.dut.u_slice1.release_time),
    .egr_valid    (bench.egr_valid[1]),
    .egr_sop      (bench.egr_sop[1]),
    .egr_header   (bench.egr_data[1][127:0]),
    .egr_ready    (bench.egr_ready[1])
  );

  rsq_release_probe #(.PORT(2)) u_release_probe2 (
    .core_clk     (bench.core_clk),
    .core_rst_n   (bench.core_rst_n),
    .cell_valid   (bench.dut.u_slice2.cell_valid),
    .cell_sop     (bench.dut.u_slice2.cell_sop),
    .cell_header  (bench.dut.u_slice2.cell_data[127:0]),
    .safe_valid   (bench.dut.u_slice2.safe_valid),
    .flushing     (bench.dut.u_slice2.flushing),
    .release_time (bench.dut.u_slice2.release_time),
    .egr_valid    (bench.egr_valid[2]),
    .egr_sop      (bench.egr_sop[2]),
    .egr_header   (bench.egr_data[2][127:0]),
    .egr_ready    (bench.egr_ready[2])
  );

  rsq_release_probe #(.PORT(3)) u_release_probe3 (
    .core_clk     (bench.core_clk),
    .core_rst_n   (bench.core_rst_n),
    .cell_valid   (bench.dut.u_slice3.cell_valid),
    .cell_sop     (bench.dut.u_slice3.cell_sop),
    .cell_header  (bench.dut.u_slice3.cell_data[127:0]),
    .safe_valid   (bench.dut.u_slice3.safe_valid),
    .flushing     (bench.dut.u_slice3.flushing),
    .release_time (bench.dut.u_slice3.release_time),
    .egr_valid    (bench.egr_valid[3]),
    .egr_sop      (bench.egr_sop[3]),
    .egr_header   (bench.egr_data[3][127:0]),
    .egr_ready    (bench.egr_ready[3])
  );

endmodule
