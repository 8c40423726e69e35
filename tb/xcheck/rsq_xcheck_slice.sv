`timescale 1ns/1ps

module rsq_xcheck_slice;
  import rsq_pkg::*;

  localparam real CORE_PERIOD = 1.176;
  localparam int RESET_CYCLES = 16;    // minimum core reset
  localparam int IDLE_CYCLES = 400;
  localparam int ACK_CYCLES = 2;       // rbus_ack follows rbus_req by exactly two cycles
  localparam int REPORT_LIMIT = 10;

  // CLOCK
  logic core_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // DEVICE UNDER TEST
  // Every input is driven to a known value from time zero. State is left at X.
  logic         core_rst_n = 1'b1;
  logic         cell_valid = 1'b0;
  logic         cell_sop = 1'b0;
  logic [511:0] cell_data = '0;
  logic [15:0]  safe_time = '0;
  logic         safe_valid = 1'b0;
  logic         rbus_req = 1'b0;
  logic         rbus_write = 1'b0;
  logic [4:0]   rbus_addr = '0;
  logic [31:0]  rbus_wdata = '0;
  logic         egr_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

  logic         flushing;
  logic [15:0]  release_time;
  logic         rbus_ack;
  logic [31:0]  rbus_rdata;
  logic         egr_valid;
  logic         egr_sop;
  logic [511:0] egr_data;
  logic [3:0]   scan_out;

  rsq_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cell_valid (cell_valid),
    .cell_sop   (cell_sop),
    .cell_data  (cell_data),
    .safe_time  (safe_time),
    .safe_valid (safe_valid),
    .flushing   (flushing),
    .release_time (release_time),
    .rbus_req   (rbus_req),
    .rbus_write (rbus_write),
    .rbus_addr  (rbus_addr),
    .rbus_wdata (rbus_wdata),
    .rbus_ack   (rbus_ack),
    .rbus_rdata (rbus_rdata),
    .egr_valid  (egr_valid),
    .egr_sop    (egr_sop),
    .egr_data   (egr_data),
    .egr_ready  (egr_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // UNKNOWN VALUE MONITOR
  // Outputs are sampled at the falling edge, half a cycle after the rising edge that drives them.
  bit checking = 0;
  int samples = 0;
  int unknowns = 0;
  string first_unknown = "";

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (first_unknown == "") begin
      first_unknown = $sformatf("%s is %s at %0.3f ns", name, value, $realtime);
    end
    if (unknowns <= REPORT_LIMIT) begin
      $display("XCHECK rsq_slice: %s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(egr_valid)) report_unknown("egr_valid", $sformatf("%b", egr_valid));
      if ($isunknown(egr_sop)) report_unknown("egr_sop", $sformatf("%b", egr_sop));
      if ($isunknown(rbus_ack)) report_unknown("rbus_ack", $sformatf("%b", rbus_ack));
      if ($isunknown(flushing)) report_unknown("flushing", $sformatf("%b", flushing));
      if (egr_valid === 1'b1 && $isunknown(egr_data)) begin
        report_unknown("egr_data while egr_valid is high", "unknown");
      end
    end
  end

  // REGISTER BUS ACCESS
  // An access starts at the falling edge where it is called. Read data is checked in the
  // acknowledge cycle of a read alone, since it has no meaning after a write.
  int failures = 0;

  task automatic access(input logic write, input logic [4:0] address, input logic [31:0] data);
    string kind;
    realtime start;

    kind = write ? "write" : "read";
    start = $realtime;
    rbus_req = 1'b1;
    rbus_write = write;
    rbus_addr = address;
    rbus_wdata = data;
    @(negedge core_clk);
    rbus_req = 1'b0;
    rbus_write = 1'b0;
    rbus_addr = '0;
    rbus_wdata = '0;
    repeat (ACK_CYCLES - 1) @(negedge core_clk);
    if (rbus_ack !== 1'b1) begin
      failures++;
      $display("XCHECK rsq_slice: no rbus_ack %0d cycles after the %s of 0x%02h at %0.3f ns (rbus_ack is %b)",
               ACK_CYCLES, kind, address, start, rbus_ack);
    end else if (!write && $isunknown(rbus_rdata)) begin
      report_unknown($sformatf("rbus_rdata of the read of 0x%02h", address), $sformatf("%h", rbus_rdata));
    end
    repeat (2) @(negedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge core_clk);

    // Synchronous reset for exactly its minimum length
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1;

    // A read in the first cycle after reset, then idle
    access(1'b0, SLICE_STATUS, '0);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    access(1'b0, SLICE_STATUS, '0);
    access(1'b1, SLICE_CTRL, '0);
    access(1'b0, SLICE_CTRL, '0);
    access(1'b0, SLICE_CELLS_IN, '0);
    access(1'b1, SLICE_CELLS_IN, '0);
    access(1'b0, SLICE_DROP_FLUSH, '0);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // Safe time valid and moving, then withdrawn, which starts a flush
    safe_time = 16'h1234;
    safe_valid = 1'b1;
    repeat (IDLE_CYCLES / 2) begin
      @(negedge core_clk);
      safe_time = safe_time + 16'd1;
    end
    safe_valid = 1'b0;
    repeat (IDLE_CYCLES / 2) @(negedge core_clk);
    access(1'b0, SLICE_STATUS, '0);
    access(1'b0, SLICE_DROP_FLUSH, '0);
    repeat (IDLE_CYCLES / 4) @(negedge core_clk);

    if (unknowns == 0 && failures == 0) begin
      $display("XCHECK PASS rsq_slice: egr_valid, egr_sop, rbus_ack and flushing known in %0d samples after reset", samples);
      $finish;
    end
    if (unknowns > 0) begin
      $display("XCHECK FAIL rsq_slice: %0d unknown samples of %0d, first %s", unknowns, samples, first_unknown);
    end else begin
      $display("XCHECK FAIL rsq_slice: %0d register accesses not acknowledged", failures);
    end
    $fatal(1);
  end

  // A bench that hangs fails.
  initial begin
    #(100_000.0);
    $display("XCHECK FAIL rsq_slice: time-out at %0.3f ns", $realtime);
    $fatal(1);
  end

endmodule
