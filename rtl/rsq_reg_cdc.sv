// Four-phase register port on reg_clk, carried into core_clk by a request and acknowledge pair.
module rsq_reg_cdc (
  // REGISTER-PORT DOMAIN
  input  logic        reg_clk,
  input  logic        reg_rst_n,       // synchronous, from the reg_clk reset tree
  input  logic        reg_live_n,      // reg_clk reset synchronizer output, low at once in reset
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,      // synchronous, from the core_clk reset tree
  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // PIN REGISTERS
  logic        req_pin;
  logic        write_pin;
  logic [7:0]  addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_pin <= reg_write;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // REGISTER-SIDE HANDSHAKE
  logic        request;                // level into the core domain
  logic        acknowledge;            // level from the core domain
  logic        acknowledge_reg;
  logic        reply;                  // reg_ack before its reset mask
  logic        start_transfer;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  rsq_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_reg)
  );

  // A new transfer waits until the core side has dropped its last acknowledge.
  assign start_transfer = req_pin && !request && !reply && !acknowledge_reg;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reply <= 1'b0;
    end else if (start_transfer) begin
      request <= 1'b1;
    end else if (request && acknowledge_reg) begin
      request <= 1'b0;
      reply <= 1'b1;
    end else if (reply && !req_pin) begin
      reply <= 1'b0;
    end
  end

  // The tree clears the reply two edges after the synchronizer asserts, so reg_ack is forced low
  // by the synchronizer output itself. In test mode the mask is held open, because the
  // synchronizer's bypass would make a logic path from reg_rst_n to reg_ack.
  assign reg_ack = reply && (reg_live_n || scan_mode);

  // Held from the request until the core side has acknowledged it.
  always_ff @(posedge reg_clk) begin
    if (start_transfer) begin
      hold_write <= write_pin;
      hold_addr <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

  // Read data is stable while the acknowledge is high, so it is sampled once the synchronized acknowledge rises.
  always_ff @(posedge reg_clk) begin
    if (request && acknowledge_reg) begin
      reg_rdata <= read_hold;
    end
  end

  // CORE-SIDE HANDSHAKE
  logic request_core;
  logic reg_live_core;
  logic busy;
  logic take_request;

  rsq_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_core)
  );

  // A short core reset can end before the reg_clk reset tree has cleared the request, so a
  // request is taken only while the register side is out of reset. The synchronizer output falls
  // at once when reg_rst_n asserts, well before the request register is cleared.
  rsq_sync u_live_sync (
    .clk      (core_clk),
    .async_in (reg_live_n),
    .sync_out (reg_live_core)
  );

  assign take_request = reg_live_core && request_core && !busy && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= take_request;
      if (take_request) begin
        busy <= 1'b1;
      end else if (busy && access_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The hold registers are stable while the synchronized request is high.
  always_ff @(posedge core_clk) begin
    if (take_request) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy && access_done) begin
      read_hold <= access_rdata;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks wait until this unit has seen 16 reset cycles, its minimum reset, because the reset
  // tree passes on its power-up state for a few cycles first. The property below fails in each
  // reset cycle and counts it. Synthesis must not see the counter, since even an unread variable
  // changes how it maps the netlist.
  int   reset_cycles = 0;
  logic reset_seen;

  assert property (@(posedge core_clk) core_rst_n) else reset_cycles++;
  assign reset_seen = reset_cycles >= 16;

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !(access_done && !busy));

  ack_low_in_reset: assert property (@(posedge reg_clk) disable iff (scan_mode)
    reg_live_n || !reg_ack);
`endif

endmodule
