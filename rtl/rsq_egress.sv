// Egress: east output register with an eight-beat FIFO beside it, bypassed when empty.
module rsq_egress
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pin_rst_n,     // the slice pin reset, one cycle ahead of rst_n
  input  logic              scan_en,

  // CORRECTED BEATS
  input  logic              beat_valid,
  input  logic              beat_sop,
  input  logic [BEAT_W-1:0] beat_data,

  // EGRESS PINS
  output logic              egr_valid,
  output logic              egr_sop,
  output logic [BEAT_W-1:0] egr_data,
  input  logic              egr_ready,

  output logic              credit_return
);

  localparam int DEPTH = EGRESS_FIFO_BEATS;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [BEAT_W:0]       entry [DEPTH];     // {sop, data}
  logic [DEPTH-1:0]      write_select;     // one-hot
  logic [DEPTH-1:0]      read_select;      // one-hot
  logic [POINTER_W:0]    count;
  logic                  load;
  logic                  fifo_empty;
  logic                  fifo_write;
  logic                  fifo_read;
  logic                  next_valid;
  logic [BEAT_W:0]       next_beat;
  logic                  output_clk;
  logic                  ready_seen;
  logic                  second_offered;

  // FLOW CONTROL
  // The output register loads on the ready pin itself, so a beat moves at every edge where
  // egr_valid and egr_ready are both high.
  assign load = !egr_valid || egr_ready;
  assign fifo_empty = count == '0;
  assign fifo_write = beat_valid && (!fifo_empty || !load);
  assign fifo_read = load && !fifo_empty;
  assign next_valid = !fifo_empty || beat_valid;
  always_comb begin
    next_beat = fifo_empty ? {beat_sop, beat_data} : '0;
    for (int index = 0; index < DEPTH; index++) begin
      next_beat |= !fifo_empty && read_select[index] ? entry[index] : '0;
    end
  end

  // FIFO ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic            entry_clk;
    logic [BEAT_W:0] stored;

    rsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {beat_sop, beat_data};
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (fifo_write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (fifo_read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + (POINTER_W+1)'(fifo_write) - (POINTER_W+1)'(fifo_read);
    end
  end

  // EAST OUTPUT REGISTER
  // Cleared from the slice pin reset, so that egr_valid falls one cycle after the reset does.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      egr_valid <= 1'b0;
      egr_sop <= 1'b0;
    end else if (load) begin
      egr_valid <= next_valid;
      egr_sop <= next_beat[BEAT_W];
    end
  end

  rsq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load && next_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    egr_data <= next_beat[BEAT_W-1:0];
  end

  // CREDIT RETURN
  // A registered copy of the ready pin closes the credit loop, one cycle after the second
  // half of a cell has moved.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      second_offered <= 1'b0;
    end else begin
      ready_seen <= egr_ready;
      second_offered <= egr_valid && !egr_sop;
    end
  end

  assign credit_return = ready_seen && second_offered;

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait until this unit has seen 16 reset cycles, its minimum reset, because the reset
  // tree passes on its power-up state for a few cycles first. The property below fails in each
  // reset cycle and counts it. Synthesis must not see the counter, since even an unread variable
  // changes how it maps the netlist.
  int   reset_cycles = 0;
  logic reset_seen;

  assert property (@(posedge clk) rst_n) else reset_cycles++;
  assign reset_seen = reset_cycles >= 16;

  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !fifo_write || count < (POINTER_W+1)'(DEPTH) || fifo_read);

  fifo_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    count <= (POINTER_W+1)'(DEPTH));
`endif

endmodule
