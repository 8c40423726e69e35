// Slice registers: error injection control, status and event counters on the register bus.
module rsq_slice_regs
  import rsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bus_rst_n,      // the slice pin reset, one cycle ahead of rst_n

  // REGISTER BUS PINS
  input  logic                   rbus_req,
  input  logic                   rbus_write,
  input  logic [RBUS_ADDR_W-1:0] rbus_addr,
  input  logic [31:0]            rbus_wdata,
  output logic                   rbus_ack,
  output logic [31:0]            rbus_rdata,

  // EVENTS
  input  logic                   cells_in,
  input  logic                   cells_out,
  input  logic                   drop_late,
  input  logic                   drop_window,
  input  logic                   drop_full,
  input  logic                   drop_flush,
  input  logic                   overrun_event,
  input  logic [7:0]             ecc_single,
  input  logic [7:0]             ecc_double,

  // STATUS
  input  logic                   overrun,
  input  logic                   flushing,
  input  logic                   empty,
  input  logic [TS_W-1:0]        release_time,

  // ERROR INJECTION
  output logic [1:0]             inject,
  input  logic                   inject_used
);

  localparam int BACKLOG_W = 8;

  // COUNTER INDEX, FROM THE FIRST COUNTER ADDRESS
  localparam int COUNTERS = SLICE_OVERRUNS - SLICE_CELLS_IN + 1;
  localparam int CELLS_IN = SLICE_CELLS_IN - SLICE_CELLS_IN;
  localparam int CELLS_OUT = SLICE_CELLS_OUT - SLICE_CELLS_IN;
  localparam int DROP_LATE = SLICE_DROP_LATE - SLICE_CELLS_IN;
  localparam int DROP_WINDOW = SLICE_DROP_WINDOW - SLICE_CELLS_IN;
  localparam int DROP_FULL = SLICE_DROP_FULL - SLICE_CELLS_IN;
  localparam int DROP_FLUSH = SLICE_DROP_FLUSH - SLICE_CELLS_IN;
  localparam int ECC_SINGLE = SLICE_ECC_SINGLE - SLICE_CELLS_IN;
  localparam int ECC_DOUBLE = SLICE_ECC_DOUBLE - SLICE_CELLS_IN;
  localparam int OVERRUNS = SLICE_OVERRUNS - SLICE_CELLS_IN;

  logic                   access;
  logic                   access_write;
  logic [RBUS_ADDR_W-1:0] access_addr;
  logic [31:0]            access_wdata;
  logic                   write_access;
  logic [31:0]            read_value;

  logic [1:0][3:0]           ecc_new;
  logic [1:0][BACKLOG_W-1:0] ecc_backlog;
  logic [1:0]                ecc_event;

  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][31:0] counter_value;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < 8; index++) begin
      total += 4'(bits[index]);
    end
    return total;
  endfunction

  // BUS PIN REGISTERS
  // The request register leaves reset with the pin, so a request in the first cycle after the
  // reset is taken; the access itself happens a cycle later, when rst_n has risen too.
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      access <= 1'b0;
    end else begin
      access <= rbus_req;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= rbus_write;
    access_addr <= rbus_addr;
    access_wdata <= rbus_wdata;
  end

  assign write_access = access && access_write;

  // ERROR INJECTION
  // A write in the cycle of use wins, so the written value stays pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (write_access && access_addr == SLICE_CTRL) begin
      inject <= access_wdata[1:0];
    end else if (inject_used) begin
      inject <= '0;
    end
  end

  // ECC EVENT BACKLOG
  // A beat can carry up to eight word errors, and a counter takes one event a cycle, so the
  // rest wait in a backlog that saturates at its width.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_new <= '0;
    end else begin
      ecc_new[0] <= count_ones(ecc_single);
      ecc_new[1] <= count_ones(ecc_double);
    end
  end

  for (genvar kind = 0; kind < 2; kind++) begin : g_backlog
    logic [BACKLOG_W:0] total;
    logic [BACKLOG_W:0] remaining;

    assign total = ecc_backlog[kind] + ecc_new[kind];
    assign ecc_event[kind] = total != '0;
    assign remaining = total - (BACKLOG_W+1)'(ecc_event[kind]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ecc_backlog[kind] <= '0;
      end else begin
        ecc_backlog[kind] <= remaining[BACKLOG_W] ? '1 : remaining[BACKLOG_W-1:0];
      end
    end
  end

  // COUNTERS
  assign counter_event[CELLS_IN] = cells_in;
  assign counter_event[CELLS_OUT] = cells_out;
  assign counter_event[DROP_LATE] = drop_late;
  assign counter_event[DROP_WINDOW] = drop_window;
  assign counter_event[DROP_FULL] = drop_full;
  assign counter_event[DROP_FLUSH] = drop_flush;
  assign counter_event[ECC_SINGLE] = ecc_event[0];
  assign counter_event[ECC_DOUBLE] = ecc_event[1];
  assign counter_event[OVERRUNS] = overrun_event;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign counter_clear[index] = write_access && access_addr == SLICE_CELLS_IN + RBUS_ADDR_W'(index);

    rsq_counter u_counter (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (counter_clear[index]),
      .event_in (counter_event[index]),
      .count    (counter_value[index])
    );
  end

  // READ
  always_comb begin
    read_value = '0;
    if (access_addr == SLICE_CTRL) begin
      read_value = {30'd0, inject};
    end else if (access_addr == SLICE_STATUS) begin
      read_value = {release_time, 13'd0, empty, flushing, overrun};
    end else if (access_addr >= SLICE_CELLS_IN && access_addr <= SLICE_OVERRUNS) begin
      read_value = counter_value[access_addr - SLICE_CELLS_IN];
    end
  end

  // The answer comes two cycles after the request: pin register, then the answer register.
  // The acknowledge is cleared from the pin reset, so that it falls one cycle after the reset does.
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      rbus_ack <= 1'b0;
    end else begin
      rbus_ack <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbus_rdata <= '0;
    end else begin
      rbus_rdata <= access && !access_write ? read_value : '0;
    end
  end

endmodule
