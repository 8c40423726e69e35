// Steering stage: a two-iteration request, grant and accept match of input FIFOs to slices every cell slot.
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

  function automatic logic [3:0] round_robin(input logic [3:0] requests, input logic [1:0] start);
    round_robin = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (requests[2'(start + 2'(offset))]) begin
        round_robin = 4'b0001 << 2'(start + 2'(offset));
      end
    end
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    encode = {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction

  // ITERATION ONE, PHASE 0
  // The match of the last slot has not yet been taken from the FIFO's counts, so a FIFO matched to a
  // port asks for it again only if a second eligible cell waits.
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0] request;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] grant_one;
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0] accept_one;
  logic [NUM_PORTS-1:0][1:0]            grant_pointer;
  logic [NUM_GROUPS-1:0][1:0]           accept_pointer;

  always_comb begin
    for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        request[fifo][port] = !lost && (req_more[fifo][port]
                              || (req_any[fifo][port] && !(match_valid[fifo] && match_dest[fifo] == 2'(port))));
      end
    end
  end

  // A request for a link's oldest cell is granted and accepted ahead of the others, because that
  // cell holds back the safe time.
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [NUM_GROUPS-1:0] column;
      logic [NUM_GROUPS-1:0] column_oldest;
      for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
        column[fifo] = request[fifo][port];
        column_oldest[fifo] = request[fifo][port] && req_oldest[fifo][port];
      end
      grant_one[port] = round_robin((column_oldest != '0) ? column_oldest : column, grant_pointer[port]);
    end
    for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
      logic [NUM_PORTS-1:0] offers;
      logic [NUM_PORTS-1:0] offers_oldest;
      for (int port = 0; port < NUM_PORTS; port++) begin
        offers[port] = grant_one[port][fifo];
        offers_oldest[port] = grant_one[port][fifo] && req_oldest[fifo][port];
      end
      accept_one[fifo] = round_robin((offers_oldest != '0) ? offers_oldest : offers, accept_pointer[fifo]);
    end
  end

  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0] request_held;
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0] accepted;

  always_ff @(posedge core_clk) begin
    if (!phase) begin
      request_held <= request;
      accepted <= accept_one;
    end
  end

  // Pointers move only on first-iteration accepts.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_pointer <= '0;
      accept_pointer <= '0;
    end else if (!phase) begin
      for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (accept_one[fifo][port]) begin
            grant_pointer[port] <= 2'(fifo + 1);
            accept_pointer[fifo] <= 2'(port + 1);
          end
        end
      end
    end
  end

  // ITERATION TWO, PHASE 1
  logic [NUM_GROUPS-1:0]                fifo_free;
  logic [NUM_PORTS-1:0]                 port_free;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] grant_two;
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0] accept_two;
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0] final_match;

  always_comb begin
    for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
      fifo_free[fifo] = accepted[fifo] == '0;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_free[port] = 1'b1;
      for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
        if (accepted[fifo][port]) begin
          port_free[port] = 1'b0;
        end
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [NUM_GROUPS-1:0] column;
      for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
        column[fifo] = request_held[fifo][port] && fifo_free[fifo] && port_free[port] && !lost;
      end
      grant_two[port] = round_robin(column, grant_pointer[port]);
    end
    for (int fifo = 0; fifo < NUM_GROUPS; fifo++) begin
      logic [NUM_PORTS-1:0] offers;
      for (int port = 0; port < NUM_PORTS; port++) begin
        offers[port] = grant_two[port][fifo];
      end
      accept_two[fifo] = round_robin(offers, accept_pointer[fifo]);
      final_match[fifo] = accepted[fifo] | accept_two[fifo];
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
  // No FIFO is matched twice in a slot, and no slice takes two cells.
  for (genvar fifo = 0; fifo < NUM_GROUPS; fifo++) begin : g_fifo_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !phase || (final_match[fifo] & (final_match[fifo] - 1'b1)) == '0);
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port_check
    logic [NUM_GROUPS-1:0] takers;

    for (genvar fifo = 0; fifo < NUM_GROUPS; fifo++) begin : g_taker
      assign takers[fifo] = final_match[fifo][port];
    end

    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !phase || (takers & (takers - 1'b1)) == '0);
  end

endmodule
