// Safe-time tracker: sixteen link offsets, their one-cycle minimum, the safe-time load and the lost-time state.
module rsq_tracker
  import rsq_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  // LINKS
  input  logic [NUM_LINKS-1:0][TS_W-1:0]  link_time,
  input  logic [NUM_LINKS-1:0]            link_member,   // enabled with a valid time, or holding cells
  input  logic [NUM_LINKS-1:0]            link_valid,
  input  logic [NUM_LINKS-1:0]            link_enable,

  // DRAIN STATUS
  input  logic [NUM_GROUPS-1:0]           fifo_empty,
  input  logic [NUM_PORTS-1:0]            slice_flushing,

  // SAFE TIME
  output logic [TS_W-1:0]                 safe_time,
  output logic                            safe_valid,
  output logic [TS_W-1:0]                 hold_time,
  output logic                            hold_valid,
  output logic                            lost,
  output logic                            lost_flush,
  output logic                            lost_event
);

  // The hold rule compares against a copy of the safe time that is older than any R a slice can
  // hold when the cell is classified, or a cell let go could land past R + NUM_BUCKETS. A slice's S
  // is four cycles behind this register, and its R follows its S at most five cycles later (search
  // mask, lane, candidate and select registers, and the select phase).
  localparam int SAFE_TO_SLICE = 4;
  localparam int SLICE_SAFE_TO_RELEASE = 5;
  localparam int HOLD_DELAY = 12;
  localparam int HOLD_STRIDE = 4;
  localparam int HOLD_STAGES = HOLD_DELAY / HOLD_STRIDE + 1;

  // The lost-time state discards held cells only once no match can still be in flight, and lasts
  // long enough for the slices to see the safe time drop and raise their flushing flags.
  localparam int LOST_FLUSH_WAIT = 4;
  localparam int LOST_MIN = 32;

  localparam int LOAD_STEPS = NUM_LINKS;

  typedef enum logic [1:0] {
    STATE_INVALID,
    STATE_LOAD,
    STATE_VALID,
    STATE_LOST
  } state_t;

  state_t state;

  // INPUT REGISTERS
  // Each link's time is taken relative to the safe time as it enters. In the next cycle it is
  // corrected by that cycle's step, which keeps the wide subtraction out of the loop.
  logic [TS_W-1:0]                  safe;
  logic [OFFSET_W-1:0]              step;
  logic [OFFSET_W-1:0]              step_last;
  logic [NUM_LINKS-1:0][TS_W-1:0]   relative;
  logic [NUM_LINKS-1:0]             member;
  logic [NUM_LINKS-1:0]             valid;
  logic [NUM_LINKS-1:0]             enable;
  logic                             hold;

  always_ff @(posedge core_clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      relative[link] <= link_time[link] - safe;
    end
  end

  // A link that joins the minimum holds the safe time for the cycle in which its offset is not yet
  // in the registers, and an enabled link without a time in the minimum holds it until it has one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      member <= '0;
      valid <= '0;
      enable <= '0;
      hold <= 1'b1;
      step_last <= '0;
    end else begin
      member <= link_member;
      valid <= link_valid;
      enable <= link_enable;
      hold <= (link_member & ~member) != '0 || (link_enable & ~(link_valid & link_member)) != '0
              || state != STATE_VALID;
      step_last <= step;
    end
  end

  // CLAMPED OFFSETS
  logic [NUM_LINKS-1:0][OFFSET_W-1:0] offset;
  logic [NUM_LINKS-1:0][OFFSET_W-1:0] clamped;
  logic [NUM_LINKS-1:0]               behind;
  logic [NUM_LINKS-1:0]               ahead;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_relative
    logic [TS_W:0] corrected;

    assign corrected = {relative[link][TS_W-1], relative[link]} - (TS_W+1)'(step_last);
    assign behind[link] = corrected[TS_W];
    assign ahead[link] = !corrected[TS_W] && corrected[TS_W-1:OFFSET_W] != '0;
    assign clamped[link] = behind[link] ? '0 : (ahead[link] ? OFFSET_W'(OFFSET_MAX) : corrected[OFFSET_W-1:0]);
  end

  // ONE-CYCLE UPDATE
  // The minimum of the sixteen offsets moves the safe time, and every new offset is rebased by it in
  // the same cycle. This loop is not pipelined. All 120 pairs are compared at once and the winner
  // (the lowest index among equals) selects the minimum. The rebasing subtractors use a
  // parallel-prefix borrow.
  function automatic logic [OFFSET_W:0] subtract_fast(input logic [OFFSET_W-1:0] a, input logic [OFFSET_W-1:0] b);
    logic [OFFSET_W:0]   generate_bits;
    logic [OFFSET_W:0]   propagate_bits;
    logic [OFFSET_W:0]   generate_next;
    logic [OFFSET_W:0]   propagate_next;
    logic [OFFSET_W-1:0] half_sum;
    half_sum = a ^ ~b;
    generate_bits = {a & ~b, 1'b1};
    propagate_bits = {half_sum, 1'b0};
    for (int span = 1; span <= OFFSET_W; span = span * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int index = span; index <= OFFSET_W; index++) begin
        generate_next[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index-span]);
        propagate_next[index] = propagate_bits[index] & propagate_bits[index-span];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    subtract_fast = {!generate_bits[OFFSET_W], half_sum ^ generate_bits[OFFSET_W-1:0]};
  endfunction

  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] not_above;      // [i][j]: offset i is at or below offset j
  logic [NUM_LINKS-1:0]                winner;
  logic [OFFSET_W-1:0][NUM_LINKS-1:0]  minimum_picked;
  logic [OFFSET_W-1:0]                 minimum;
  logic [NUM_LINKS-1:0][OFFSET_W-1:0]  offset_next;
  logic [TS_W-1:0]                     safe_advanced;
  logic                                advance;

  for (genvar first = 0; first < NUM_LINKS; first++) begin : g_first
    for (genvar second = 0; second < NUM_LINKS; second++) begin : g_second
      if (first < second) begin : g_compare
        assign not_above[first][second] = offset[first] <= offset[second];
      end else if (first > second) begin : g_mirror
        assign not_above[first][second] = !not_above[second][first];
      end else begin : g_self
        assign not_above[first][second] = 1'b1;
      end
    end
  end

  // An offset wins when it is at or below every later one and below every earlier one.
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_winner
    logic [NUM_LINKS-1:0] beats;

    for (genvar other = 0; other < NUM_LINKS; other++) begin : g_other
      if (other < link) begin : g_earlier
        assign beats[other] = !not_above[other][link];
      end else begin : g_later
        assign beats[other] = not_above[link][other];
      end
    end

    assign winner[link] = &beats;
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_pick
    for (genvar index = 0; index < OFFSET_W; index++) begin : g_minimum_bit
      assign minimum_picked[index][link] = offset[link][index] && winner[link];
    end
  end

  for (genvar index = 0; index < OFFSET_W; index++) begin : g_minimum
    assign minimum[index] = |minimum_picked[index];
  end

  assign safe_advanced = safe + TS_W'(minimum);

  assign advance = state == STATE_VALID && !hold && member != '0;
  assign step = advance ? minimum : '0;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_rebase
    logic [OFFSET_W:0] difference;

    assign difference = subtract_fast(clamped[link], step);
    assign offset_next[link] = !member[link] ? OFFSET_W'(OFFSET_MAX) : (difference[OFFSET_W] ? '0 : difference[OFFSET_W-1:0]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offset <= {NUM_LINKS{OFFSET_W'(OFFSET_MAX)}};
    end else begin
      offset <= offset_next;
    end
  end

  // SAFE-TIME LOAD
  // The safe time starts at the first member's time, then moves to any member found behind it.
  // Each move waits two cycles for the relative times to follow. Times are compared modulo 2^16,
  // so the walk is capped at one step a link in case the links disagree by more than half the range.
  logic                   ready;
  logic                   load_first;
  logic [1:0]             load_wait;
  logic [NUM_LINKS-1:0]   load_candidates;
  logic [NUM_LINKS-1:0]   load_pick;
  logic [TS_W-1:0][NUM_LINKS-1:0] load_picked;
  logic [TS_W-1:0]        load_time;
  logic [$clog2(LOAD_STEPS+1)-1:0] load_steps;

  assign ready = enable != '0 && (enable & ~(valid & member)) == '0;
  assign load_candidates = load_first ? member : (behind & member);
  assign load_pick = load_candidates & ~(load_candidates - 1'b1);

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_load
    for (genvar index = 0; index < TS_W; index++) begin : g_bit
      assign load_picked[index][link] = link_time[link][index] && load_pick[link];
    end
  end

  for (genvar index = 0; index < TS_W; index++) begin : g_load_time
    assign load_time[index] = |load_picked[index];
  end

  // LOST TIME
  logic       lost_hit;
  logic [5:0] lost_count;

  // With no link enabled, lost time waits until the last disabled link has no cell left in the top,
  // because those cells are still delivered.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lost_hit <= 1'b0;
    end else begin
      lost_hit <= state == STATE_VALID && ((enable & valid & member & ahead) != '0 || (enable == '0 && member == '0));
    end
  end

  // STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_INVALID;
      safe <= '0;
      load_first <= 1'b0;
      load_wait <= '0;
      load_steps <= '0;
      lost_count <= '0;
      lost_event <= 1'b0;
    end else begin
      lost_event <= 1'b0;
      case (state)
        STATE_INVALID: begin
          if (ready) begin
            state <= STATE_LOAD;
            load_first <= 1'b1;
            load_wait <= '0;
            load_steps <= '0;
          end
        end
        STATE_LOAD: begin
          if (!ready) begin
            state <= STATE_INVALID;
          end else if (load_wait != '0) begin
            load_wait <= load_wait - 1'b1;
          end else if (load_candidates != '0 && load_steps != ($bits(load_steps))'(LOAD_STEPS)) begin
            safe <= load_time;
            load_first <= 1'b0;
            load_wait <= 2'd2;
            load_steps <= load_steps + 1'b1;
          end else begin
            state <= STATE_VALID;
          end
        end
        STATE_VALID: begin
          if (advance) begin
            safe <= safe_advanced;
          end
          if (lost_hit) begin
            state <= STATE_LOST;
            lost_event <= 1'b1;
            lost_count <= '0;
          end
        end
        default: begin
          if (lost_count != '1) begin
            lost_count <= lost_count + 1'b1;
          end
          if (lost_count >= 6'(LOST_MIN) && fifo_empty == '1 && slice_flushing == '0) begin
            state <= STATE_INVALID;
          end
        end
      endcase
    end
  end

  assign safe_time = safe;
  assign safe_valid = state == STATE_VALID;
  assign lost = state == STATE_LOST;
  assign lost_flush = state == STATE_LOST && lost_count >= 6'(LOST_FLUSH_WAIT);

  // DELAYED COPY FOR THE HOLD RULE
  // A snapshot every HOLD_STRIDE cycles shifts through HOLD_STAGES registers, so the last one is
  // between HOLD_DELAY + 1 and HOLD_DELAY + HOLD_STRIDE cycles old.
  logic [$clog2(HOLD_STRIDE)-1:0]   hold_tick;
  logic [HOLD_STAGES-1:0][TS_W-1:0] hold_stage;
  logic [HOLD_STAGES-1:0]           hold_stage_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_tick <= '0;
      hold_stage_valid <= '0;
    end else begin
      hold_tick <= hold_tick + 1'b1;
      if (!safe_valid) begin
        hold_stage_valid <= '0;
      end else if (hold_tick == '0) begin
        hold_stage_valid <= {hold_stage_valid[HOLD_STAGES-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_tick == '0) begin
      hold_stage <= {hold_stage[HOLD_STAGES-2:0], safe};
    end
  end

  assign hold_time = hold_stage[HOLD_STAGES-1];
  assign hold_valid = hold_stage_valid[HOLD_STAGES-1] && safe_valid;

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

  assert property (@(posedge core_clk) (HOLD_STAGES - 1) * HOLD_STRIDE + 1 >= HOLD_DELAY);
  assert property (@(posedge core_clk) HOLD_DELAY > SAFE_TO_SLICE + SLICE_SAFE_TO_RELEASE);

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) step <= offset[link]);
  end

  // S moves or loads only while every enabled link has a valid time in the minimum.
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    safe == $past(safe) || $past((enable & ~(valid & member)) == '0));
`endif

endmodule
