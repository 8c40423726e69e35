// Four-to-one cell selector at one slice's height, registered at the slice's steering input.
module rsq_steer_select
  import rsq_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  // FIFO BUSES ON THE SPINE
  input  logic [NUM_GROUPS-1:0]              bus_valid,
  input  logic [NUM_GROUPS-1:0]              bus_sop,
  input  logic [NUM_GROUPS-1:0][BEAT_W-1:0]  bus_data,

  // SELECT FROM THE STEERING STAGE
  input  logic                               select_valid,
  input  logic                               select_sop,
  input  logic [NUM_GROUPS-1:0]              select_source,  // one-hot

  // SLICE STEERING INPUT
  output logic                               cell_valid,
  output logic                               cell_sop,
  output logic [BEAT_W-1:0]                  cell_data
);

  logic data_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cell_valid <= 1'b0;
      cell_sop <= 1'b0;
    end else begin
      cell_valid <= select_valid;
      cell_sop <= select_sop;
    end
  end

  rsq_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  logic [BEAT_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      selected = selected | (bus_data[group] & {BEAT_W{select_source[group]}});
    end
  end

  always_ff @(posedge data_clk) begin
    cell_data <= selected;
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

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !select_valid || ((bus_valid & select_source) == select_source && (bus_sop & select_source) == (select_sop ? select_source : '0)));
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !select_valid || (select_source != '0 && (select_source & (select_source - 1'b1)) == '0));
`endif

endmodule
