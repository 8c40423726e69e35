`timescale 1ns/1ps

module rsq_xcheck_top;
  import rsq_pkg::*;

  localparam real CORE_PERIOD = 1.176;
  localparam real REG_PERIOD = 10.0;
  localparam real REG_OFFSET = 3.3;    // reg_clk is asynchronous, so its edges avoid core_clk's
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int ACK_TIMEOUT = 100;    // reg_clk cycles
  localparam int REPORT_LIMIT = 10;

  // CLOCKS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // DEVICE UNDER TEST
  // Every input is driven to a known value from time zero. State is left at X.
  logic                    core_rst_n = 1'b1;
  logic                    reg_rst_n = 1'b1;
  logic [3:0]              fab_valid = '0;
  logic [3:0][1:0]         fab_link = '0;
  logic [3:0]              fab_sop = '0;
  logic [3:0]              fab_idle = '0;
  logic [3:0][511:0]       fab_data = '0;
  logic [3:0]              egr_ready = '1;
  logic                    reg_req = 1'b0;
  logic                    reg_write = 1'b0;
  logic [7:0]              reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    scan_en = 1'b0;
  logic                    scan_mode = 1'b0;
  logic [22:0]             scan_in = '0;

  // Unpacked, because Icarus misreads an element of a packed array selected by a variable
  logic [3:0]              fab_credit [4];
  logic                    egr_valid [4];
  logic                    egr_sop [4];
  logic [511:0]            egr_data [4];
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic [22:0]             scan_out;

  rsq_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .fab0_valid  (fab_valid[0]),
    .fab0_link   (fab_link[0]),
    .fab0_sop    (fab_sop[0]),
    .fab0_idle   (fab_idle[0]),
    .fab0_data   (fab_data[0]),
    .fab0_credit (fab_credit[0]),
    .fab1_valid  (fab_valid[1]),
    .fab1_link   (fab_link[1]),
    .fab1_sop    (fab_sop[1]),
    .fab1_idle   (fab_idle[1]),
    .fab1_data   (fab_data[1]),
    .fab1_credit (fab_credit[1]),
    .fab2_valid  (fab_valid[2]),
    .fab2_link   (fab_link[2]),
    .fab2_sop    (fab_sop[2]),
    .fab2_idle   (fab_idle[2]),
    .fab2_data   (fab_data[2]),
    .fab2_credit (fab_credit[2]),
    .fab3_valid  (fab_valid[3]),
    .fab3_link   (fab_link[3]),
    .fab3_sop    (fab_sop[3]),
    .fab3_idle   (fab_idle[3]),
    .fab3_data   (fab_data[3]),
    .fab3_credit (fab_credit[3]),
    .egr0_valid  (egr_valid[0]),
    .egr0_sop    (egr_sop[0]),
    .egr0_data   (egr_data[0]),
    .egr0_ready  (egr_ready[0]),
    .egr1_valid  (egr_valid[1]),
    .egr1_sop    (egr_sop[1]),
    .egr1_data   (egr_data[1]),
    .egr1_ready  (egr_ready[1]),
    .egr2_valid  (egr_valid[2]),
    .egr2_sop    (egr_sop[2]),
    .egr2_data   (egr_data[2]),
    .egr2_ready  (egr_ready[2]),
    .egr3_valid  (egr_valid[3]),
    .egr3_sop    (egr_sop[3]),
    .egr3_data   (egr_data[3]),
    .egr3_ready  (egr_ready[3]),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // UNKNOWN VALUE MONITOR
  // Each domain is sampled at its own falling edge, from the end of its own reset on.
  bit core_checking = 0;
  bit reg_checking = 0;
  int samples = 0;
  int unknowns = 0;
  string first_unknown = "";

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (first_unknown == "") begin
      first_unknown = $sformatf("%s is %s at %0.3f ns", name, value, $realtime);
    end
    if (unknowns <= REPORT_LIMIT) begin
      $display("XCHECK rsq_top: %s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      samples++;
      for (int index = 0; index < 4; index++) begin
        if ($isunknown(fab_credit[index])) begin
          report_unknown($sformatf("fab%0d_credit", index), $sformatf("%b", fab_credit[index]));
        end
        if ($isunknown(egr_valid[index])) begin
          report_unknown($sformatf("egr%0d_valid", index), $sformatf("%b", egr_valid[index]));
        end
        if ($isunknown(egr_sop[index])) begin
          report_unknown($sformatf("egr%0d_sop", index), $sformatf("%b", egr_sop[index]));
        end
        if (egr_valid[index] === 1'b1 && $isunknown(egr_data[index])) begin
          report_unknown($sformatf("egr%0d_data while egr%0d_valid is high", index, index), "unknown");
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      samples++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack));
    end
  end

  // REGISTER PORT TRANSFER
  // Read data is checked while reg_ack is high after a read alone, since a write returns none.
  int failures = 0;

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    string kind;
    realtime start;

    kind = write ? "write" : "read";
    @(negedge reg_clk);
    start = $realtime;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      failures++;
      $display("XCHECK rsq_top: no reg_ack in %0d reg_clk cycles for the %s of 0x%02h at %0.3f ns (reg_ack is %b)",
               ACK_TIMEOUT, kind, address, start, reg_ack);
    end else if (!write && $isunknown(reg_rdata)) begin
      report_unknown($sformatf("reg_rdata of the read of 0x%02h", address), $sformatf("%h", reg_rdata));
    end

    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      failures++;
      $display("XCHECK rsq_top: reg_ack did not fall in %0d reg_clk cycles after the %s of 0x%02h at %0.3f ns (reg_ack is %b)",
               ACK_TIMEOUT, kind, address, start, reg_ack);
    end
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // SEQUENCE
  // Both resets assert together and each is released after its own minimum length, the core
  // reset first.
  initial begin
    repeat (2) @(negedge reg_clk);
    #(0.2);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
        core_checking = 1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_PERIOD / 4.0);
        reg_rst_n = 1'b1;
        reg_checking = 1;
      end
    join

    // A read in the first reg_clk cycle after reset, then idle
    transfer(1'b0, {BLOCK_TOP, TOP_ID}, '0);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    transfer(1'b0, {BLOCK_TOP, TOP_ID}, '0);
    transfer(1'b1, {BLOCK_TOP, TOP_LINK_EN}, 32'h0000_ffff);
    transfer(1'b0, {BLOCK_TOP, TOP_LINK_EN}, '0);
    transfer(1'b0, {BLOCK_TOP, TOP_SAFE_TIME}, '0);
    transfer(1'b0, {BLOCK_TOP, TOP_DROP_CREDIT}, '0);
    transfer(1'b1, {BLOCK_SLICE0, SLICE_CTRL}, '0);
    transfer(1'b0, {BLOCK_SLICE0, SLICE_STATUS}, '0);
    transfer(1'b0, {BLOCK_SLICE0 + 3'd3, SLICE_CELLS_IN}, '0);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    if (unknowns == 0 && failures == 0) begin
      $display("XCHECK PASS rsq_top: fab*_credit, egr*_valid, egr*_sop and reg_ack known in %0d samples after reset", samples);
      $finish;
    end
    if (unknowns > 0) begin
      $display("XCHECK FAIL rsq_top: %0d unknown samples of %0d, first %s", unknowns, samples, first_unknown);
    end else begin
      $display("XCHECK FAIL rsq_top: %0d register transfers not completed", failures);
    end
    $fatal(1);
  end

  // A bench that hangs fails.
  initial begin
    #(100_000.0);
    $display("XCHECK FAIL rsq_top: time-out at %0.3f ns", $realtime);
    $fatal(1);
  end

endmodule
