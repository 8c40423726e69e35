// One egress port: classify, payload store with ECC, bucket lists, release and egress.
module rsq_slice
  import rsq_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,     // synchronous, from the top's reset tree

  // STEERING INPUT
  input  logic         cell_valid,
  input  logic         cell_sop,
  input  logic [511:0] cell_data,

  // SAFE TIME
  input  logic [15:0]  safe_time,
  input  logic         safe_valid,
  output logic         flushing,
  output logic [15:0]  release_time,   // R, from the release register

  // REGISTER BUS
  input  logic         rbus_req,
  input  logic         rbus_write,
  input  logic [4:0]   rbus_addr,
  input  logic [31:0]  rbus_wdata,
  output logic         rbus_ack,
  output logic [31:0]  rbus_rdata,

  // EGRESS
  output logic         egr_valid,
  output logic         egr_sop,
  output logic [511:0] egr_data,
  input  logic         egr_ready,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int WORD_W = 64;
  localparam int WORD_CHECK_W = 8;
  localparam int WORDS = BEAT_W / WORD_W;
  localparam int ROW_W = BEAT_W + WORDS * WORD_CHECK_W;
  localparam int GROUP_W = 16;
  localparam int GROUPS = NUM_BUCKETS / GROUP_W;

  logic                   reset_n;

  // Input and classification
  logic                   slot_phase;
  logic                   beat_valid;
  logic [BEAT_W-1:0]      beat_data;
  logic [TS_W-1:0]        local_safe_time;
  logic                   local_safe_valid;
  logic [TS_W-1:0]        cell_time;
  logic                   store;
  logic                   late;
  logic                   stored_event;
  logic                   window_event;
  logic                   full_event;
  logic                   flush_event;

  // Append
  logic                   append;
  logic [BUCKET_W-1:0]    append_bucket;
  logic                   late_flag;
  logic                   slot_ready;
  logic [SLOT_W-1:0]      append_slot;
  logic                   empty;
  logic                   append_links;
  logic                   link_en;
  logic [SLOT_W-1:0]      link_tail;
  logic [SLOT_W-1:0]      link_slot;

  // Release
  logic [NUM_BUCKETS-1:0] occupancy;
  logic                   head_read_en;
  logic [BUCKET_W-1:0]    head_read_bucket;
  logic [SLOT_W-1:0]      head_slot;
  logic                   pop_en;
  logic [SLOT_W-1:0]      pop_slot;
  logic [SLOT_W-1:0]      next_slot;
  logic                   popped;
  logic [SLOT_W-1:0]      popped_slot;
  logic                   popped_linked;
  logic                   retire_en;
  logic [GROUPS-1:0]      retire_group;
  logic [GROUP_W-1:0]     retire_low;
  logic                   flush_mode;
  logic                   overrun;
  logic                   overrun_event;

  // Payload and egress
  logic [1:0]             inject;
  logic                   inject_used;
  logic                   row_valid;
  logic                   row_sop;
  logic [ROW_W-1:0]       row;
  logic [BEAT_W-1:0]      corrected;
  logic [WORDS-1:0]       single_error;
  logic [WORDS-1:0]       double_error;
  logic                   credit_return;

  // RESET
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // INPUT AND CLASSIFICATION
  rsq_slice_in u_in (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .cell_valid       (cell_valid),
    .cell_sop         (cell_sop),
    .cell_data        (cell_data),
    .safe_time        (safe_time),
    .safe_valid       (safe_valid),
    .release_time     (release_time),
    .flush_mode       (flush_mode),
    .slot_ready       (slot_ready),
    .slot_phase       (slot_phase),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .local_safe_time  (local_safe_time),
    .local_safe_valid (local_safe_valid),
    .cell_time        (cell_time),
    .store            (store),
    .late             (late),
    .stored_event     (stored_event),
    .window_event     (window_event),
    .full_event       (full_event),
    .flush_event      (flush_event)
  );

  rsq_bucket_select u_bucket_select (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .store       (store),
    .late        (late),
    .cell_bucket (cell_time[BUCKET_W-1:0]),
    .safe_bucket (local_safe_time[BUCKET_W-1:0]),
    .append      (append),
    .bucket      (append_bucket),
    .late_flag   (late_flag)
  );

  // SLOTS
  rsq_free_map u_free_map (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .slot_phase (slot_phase),
    .allocate   (append),
    .free_en    (popped),
    .free_slot  (popped_slot),
    .slot_ready (slot_ready),
    .slot       (append_slot),
    .empty      (empty)
  );

  // PAYLOAD
  rsq_payload u_payload (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .slot_phase       (slot_phase),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .write_en         (append),
    .write_slot       (append_slot),
    .inject           (inject),
    .inject_used      (inject_used),
    .first_read_en    (pop_en),
    .first_read_slot  (pop_slot),
    .second_read_en   (popped),
    .second_read_slot (popped_slot),
    .row_valid        (row_valid),
    .row_sop          (row_sop),
    .row              (row)
  );

  // BUCKET LISTS AND RELEASE
  rsq_bucket_list u_bucket_list (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .slot_phase       (slot_phase),
    .append           (append),
    .append_bucket    (append_bucket),
    .append_slot      (append_slot),
    .append_links     (append_links),
    .link_en          (link_en),
    .link_tail        (link_tail),
    .link_slot        (link_slot),
    .head_read_en     (head_read_en),
    .head_read_bucket (head_read_bucket),
    .head_slot        (head_slot),
    .pop_en           (pop_en),
    .pop_slot         (pop_slot),
    .next_slot        (next_slot),
    .popped_slot      (popped_slot),
    .popped_linked    (popped_linked),
    .retire_en        (retire_en),
    .retire_group     (retire_group),
    .retire_low       (retire_low),
    .occupancy        (occupancy)
  );

  rsq_release u_release (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .pin_rst_n        (core_rst_n),
    .slot_phase       (slot_phase),
    .local_safe_time  (local_safe_time),
    .local_safe_valid (local_safe_valid),
    .empty            (empty),
    .append           (append),
    .occupancy        (occupancy),
    .append_links     (append_links),
    .append_bucket    (append_bucket),
    .append_slot      (append_slot),
    .link_en          (link_en),
    .link_tail        (link_tail),
    .link_slot        (link_slot),
    .head_slot        (head_slot),
    .next_slot        (next_slot),
    .popped_linked    (popped_linked),
    .head_read_en     (head_read_en),
    .head_read_bucket (head_read_bucket),
    .pop_en           (pop_en),
    .pop_slot         (pop_slot),
    .popped           (popped),
    .popped_slot      (popped_slot),
    .retire_en        (retire_en),
    .retire_group     (retire_group),
    .retire_low       (retire_low),
    .credit_return    (credit_return),
    .release_time     (release_time),
    .flush_mode       (flush_mode),
    .overrun          (overrun),
    .overrun_event    (overrun_event),
    .flushing         (flushing)
  );

  // CORRECTION AND EGRESS
  rsq_ecc_dec #(
    .DATA_W  (WORD_W),
    .CHECK_W (WORD_CHECK_W),
    .WORDS   (WORDS)
  ) u_correct (
    .data         (row[BEAT_W-1:0]),
    .check        (row[ROW_W-1:BEAT_W]),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  rsq_egress u_egress (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .pin_rst_n     (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (row_valid),
    .beat_sop      (row_sop),
    .beat_data     (corrected),
    .egr_valid     (egr_valid),
    .egr_sop       (egr_sop),
    .egr_data      (egr_data),
    .egr_ready     (egr_ready),
    .credit_return (credit_return)
  );

  // REGISTERS
  rsq_slice_regs u_regs (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .bus_rst_n     (core_rst_n),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_ack      (rbus_ack),
    .rbus_rdata    (rbus_rdata),
    .cells_in      (stored_event),
    .cells_out     (credit_return),
    .drop_late     (late_flag),
    .drop_window   (window_event),
    .drop_full     (full_event),
    .drop_flush    (flush_event),
    .overrun_event (overrun_event),
    .ecc_single    (row_valid ? single_error : '0),
    .ecc_double    (row_valid ? double_error : '0),
    .overrun       (overrun),
    .flushing      (flushing),
    .empty         (empty),
    .release_time  (release_time),
    .inject        (inject),
    .inject_used   (inject_used)
  );

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = '0;

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait until this unit has seen 16 reset cycles, its minimum reset, because the reset
  // tree passes on its power-up state for a few cycles first. The property below fails in each
  // reset cycle and counts it. Synthesis must not see the counter, since even an unread variable
  // changes how it maps the netlist.
  int   reset_cycles = 0;
  logic reset_seen;

  assert property (@(posedge core_clk) reset_n) else reset_cycles++;
  assign reset_seen = reset_cycles >= 16;

  outputs_low_in_reset: assert property (@(posedge core_clk) disable iff (!reset_seen)
    $past(core_rst_n) || !(egr_valid || rbus_ack || flushing));

  bucket_count_allowed: assert property (@(posedge core_clk)
    NUM_BUCKETS == 128 || NUM_BUCKETS == 256);

  append_in_window: assert property (@(posedge core_clk) disable iff (!reset_n || !reset_seen)
    !append || (ts_diff($past(cell_time), release_time) >= 0
                && ts_diff($past(cell_time), release_time) < NUM_BUCKETS));
`endif

endmodule
