// Bucket lists: head, tail and next pointer macros with the occupancy and successor maps.
module rsq_bucket_list
  import rsq_pkg::*;
#(
  localparam int GROUP_W = 16,
  localparam int GROUPS = NUM_BUCKETS / GROUP_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slot_phase,

  // APPEND, PHASE 0
  input  logic                   append,
  input  logic [BUCKET_W-1:0]    append_bucket,
  input  logic [SLOT_W-1:0]      append_slot,
  output logic                   append_links,     // bucket not empty, the cell goes behind its tail

  // LINK, TWO CYCLES AFTER THE APPEND
  output logic                   link_en,
  output logic [SLOT_W-1:0]      link_tail,
  output logic [SLOT_W-1:0]      link_slot,

  // RELEASE
  input  logic                   head_read_en,     // phase 0
  input  logic [BUCKET_W-1:0]    head_read_bucket,
  output logic [SLOT_W-1:0]      head_slot,        // phase 1
  input  logic                   pop_en,           // phase 1
  input  logic [SLOT_W-1:0]      pop_slot,
  output logic [SLOT_W-1:0]      next_slot,        // phase 0
  input  logic [SLOT_W-1:0]      popped_slot,
  output logic                   popped_linked,
  input  logic                   retire_en,
  input  logic [GROUPS-1:0]      retire_group,     // one-hot
  input  logic [GROUP_W-1:0]     retire_low,       // one-hot
  output logic [NUM_BUCKETS-1:0] occupancy
);

  localparam int POINTER_CHECK_W = 5;
  localparam int POINTER_WORD_W = 32;

  logic [NUM_SLOTS-1:0]      successor;
  logic [NUM_BUCKETS-1:0]    occupancy_set;
  logic [NUM_BUCKETS-1:0]    retire_mask;

  logic                      tail_append;      // append in its second cycle
  logic [BUCKET_W-1:0]       tail_bucket;
  logic [SLOT_W-1:0]         tail_slot;
  logic                      tail_links;
  logic [SLOT_W-1:0]         old_tail;

  logic [POINTER_CHECK_W-1:0] tail_slot_check;
  logic [POINTER_CHECK_W-1:0] link_slot_check;
  logic [POINTER_WORD_W-1:0] new_pointer_word;
  logic [POINTER_WORD_W-1:0] link_word;

  logic                      head_ce;
  logic                      head_we;
  logic [SLOT_W-1:0]         head_addr;
  logic [POINTER_WORD_W-1:0] head_rdata;
  logic                      tail_ce;
  logic                      tail_we;
  logic [SLOT_W-1:0]         tail_addr;
  logic [POINTER_WORD_W-1:0] tail_rdata;
  logic                      next_ce;
  logic                      next_we;
  logic [SLOT_W-1:0]         next_addr;
  logic [POINTER_WORD_W-1:0] next_rdata;

  // OCCUPANCY
  assign append_links = append && occupancy[append_bucket];

  assign occupancy_set = append && !occupancy[append_bucket] ? NUM_BUCKETS'(1) << append_bucket : '0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_retire
    assign retire_mask[group*GROUP_W +: GROUP_W] = retire_en && retire_group[group] ? retire_low : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= (occupancy | occupancy_set) & ~retire_mask;
    end
  end

  // APPEND, SECOND CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_append <= 1'b0;
      link_en <= 1'b0;
    end else begin
      tail_append <= append;
      link_en <= tail_append && tail_links;
    end
  end

  always_ff @(posedge clk) begin
    tail_bucket <= append_bucket;
    tail_slot <= append_slot;
    tail_links <= append_links;
    link_tail <= old_tail;
    link_slot <= tail_slot;
  end

  // SUCCESSOR MAP
  // A slot's bit is cleared when it is appended and set when a later cell is linked behind
  // it, so no pop follows a stale next pointer. No reset is needed, because every slot is
  // appended before its bit is first read.
  always_ff @(posedge clk) begin
    if (append) begin
      successor[append_slot] <= 1'b0;
    end
    if (tail_append && tail_links) begin
      successor[old_tail] <= 1'b1;
    end
  end

  assign popped_linked = successor[popped_slot];

  // POINTER WORDS
  rsq_ecc_enc #(
    .DATA_W  (SLOT_W),
    .CHECK_W (POINTER_CHECK_W),
    .WORDS   (1)
  ) u_encode_new (
    .data  (tail_slot),
    .check (tail_slot_check)
  );

  rsq_ecc_enc #(
    .DATA_W  (SLOT_W),
    .CHECK_W (POINTER_CHECK_W),
    .WORDS   (1)
  ) u_encode_link (
    .data  (link_slot),
    .check (link_slot_check)
  );

  assign new_pointer_word = POINTER_WORD_W'({tail_slot_check, tail_slot});
  assign link_word = POINTER_WORD_W'({link_slot_check, link_slot});

  // HEAD: read in phase 0 for release, written in phase 1 by an append to an empty bucket
  assign head_ce = slot_phase ? tail_append && !tail_links : head_read_en;
  assign head_we = slot_phase && tail_append && !tail_links;
  assign head_addr = SLOT_W'(slot_phase ? tail_bucket : head_read_bucket);

  rsq_sram_256x32 u_head (
    .clk   (clk),
    .ce    (head_ce),
    .we    (head_we),
    .addr  (head_addr),
    .wdata (new_pointer_word),
    .rdata (head_rdata)
  );

  // TAIL: read in phase 0 and written in phase 1, both by the append
  assign tail_ce = slot_phase ? tail_append : append;
  assign tail_we = slot_phase && tail_append;
  assign tail_addr = SLOT_W'(slot_phase ? tail_bucket : append_bucket);

  rsq_sram_256x32 u_tail (
    .clk   (clk),
    .ce    (tail_ce),
    .we    (tail_we),
    .addr  (tail_addr),
    .wdata (new_pointer_word),
    .rdata (tail_rdata)
  );

  // NEXT: written in phase 0 by a link, read in phase 1 by a pop
  assign next_ce = slot_phase ? pop_en : link_en;
  assign next_we = !slot_phase && link_en;
  assign next_addr = slot_phase ? pop_slot : link_tail;

  rsq_sram_256x32 u_next (
    .clk   (clk),
    .ce    (next_ce),
    .we    (next_we),
    .addr  (next_addr),
    .wdata (link_word),
    .rdata (next_rdata)
  );

  // POINTER CORRECTION
  rsq_ecc_dec #(
    .DATA_W  (SLOT_W),
    .CHECK_W (POINTER_CHECK_W),
    .WORDS   (1)
  ) u_correct_tail (
    .data         (tail_rdata[SLOT_W-1:0]),
    .check        (tail_rdata[SLOT_W +: POINTER_CHECK_W]),
    .corrected    (old_tail),
    .single_error (),
    .double_error ()
  );

  rsq_ecc_dec #(
    .DATA_W  (SLOT_W),
    .CHECK_W (POINTER_CHECK_W),
    .WORDS   (1)
  ) u_correct_head (
    .data         (head_rdata[SLOT_W-1:0]),
    .check        (head_rdata[SLOT_W +: POINTER_CHECK_W]),
    .corrected    (head_slot),
    .single_error (),
    .double_error ()
  );

  rsq_ecc_dec #(
    .DATA_W  (SLOT_W),
    .CHECK_W (POINTER_CHECK_W),
    .WORDS   (1)
  ) u_correct_next (
    .data         (next_rdata[SLOT_W-1:0]),
    .check        (next_rdata[SLOT_W +: POINTER_CHECK_W]),
    .corrected    (next_slot),
    .single_error (),
    .double_error ()
  );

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

  head_read_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !head_read_en || !slot_phase);

  tail_read_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !append || !slot_phase);

  tail_write_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !tail_append || slot_phase);

  next_write_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !link_en || !slot_phase);

  next_read_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pop_en || slot_phase);
`endif

  // Each pointer macro serves at most one access a cycle, so at most two a cell slot.
  for (genvar macro_index = 0; macro_index < 3; macro_index++) begin : g_slot_accesses
    logic [1:0] accesses;
    always_comb begin
      case (macro_index)
        0: accesses = 2'(head_read_en) + 2'(tail_append && !tail_links);
        1: accesses = 2'(append) + 2'(tail_append);
        default: accesses = 2'(link_en) + 2'(pop_en);
      endcase
    end
`ifndef SYNTHESIS
    one_access_a_cycle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      accesses <= 2'd1);
    two_accesses_a_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !slot_phase || 3'(accesses) + 3'($past(accesses)) <= 3'd2);
`endif
  end

`ifndef SYNTHESIS
  retire_occupied: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !retire_en || (|(occupancy & retire_mask) && !(|(occupancy_set & retire_mask))));
`endif

endmodule
