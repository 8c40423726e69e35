// Steering stage: the largest match of input FIFOs to slices every cell slot, over all 24 pairings.
module rsq_steer
  import rsq_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  lost,

  // REQUESTS FROM THE FIFOS
  input  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0]  req_any,
  input  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0]  req_more,
  input  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0]  req_oldest,

  // MATCH TO THE FIFOS
  output logic [NUM_GROUPS-1:0]                 match_valid,
  output logic [NUM_GROUPS-1:0][1:0]            match_dest,

  // SELECT TO THE SLICE SELECTORS
  output logic [NUM_PORTS-1:0]                  select_valid,
  output logic [NUM_PORTS-1:0]                  select_sop,
  output logic [NUM_PORTS-1:0][NUM_GROUPS-1:0]  select_source   // one-hot
);

  // SLOT PHASE
  logic phase;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    encode = {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction

  // PERMUTATIONS
  // The match is the largest one that the requests allow. Every one of the 24 ways to pair the four
  // FIFOs with the four slices is scored, which is small at this size and, unlike iterated
  // round-robin matching, never leaves a slice idle that a perfect match would have served.
  localparam int PERMUTATIONS = 24;

  // Port that FIFO fifo meets in pairing perm, the pairings taken in lexical order.
  function automatic int permutation_port(input int perm, input int fifo);
    int index;
    index = 0;
    permutation_port = 0;
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        for (int third = 0; third < 4; third++) begin
          if (first != second && first != third && second != third) begin
            if (index == perm) begin
              case (fifo)
                0: permutation_port = first;
                1: permutation_port = second;
                2: permutation_port = third;
                default: permutation_port = 6 - first - second - third;
              endcase
            end
            index++;
          end
        end
      end
    end
  endfunction

  // REQUESTS, PHASE 0
  // The match of the last slot has not yet been taken from the FIFO's counts, so a FIFO matched to a
  // port asks for it again only if a second eligible cell waits.
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0] request;

  always_comb begin
    for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        request[fifo][port] = !lost && (req_more[fifo][port]
                              || (req_any[fifo][port] && !(match_valid[fifo] && match_dest[fifo] == 2'(port))));
      end
    end
  end

  // SCORES, PHASE 0
  // Among the largest matches, those that move an oldest cell of a link are kept, because such a
  // cell holds back its link's credits and the safe time.
  logic [NUM_GROUPS:1][PERMUTATIONS-1:0] size_sets;
  logic [PERMUTATIONS-1:0][NUM_GROUPS-1:0][NUM_PORTS-1:0] match_terms;
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0]  request_held;
  logic [PERMUTATIONS-1:0]               chosen;
  logic [PERMUTATIONS-1:0]               moves_oldest;
  logic [PERMUTATIONS-1:0]               largest;
  logic [PERMUTATIONS-1:0]               preferred;

  for (genvar perm = 0; perm < PERMUTATIONS; perm++) begin : g_score
    logic [NUM_GROUPS-1:0] edges;
    logic [NUM_GROUPS-1:0] oldest_edges;
    logic [2:0]            size;

    for (genvar fifo = 0; fifo < NUM_GROUPS; fifo++) begin : g_edge
      localparam int PORT = permutation_port(perm, fifo);

      assign edges[fifo] = request[fifo][PORT];
      assign oldest_edges[fifo] = edges[fifo] && req_oldest[fifo][PORT];
      assign match_terms[perm][fifo] = chosen[perm] ? (request_held[fifo] & NUM_PORTS'(1 << PORT)) : '0;
    end

    assign size = 3'(edges[0]) + 3'(edges[1]) + 3'(edges[2]) + 3'(edges[3]);
    assign moves_oldest[perm] = oldest_edges != '0;

    for (genvar level = 1; level <= NUM_GROUPS; level++) begin : g_level
      assign size_sets[level][perm] = size >= 3'(level);
    end
  end

  always_comb begin
    largest = '0;
    for (int level = 1; level <= NUM_GROUPS; level++) begin
      if (size_sets[level] != '0) begin
        largest = size_sets[level];
      end
    end
    preferred = ((largest & moves_oldest) != '0) ? (largest & moves_oldest) : largest;
  end

  logic [PERMUTATIONS-1:0]              candidates;

  always_ff @(posedge core_clk) begin
    if (!phase) begin
      request_held <= request;
      candidates <= preferred;
    end
  end

  // CHOICE, PHASE 1
  // A pointer that steps every slot picks among the best matches in turn.
  logic [4:0]                           turn;
  logic [PERMUTATIONS-1:0]              from_turn;
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0] final_match;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn <= '0;
    end else if (phase) begin
      turn <= (turn == 5'(PERMUTATIONS - 1)) ? '0 : turn + 5'd1;
    end
  end

  function automatic logic [PERMUTATIONS-1:0] lowest(input logic [PERMUTATIONS-1:0] bits);
    logic [PERMUTATIONS-1:0] seen;
    seen = bits;
    for (int span = 1; span < PERMUTATIONS; span = span * 2) begin
      seen = seen | (seen << span);
    end
    lowest = bits & ~(seen << 1);
  endfunction

  for (genvar perm = 0; perm < PERMUTATIONS; perm++) begin : g_from_turn
    assign from_turn[perm] = 5'(perm) >= turn;
  end

  assign chosen = ((candidates & from_turn) != '0) ? lowest(candidates & from_turn) : lowest(candidates);

  always_comb begin
    final_match = '0;
    for (int perm = 0; perm < PERMUTATIONS; perm++) begin
      final_match = final_match | match_terms[perm];
    end
    if (lost) begin
      final_match = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      match_valid <= '0;
    end else if (phase) begin
      for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
        match_valid[fifo] <= final_match[fifo] != '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase) begin
      for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
        match_dest[fifo] <= encode(final_match[fifo]);
      end
    end
  end

  // SELECTORS
  // A slot's match is committed in the next slot and its cell reaches the FIFO bus in the one after,
  // so the selectors take it a slot and a half later, through one staging register.
  logic [NUM_PORTS-1:0]                 port_valid;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] port_source;
  logic [NUM_PORTS-1:0]                 staged_valid;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] staged_source;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
        port_source[port][fifo] = match_valid[fifo] && match_dest[fifo] == 2'(port);
      end
      port_valid[port] = port_source[port] != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      staged_valid <= '0;
      select_valid <= '0;
      select_sop <= '0;
    end else if (phase) begin
      staged_valid <= port_valid;
      select_sop <= '0;
    end else begin
      select_valid <= staged_valid;
      select_sop <= staged_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase) begin
      staged_source <= port_source;
    end else begin
      select_source <= staged_source;
    end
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

  // No FIFO is matched twice in a slot, and no slice takes two cells.
  for (genvar fifo = 0; fifo < NUM_GROUPS; fifo++) begin : g_fifo_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !phase || (final_match[fifo] & (final_match[fifo] - 1'b1)) == '0);
  end
`endif

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port_check
    logic [NUM_GROUPS-1:0] takers;

    for (genvar fifo = 0; fifo < NUM_GROUPS; fifo++) begin : g_taker
      assign takers[fifo] = final_match[fifo][port];
    end

`ifndef SYNTHESIS
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !phase || (takers & (takers - 1'b1)) == '0);
`endif
  end

endmodule
