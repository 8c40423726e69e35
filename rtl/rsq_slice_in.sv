// Slice input: pin registers, cell-slot phase and classification of arriving cells.
module rsq_slice_in
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // STEERING INPUT PINS
  input  logic              cell_valid,
  input  logic              cell_sop,
  input  logic [BEAT_W-1:0] cell_data,

  // SAFE TIME PINS
  input  logic [TS_W-1:0]   safe_time,
  input  logic              safe_valid,

  // RELEASE STATE
  input  logic [TS_W-1:0]   release_time,
  input  logic              flush_mode,
  input  logic              slot_ready,

  // PIPELINE
  output logic              slot_phase,
  output logic              beat_valid,
  output logic [BEAT_W-1:0] beat_data,
  output logic [TS_W-1:0]   local_safe_time,
  output logic              local_safe_valid,
  output logic [TS_W-1:0]   cell_time,
  output logic              store,
  output logic              late,

  // COUNTER EVENTS
  output logic              stored_event,
  output logic              window_event,
  output logic              full_event,
  output logic              flush_event
);

  // Register stages from the slice pins to classification. A cell must never meet a safe
  // time that is newer than the one sent beside it, so the safe-time path is never the shorter.
  localparam int CELL_PATH_DEPTH = 1;
  localparam int SAFE_PATH_DEPTH = 1;

  logic                    beat_sop;
  logic                    data_clk;
  logic [TS_W-1:0]         safe_stage [SAFE_PATH_DEPTH];
  logic [SAFE_PATH_DEPTH-1:0] safe_valid_stage;
  logic                    aligned;
  logic                    first_beat;
  logic                    flushing_now;
  logic                    behind_safe;
  logic [TS_W-1:0]         window_distance;
  logic                    past_window;

  // CELL PIN REGISTERS
  rsq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cell_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= cell_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
    end else begin
      beat_valid <= cell_valid;
      beat_sop <= cell_sop;
    end
  end

  // SAFE TIME PIPELINE
  always_ff @(posedge clk) begin
    safe_stage[0] <= safe_time;
    for (int stage = 1; stage < SAFE_PATH_DEPTH; stage++) begin
      safe_stage[stage] <= safe_stage[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      safe_valid_stage <= '0;
    end else begin
      safe_valid_stage[0] <= safe_valid;
      for (int stage = 1; stage < SAFE_PATH_DEPTH; stage++) begin
        safe_valid_stage[stage] <= safe_valid_stage[stage-1];
      end
    end
  end

  assign local_safe_time = safe_stage[SAFE_PATH_DEPTH-1];
  assign local_safe_valid = safe_valid_stage[SAFE_PATH_DEPTH-1];

  // SLOT PHASE
  // The first beat after reset fixes the phase: its pin cycle is phase 0, so the pin
  // register holds it in phase 1. The top keeps that parity, so it is set only once.
  assign first_beat = beat_valid && beat_sop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
      aligned <= 1'b0;
    end else if (first_beat && !aligned) begin
      slot_phase <= 1'b0;
      aligned <= 1'b1;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  // CLASSIFY
  assign cell_time = beat_data[TS_W-1:0];
  assign flushing_now = flush_mode || !local_safe_valid;
  assign behind_safe = ts_diff(cell_time, local_safe_time) < 0;

  // A cell that is not late is at or past R, so the unsigned distance is exact.
  assign window_distance = cell_time - release_time;
  assign past_window = |window_distance[TS_W-1:BUCKET_W];

  assign store = first_beat && !flushing_now && !behind_safe && !past_window && slot_ready;
  assign late = first_beat && !flushing_now && behind_safe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_event <= 1'b0;
      window_event <= 1'b0;
      full_event <= 1'b0;
      flush_event <= 1'b0;
    end else begin
      stored_event <= store;
      window_event <= first_beat && !flushing_now && !behind_safe && past_window;
      full_event <= first_beat && !flushing_now && !behind_safe && !past_window && !slot_ready;
      flush_event <= first_beat && flushing_now;
    end
  end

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

  safe_path_not_shorter: assert property (@(posedge clk) SAFE_PATH_DEPTH >= CELL_PATH_DEPTH);

  cell_path_depth: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !first_beat || $past(cell_valid && cell_sop, CELL_PATH_DEPTH));

  safe_path_depth: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(rst_n, SAFE_PATH_DEPTH) || local_safe_valid == $past(safe_valid, SAFE_PATH_DEPTH));

  first_beat_in_phase_zero: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(first_beat && aligned) || slot_phase);

  second_beat_follows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(first_beat) || (beat_valid && !beat_sop));
`endif

endmodule
