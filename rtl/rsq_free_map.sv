// Cell-slot free map with a two-entry queue of prefetched free slots.
module rsq_free_map
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              slot_phase,

  // ALLOCATE AND FREE, PHASE 0
  input  logic              allocate,
  input  logic              free_en,
  input  logic [SLOT_W-1:0] free_slot,

  output logic              slot_ready,
  output logic [SLOT_W-1:0] slot,
  output logic              empty
);

  localparam int GROUP_W = 16;
  localparam int GROUPS = NUM_SLOTS / GROUP_W;
  localparam int GROUP_INDEX_W = $clog2(GROUPS);

  logic [NUM_SLOTS-1:0]              free_map;
  logic [GROUPS-1:0]                 group_any;
  logic [GROUPS-1:0][3:0]            group_first;
  logic [GROUPS-1:0]                 group_hot;
  logic [GROUP_INDEX_W-1:0]          found_group;
  logic [3:0]                        found_low;
  logic                              found;
  logic [SLOT_W-1:0]                 found_slot;
  logic                              reserve;
  logic [1:0][SLOT_W-1:0]            queue;
  logic [1:0]                        queue_count;
  logic [SLOT_W:0]                   held;

  function automatic logic [3:0] lowest_set(input logic [GROUP_W-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int position = GROUP_W - 1; position >= 0; position--) begin
      if (bits[position]) begin
        index = 4'(position);
      end
    end
    return index;
  endfunction

  // SEARCH, FIRST STAGE
  // The map is sampled in phase 0 and a slot is reserved at the end of phase 1, so every
  // sample already shows the previous reservation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_any[group] <= |free_map[group*GROUP_W +: GROUP_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group] <= lowest_set(free_map[group*GROUP_W +: GROUP_W]);
    end
  end

  // SEARCH, SECOND STAGE
  always_comb begin
    found_group = '0;
    found_low = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_hot[group] = group_any[group] && !(|(group_any & ((GROUPS'(1) << group) - 1'b1)));
      if (group_hot[group]) begin
        found_group = found_group | GROUP_INDEX_W'(group);
        found_low = found_low | group_first[group];
      end
    end
  end

  assign found = |group_any;
  assign found_slot = {found_group, found_low};
  assign reserve = slot_phase && found && queue_count != 2'd2;

  // PREFETCH QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (reserve) begin
      queue_count <= queue_count + 2'd1;
    end else if (allocate) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      queue[queue_count[0]] <= found_slot;
    end else if (allocate) begin
      queue[0] <= queue[1];
    end
  end

  assign slot_ready = queue_count != 2'd0;
  assign slot = queue[0];

  // FREE MAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      if (reserve) begin
        free_map[found_slot] <= 1'b0;
      end
      if (free_en) begin
        free_map[free_slot] <= 1'b1;
      end
    end
  end

  // SLOTS IN USE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (allocate && !free_en) begin
      held <= held + 1'b1;
    end else if (free_en && !allocate) begin
      held <= held - 1'b1;
    end
  end

  assign empty = held == '0;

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

  reserve_and_allocate_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(reserve && allocate));

  allocate_from_queue: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !allocate || slot_ready);

  reserve_free_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !reserve || free_map[found_slot]);

  free_slot_in_use: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !free_en || (!free_map[free_slot] && !(queue_count != 0 && queue[0] == free_slot)
                 && !(queue_count == 2 && queue[1] == free_slot)));

  slots_accounted: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $countones(free_map) + queue_count + held == NUM_SLOTS);
`endif

endmodule
