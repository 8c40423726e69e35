module rsq_reg_master
  import rsq_model_pkg::*;
  import rsq_bench_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT_CYCLES = 2000;
  localparam int IDLE = 0;
  localparam int REQUEST = 1;
  localparam int RELEASE = 2;

  bit started;
  int reset_edges;
  logic last_ack;
  bit keep_request_in_reset;   // hold reg_req through a register-port reset instead of dropping it
  bit aborted;                 // the last transfer was cut by a register-port reset
  real ack_time;               // when the last acknowledge was seen

  int state;
  int waited;
  bit command_valid;
  bit command_write;
  logic [7:0] command_address;
  logic [31:0] command_data;
  bit command_done;
  logic [31:0] command_result;

  initial begin
    started = 0;
    reset_edges = 0;
    last_ack = 0;
    keep_request_in_reset = 0;
    aborted = 0;
    ack_time = 0.0;
    state = IDLE;
    waited = 0;
    command_valid = 0;
    command_done = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // HANDSHAKE MONITOR
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_edges++;
      if (started && reg_ack !== 1'b0) begin
        bench_error($sformatf("reg_ack is not low in register-port reset cycle %0d", reset_edges));
      end
      if (reset_edges >= 4) begin
        started = 1;
      end
      last_ack = reg_ack;
    end else if (started) begin
      reset_edges = 0;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        bench_error("reg_ack is unknown");
      end
      if (reg_ack === 1'b1 && last_ack === 1'b0 && reg_req !== 1'b1) begin
        bench_error($sformatf("reg_ack rose with no request (reg_req %b, master state %0d)", reg_req, state));
      end
      if (reg_ack === 1'b0 && last_ack === 1'b1 && reg_req !== 1'b0) begin
        bench_error($sformatf("reg_ack fell while the request was still high (master state %0d)", state));
      end
      last_ack = reg_ack;
    end
  end

  // MASTER
  task automatic finish_transfer(bit cut);
    aborted = cut;
    state = IDLE;
    command_done = 1;
  endtask

  always @(posedge reg_clk) begin
    case (state)
      IDLE: begin
        if (command_valid && reg_rst_n) begin
          reg_write <= command_write;
          reg_addr <= command_address;
          reg_wdata <= command_data;
          reg_req <= 1'b1;
          command_valid = 0;
          waited = 0;
          state = REQUEST;
        end
      end
      REQUEST: begin
        waited++;
        if (!reg_rst_n) begin
          if (!keep_request_in_reset) begin
            reg_req <= 1'b0;
            finish_transfer(1);
          end
        end else if (reg_ack === 1'b1) begin
          command_result = reg_rdata;
          ack_time = $realtime;
          reg_req <= 1'b0;
          waited = 0;
          state = RELEASE;
        end else if (waited > TIMEOUT_CYCLES) begin
          bench_error($sformatf("register %s at 0x%02h got no acknowledge", reg_write ? "write" : "read", reg_addr));
          reg_req <= 1'b0;
          finish_transfer(1);
        end
      end
      RELEASE: begin
        waited++;
        if (!reg_rst_n) begin
          finish_transfer(1);
        end else if (reg_ack === 1'b0) begin
          finish_transfer(0);
        end else if (waited > TIMEOUT_CYCLES) begin
          bench_error($sformatf("reg_ack at 0x%02h stayed high after the request fell", reg_addr));
          finish_transfer(1);
        end
      end
      default: begin
        state = IDLE;
      end
    endcase
  end

  // TRANSFER
  // With immediate set the request rises at once, which the bench uses at the very end of a reset.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, input bit immediate = 0);
    command_done = 0;
    command_result = '0;
    if (immediate) begin
      reg_write = write;
      reg_addr = address;
      reg_wdata = write_data;
      reg_req = 1'b1;
      waited = 0;
      state = REQUEST;
    end else begin
      command_write = write;
      command_address = address;
      command_data = write_data;
      command_valid = 1;
    end
    wait (command_done);
    read_data = command_result;
  endtask

endmodule
