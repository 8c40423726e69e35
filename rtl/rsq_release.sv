// Release: bucket selection, pop sequencing, release time and flush control.
module rsq_release
  import rsq_pkg::*;
#(
  localparam int GROUP_W = 16,
  localparam int GROUPS = NUM_BUCKETS / GROUP_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pin_rst_n,   // the slice pin reset, one cycle ahead of rst_n
  input  logic                   slot_phase,

  // SAFE TIME AND SLOT STATE
  input  logic [TS_W-1:0]        local_safe_time,
  input  logic                   local_safe_valid,
  input  logic                   empty,
  input  logic                   append,

  // BUCKET LIST
  input  logic [NUM_BUCKETS-1:0] occupancy,
  input  logic                   append_links,
  input  logic [BUCKET_W-1:0]    append_bucket,
  input  logic [SLOT_W-1:0]      append_slot,
  input  logic                   link_en,
  input  logic [SLOT_W-1:0]      link_tail,
  input  logic [SLOT_W-1:0]      link_slot,
  input  logic [SLOT_W-1:0]      head_slot,
  input  logic [SLOT_W-1:0]      next_slot,
  input  logic                   popped_linked,
  output logic                   head_read_en,
  output logic [BUCKET_W-1:0]    head_read_bucket,
  output logic                   pop_en,
  output logic [SLOT_W-1:0]      pop_slot,
  output logic                   popped,
  output logic [SLOT_W-1:0]      popped_slot,
  output logic                   retire_en,
  output logic [GROUPS-1:0]      retire_group,
  output logic [GROUP_W-1:0]     retire_low,

  // EGRESS CREDITS
  input  logic                   credit_return,

  // STATE
  output logic [TS_W-1:0]        release_time,
  output logic                   flush_mode,
  output logic                   overrun,
  output logic                   overrun_event,
  output logic                   flushing
);

  localparam int LOW_W = $clog2(GROUP_W);
  localparam int CREDITS = EGRESS_FIFO_BEATS / 2;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                   lost;
  logic                   popping;
  logic [BUCKET_W-1:0]    current_bucket;
  logic [GROUPS-1:0]      exclude_group;       // one-hot, zero while no bucket is popped
  logic [GROUP_W-1:0]     exclude_low;         // one-hot
  logic                   start_pop;
  logic                   chase_pop;
  logic                   pending;
  logic [SLOT_W-1:0]      chase_slot;
  logic                   selected_last;
  logic [CREDIT_W-1:0]    credits;

  logic                   first_valid;
  logic [BUCKET_W-1:0]    first_bucket;
  logic [TS_W-1:0]        first_time;
  logic                   second_valid;
  logic [BUCKET_W-1:0]    second_bucket;
  logic [TS_W-1:0]        second_time;
  logic                   found_now;
  logic [TS_W-1:0]        search_limit;

  logic                   candidate_valid;
  logic [BUCKET_W-1:0]    candidate_bucket;
  logic [TS_W-1:0]        candidate_time;

  logic                   decide;
  logic                   append_hit;
  logic                   link_hit;
  logic                   last;
  logic                   has_next;
  logic [SLOT_W-1:0]      successor;
  logic                   engine_free;
  logic                   credit_ok;
  logic                   select;
  logic                   issue_chase;
  logic                   idle;

  logic [TS_W-1:0]        safe_distance;
  logic                   safe_ahead;
  logic                   limit_ahead;
  logic                   overrun_reached;
  logic                   settled;
  logic                   flush_settling;

  // SEARCH
  rsq_bucket_search u_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .occupancy     (occupancy),
    .exclude_group (exclude_group),
    .exclude_low   (exclude_low),
    .release_time  (release_time),
    .safe_time     (local_safe_time),
    .flush         (flush_mode),
    .first_valid   (first_valid),
    .first_bucket  (first_bucket),
    .first_time    (first_time),
    .second_valid  (second_valid),
    .second_bucket (second_bucket),
    .second_time   (second_time),
    .found_now     (found_now),
    .search_limit  (search_limit)
  );

  // CANDIDATE
  // Search results are two cycles old. When the last decision selected a bucket, that
  // bucket is still the first result, so the second one is the next candidate.
  assign candidate_valid = selected_last ? second_valid : first_valid;
  assign candidate_bucket = selected_last ? second_bucket : first_bucket;
  assign candidate_time = selected_last ? second_time : first_time;

  // POP DECISION
  // Decisions are taken in phase 0 on the pop of the cycle before. A cell linked behind the
  // popped cell in this cycle has not reached the next macro yet, so its slot is forwarded,
  // and an append that reads the tail in this cycle goes behind the popped cell.
  assign decide = !slot_phase;
  assign append_hit = append_links && popping && append_bucket == current_bucket;
  assign link_hit = link_en && link_tail == popped_slot;
  assign last = !popped_linked && !append_hit;
  assign has_next = popped && !last;

  always_comb begin
    if (link_hit) begin
      successor = link_slot;
    end else if (popped_linked) begin
      successor = next_slot;
    end else begin
      successor = append_slot;
    end
  end

  assign engine_free = !popping || (popped && last);
  assign credit_ok = credits != '0;
  assign select = decide && engine_free && candidate_valid && credit_ok && !flush_settling;
  assign issue_chase = decide && (has_next || pending) && credit_ok;
  assign idle = engine_free && !select;

  // The head is read for every candidate, so a selection is never a cycle late.
  assign head_read_en = decide && candidate_valid;
  assign head_read_bucket = candidate_bucket;

  assign pop_en = start_pop || chase_pop;
  assign pop_slot = start_pop ? head_slot : chase_slot;
  assign retire_en = popped && last;
  assign retire_group = exclude_group;
  assign retire_low = exclude_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popping <= 1'b0;
      exclude_group <= '0;
      start_pop <= 1'b0;
      chase_pop <= 1'b0;
      pending <= 1'b0;
      selected_last <= 1'b0;
      popped <= 1'b0;
      credits <= CREDIT_W'(CREDITS);
    end else begin
      popped <= pop_en;
      start_pop <= select;
      chase_pop <= issue_chase;
      credits <= credits - CREDIT_W'(select || issue_chase) + CREDIT_W'(credit_return);
      if (decide) begin
        selected_last <= select;
        pending <= (has_next || pending) && !credit_ok;
        if (select) begin
          popping <= 1'b1;
          exclude_group <= GROUPS'(1) << candidate_bucket[BUCKET_W-1:LOW_W];
        end else if (engine_free) begin
          popping <= 1'b0;
          exclude_group <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      current_bucket <= candidate_bucket;
      exclude_low <= GROUP_W'(1) << candidate_bucket[LOW_W-1:0];
    end
    if (has_next) begin
      chase_slot <= successor;
    end
    if (pop_en) begin
      popped_slot <= pop_slot;
    end
  end

  // FLUSH START
  // A flush selects nothing until the appends classified before it began are in the map and
  // have passed the search. Without the wait such a cell could land in a bucket behind R.
  localparam int FLUSH_SETTLE = 4;

  logic [$clog2(FLUSH_SETTLE+1)-1:0] flush_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_mode) begin
      flush_wait <= ($bits(flush_wait))'(FLUSH_SETTLE);
    end else if (flush_wait != '0) begin
      flush_wait <= flush_wait - 1'b1;
    end
  end

  assign flush_settling = flush_mode && flush_wait != '0;

  // RELEASE TIME AND FLUSH
  // With no slot in use and no append starting, every later cell is at or past the local
  // safe time, so R moves straight to it. Otherwise R moves to the safe time of the search
  // mask while no bucket up to it holds a cell. That mask is one cycle behind the map, which
  // covers the append of a cell classified in the cycle before.
  // An empty slice leaves overrun even while the safe time is not valid, because the top ends
  // lost time only once no slice is flushing. Lost alone then holds the flush until R is loaded.
  assign safe_distance = local_safe_time - release_time;
  assign safe_ahead = !safe_distance[TS_W-1] && safe_distance != '0;
  assign limit_ahead = ts_diff(search_limit, release_time) > 0;
  assign overrun_reached = !safe_distance[TS_W-1] && safe_distance >= TS_W'(OVERRUN_DISTANCE);
  assign settled = empty && !append;
  assign flush_mode = overrun || lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_time <= '0;
      lost <= 1'b1;
      overrun <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= 1'b0;
      if (select) begin
        release_time <= candidate_time;
      end else if (idle && flush_mode) begin
        if (settled) begin
          overrun <= 1'b0;
        end
        if (settled && local_safe_valid) begin
          release_time <= local_safe_time;
          lost <= 1'b0;
        end
      end else if (idle && local_safe_valid) begin
        if (settled) begin
          if (safe_ahead) begin
            release_time <= local_safe_time;
          end
        end else if (!found_now && limit_ahead) begin
          release_time <= search_limit;
        end
      end
      if (!local_safe_valid) begin
        lost <= 1'b1;
      end
      if (!flush_mode && local_safe_valid && overrun_reached) begin
        overrun <= 1'b1;
        overrun_event <= 1'b1;
      end
    end
  end

  // Cleared from the slice pin reset, so that flushing falls one cycle after the reset does.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      flushing <= 1'b0;
    end else begin
      flushing <= overrun || (lost && !empty);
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

  select_other_bucket: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(select && popping) || candidate_bucket != current_bucket);

  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credits <= CREDIT_W'(CREDITS));

  release_time_forward: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(flush_mode) || ts_diff(release_time, $past(release_time)) >= 0);

  pop_in_phase_one: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pop_en || slot_phase);

  // A slice that has held no cell for eight cycles is not flushing.
  int settled_cycles = 0;

  always @(posedge clk) begin
    settled_cycles <= settled ? settled_cycles + 1 : 0;
  end

  flush_ends_when_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    settled_cycles < 8 || !flushing);
`endif

endmodule
