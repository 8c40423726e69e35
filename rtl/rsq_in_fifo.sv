// Input FIFO of one link group: four banks, per-place headers, per-link credits and eligibility, and cell pick.
module rsq_in_fifo
  import rsq_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      core_rst_n,
  input  logic                                      scan_en,

  // FROM FABRIC RECEIVE
  input  logic                                      alloc_valid,
  input  logic [1:0]                                alloc_link,
  input  logic                                      alloc_keep,
  input  logic [TS_W-1:0]                           alloc_ts,
  input  logic [1:0]                                alloc_dest,
  input  logic                                      fail_valid,
  input  logic [5:0]                                fail_place,
  input  logic                                      report_valid,
  input  logic [1:0]                                report_link,
  input  logic [TS_W-1:0]                           report_time,
  input  logic                                      write_valid,
  input  logic                                      write_second,
  input  logic [5:0]                                write_place,
  input  logic [BEAT_W-1:0]                         write_data,
  input  logic                                      arrival_lost,

  // TO FABRIC RECEIVE
  output logic                                      phase,
  output logic [LINKS_PER_GROUP-1:0]                link_full,
  output logic [LINKS_PER_GROUP-1:0][3:0]           alloc_slot,

  // CONTROL
  input  logic [LINKS_PER_GROUP-1:0]                link_enable,
  input  logic [TS_W-1:0]                           safe_time,
  input  logic                                      safe_valid,
  input  logic [TS_W-1:0]                           hold_time,      // safe time delayed for the hold rule
  input  logic                                      hold_valid,
  input  logic [NUM_PORTS-1:0][TS_W-1:0]            hold_release,   // each slice's R, delayed
  input  logic [NUM_PORTS-1:0]                      hold_release_valid,
  input  logic                                      lost,
  input  logic                                      lost_flush,

  // STEERING
  output logic [NUM_PORTS-1:0]                      req_any,
  output logic [NUM_PORTS-1:0]                      req_more,
  output logic [NUM_PORTS-1:0]                      req_oldest,     // a link's oldest cell waits for the port
  input  logic                                      match_valid,
  input  logic [1:0]                                match_dest,

  // OUTPUT BUS
  output logic                                      out_valid,
  output logic                                      out_sop,
  output logic [BEAT_W-1:0]                         out_data,

  // TRACKER
  output logic [LINKS_PER_GROUP-1:0][TS_W-1:0]      link_time,
  output logic [LINKS_PER_GROUP-1:0]                link_member,
  output logic [LINKS_PER_GROUP-1:0]                link_valid,

  // CREDITS AND STATUS
  output logic [LINKS_PER_GROUP-1:0]                credit,
  output logic                                      empty,
  output logic                                      drop_lost
);

  localparam int PLACES = FIFO_CELLS;
  localparam int SLOTS = LINK_CREDITS;
  localparam int COUNT_W = $clog2(SLOTS + 1);

  // SLOT PHASE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // PLACE STATE
  logic [PLACES-1:0]            busy;      // taken by a cell that is still in the top
  logic [PLACES-1:0]            complete;  // both halves written, for a busy place
  logic [PLACES-1:0][1:0]       dest;
  logic [PLACES-1:0][TS_W-1:0]  stamp;
  logic [PLACES-1:0]            busy_set;
  logic [PLACES-1:0]            busy_clear;
  logic [5:0]                   alloc_place;

  logic                         pick_fire;
  logic [5:0]                   pick_place;
  logic [SLOTS-1:0]             pick_onehot;
  logic                         flush_fire;
  logic [1:0]                   flush_link;
  logic [SLOTS-1:0]             flush_onehot;
  logic [1:0]                   pick_link;   // registered in phase 0, committed in phase 1
  logic [1:0]                   pick_dest;
  logic                         scan_count;
  logic                         scan_advance;
  logic [1:0]                   scan_dest;

  logic [LINKS_PER_GROUP-1:0][4:0] alloc_ptr;
  logic [LINKS_PER_GROUP-1:0][4:0] credit_ptr;
  logic [LINKS_PER_GROUP-1:0][4:0] eligible_ptr;

  assign alloc_place = {alloc_link, alloc_ptr[alloc_link][3:0]};

  always_comb begin
    busy_set = '0;
    busy_clear = '0;
    if (alloc_valid && alloc_keep) begin
      busy_set[alloc_place] = 1'b1;
    end
    if (fail_valid) begin
      busy_clear[fail_place] = 1'b1;
    end
    if (pick_fire) begin
      busy_clear[pick_link*SLOTS +: SLOTS] = busy_clear[pick_link*SLOTS +: SLOTS] | pick_onehot;
    end
    if (flush_fire) begin
      busy_clear[flush_link*SLOTS +: SLOTS] = busy_clear[flush_link*SLOTS +: SLOTS] | flush_onehot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
    end
  end

  // A group's bus carries one cell at a time and a cell's second half is written no later than the
  // next first half is allocated, so at most one place waits for its second half.
  logic       pending_valid;
  logic [5:0] pending_place;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (alloc_valid && alloc_keep) begin
      pending_valid <= 1'b1;
    end else if ((write_valid && write_second && write_place == pending_place)
                 || (fail_valid && fail_place == pending_place)) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (alloc_valid && alloc_keep) begin
      pending_place <= alloc_place;
    end
  end

  assign complete = ~(PLACES'(pending_valid) << pending_place);

  // Headers are written once per cell, so each place has its own clock gate.
  for (genvar place = 0; place < PLACES; place++) begin : g_header
    logic            header_clk;
    logic [TS_W-1:0] header_stamp;
    logic [1:0]      header_dest;

    rsq_clock_gate u_header_gate (
      .clk         (core_clk),
      .enable      (busy_set[place]),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_stamp <= alloc_ts;
      header_dest <= alloc_dest;
    end

    assign stamp[place] = header_stamp;
    assign dest[place] = header_dest;
  end

  // CREDIT RETURN AFTER RESET
  logic [COUNT_W-1:0] initial_credits;
  logic               initial_active;

  assign initial_active = initial_credits != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      initial_credits <= COUNT_W'(SLOTS);
    end else if (initial_active) begin
      initial_credits <= initial_credits - 1'b1;
    end
  end

  // SHARED HEADER SELECT
  // One multiplexer reads the headers for both users. In phase 0 it reads the oldest held place of
  // one link in turn, to refresh that link's time. In phase 1 it reads the place at the scan pointer
  // of the link chosen for the eligibility scan.
  logic [LINKS_PER_GROUP-1:0][SLOTS-1:0]  credit_onehot;
  logic [LINKS_PER_GROUP-1:0][SLOTS-1:0]  eligible_onehot;
  logic [LINKS_PER_GROUP-1:0]             credit_advance;
  logic [LINKS_PER_GROUP-1:0]             any_busy;
  logic [LINKS_PER_GROUP-1:0]             reported_valid;
  logic [LINKS_PER_GROUP-1:0][TS_W-1:0]   reported;
  logic [1:0]                             refresh_link;
  logic [SLOTS-1:0]                       refresh_onehot;   // oldest held place of refresh_link
  logic                                   refresh_any;
  logic [1:0]                             scan_link;
  logic [PLACES-1:0]                      header_select;
  logic [TS_W-1:0]                        selected_stamp;

  always_comb begin
    header_select = '0;
    if (phase) begin
      header_select[scan_link*SLOTS +: SLOTS] = eligible_onehot[scan_link];
    end else begin
      header_select[refresh_link*SLOTS +: SLOTS] = refresh_onehot;
    end
  end

  logic [TS_W-1:0][PLACES-1:0] stamp_picked;

  for (genvar place = 0; place < PLACES; place++) begin : g_stamp_pick
    for (genvar index = 0; index < TS_W; index++) begin : g_bit
      assign stamp_picked[index][place] = stamp[place][index] && header_select[place];
    end
  end

  for (genvar index = 0; index < TS_W; index++) begin : g_stamp_bit
    assign selected_stamp[index] = |stamp_picked[index];
  end

  // CHECK ENABLE
`ifndef SYNTHESIS
  // Checks wait until this unit has seen 16 reset cycles, its minimum reset, because the reset
  // tree passes on its power-up state for a few cycles first. The property below fails in each
  // reset cycle and counts it. Synthesis must not see the counter, since even an unread variable
  // changes how it maps the netlist.
  int   reset_cycles = 0;
  logic reset_seen;

  assert property (@(posedge core_clk) core_rst_n) else reset_cycles++;
  assign reset_seen = reset_cycles >= 16;
`endif

  // PER LINK
  logic [LINKS_PER_GROUP-1:0][NUM_PORTS-1:0][COUNT_W-1:0] eligible_count;
  logic [LINKS_PER_GROUP-1:0][NUM_PORTS-1:0][COUNT_W-1:0] count_after;  // less this cycle's commit

  for (genvar link = 0; link < LINKS_PER_GROUP; link++) begin : g_link
    logic [SLOTS-1:0] link_busy;
    logic             credit_busy;
    logic             alloc_advance;
    logic [4:0]       alloc_next;
    logic [4:0]       credit_next;

    assign link_busy = busy[link*SLOTS +: SLOTS];
    assign credit_onehot[link] = SLOTS'(1) << credit_ptr[link][3:0];
    assign eligible_onehot[link] = SLOTS'(1) << eligible_ptr[link][3:0];
    assign credit_busy = (link_busy & credit_onehot[link]) != '0;
    assign any_busy[link] = link_busy != '0;

    // Allocation and credit pointers
    assign alloc_advance = alloc_valid && alloc_link == 2'(link);
    assign credit_advance[link] = !initial_active && credit_ptr[link] != alloc_ptr[link] && !credit_busy;
    assign alloc_next = alloc_ptr[link] + 5'(alloc_advance);
    assign credit_next = credit_ptr[link] + 5'(credit_advance[link]);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        alloc_ptr[link] <= '0;
        credit_ptr[link] <= '0;
        link_full[link] <= 1'b0;
        credit[link] <= 1'b0;
      end else begin
        alloc_ptr[link] <= alloc_next;
        credit_ptr[link] <= credit_next;
        link_full[link] <= alloc_next[4] != credit_next[4] && alloc_next[3:0] == credit_next[3:0];
        credit[link] <= initial_active || credit_advance[link];
      end
    end

    assign alloc_slot[link] = alloc_ptr[link][3:0];

    // Reported time
    logic report_here;

    assign report_here = report_valid && report_link == 2'(link);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        reported[link] <= '0;
        reported_valid[link] <= 1'b0;
      end else if (lost || !link_enable[link]) begin
        reported_valid[link] <= 1'b0;
      end else if (report_here) begin
        reported[link] <= report_time;
        reported_valid[link] <= 1'b1;
      end
    end

    // The scan pointer walks behind the allocation pointer and is dragged along by credit returns.
    logic scan_advance_here;
    logic eligible_drag;

    assign scan_advance_here = scan_advance && scan_link == 2'(link);
    assign eligible_drag = credit_advance[link] && eligible_ptr[link] == credit_ptr[link];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        eligible_ptr[link] <= '0;
      end else if (scan_advance_here || eligible_drag) begin
        eligible_ptr[link] <= eligible_ptr[link] + 5'd1;
      end
    end

    // Eligible cells per destination
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
      logic increment;
      logic decrement;

      assign increment = scan_count && scan_link == 2'(link) && scan_dest == 2'(port);
      assign decrement = pick_fire && pick_link == 2'(link) && pick_dest == 2'(port);
      assign count_after[link][port] = eligible_count[link][port] - COUNT_W'(decrement);

      always_ff @(posedge core_clk) begin
        if (!core_rst_n || lost_flush) begin
          eligible_count[link][port] <= '0;
        end else if (increment && !decrement) begin
          eligible_count[link][port] <= eligible_count[link][port] + 1'b1;
        end else if (decrement && !increment) begin
          eligible_count[link][port] <= eligible_count[link][port] - 1'b1;
        end
      end

`ifndef SYNTHESIS
      assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
        !(decrement && eligible_count[link][port] == '0));
      assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
        !(increment && eligible_count[link][port] == COUNT_W'(SLOTS)));
`endif
    end

`ifndef SYNTHESIS
    // Credits return in the order the cells were sent, and the scan pointer is never behind the oldest place.
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      5'(eligible_ptr[link] - credit_ptr[link]) <= 5'(alloc_ptr[link] - credit_ptr[link]));
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      5'(alloc_ptr[link] - credit_ptr[link]) <= 5'(SLOTS));
`endif
  end

  // LINK TIME
  // The oldest held place gives a link's time, or else the latest report. Each link is refreshed
  // every fourth slot, and its valid and member flags change only then, together with its time.
  // The credit pointer moves one place a cycle and only past a freed place, so places ahead of it
  // can already be free, and the oldest held place is the first busy one from it. The place is
  // found in the phase 1 before it is read. A cell that leaves in between is read in place of the
  // next one, which only makes the link's time older.
  logic [1:0]      refresh_next;
  logic [TS_W-1:0] oldest_stamp;
  logic            refresh_reported;

  assign refresh_next = refresh_link + 2'd1;

  always_ff @(posedge core_clk) begin
    if (phase) begin
      refresh_onehot <= first_from(busy[refresh_next*SLOTS +: SLOTS], credit_ptr[refresh_next][3:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!phase) begin
      oldest_stamp <= selected_stamp;
    end
  end

  assign refresh_reported = link_enable[refresh_link] && reported_valid[refresh_link];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      refresh_link <= '0;
      refresh_any <= 1'b0;
      link_time <= '0;
      link_member <= '0;
      link_valid <= '0;
    end else if (phase) begin
      refresh_link <= refresh_next;
      refresh_any <= any_busy[refresh_next];
      link_time[refresh_link] <= refresh_any ? oldest_stamp : reported[refresh_link];
      link_member[refresh_link] <= refresh_reported || refresh_any;
      link_valid[refresh_link] <= refresh_reported;
    end
  end

`ifndef SYNTHESIS
  // A valid link is always in the minimum, so the tracker never takes a flag without its time.
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    (link_valid & ~link_member) == '0);
`endif

  // ELIGIBILITY SCAN
  // A held cell may be sent once its timestamp is less than NUM_BUCKETS ticks past the delayed safe
  // time, and also less than NUM_BUCKETS past the delayed R of its slice, so that a slice with a
  // backlog is not sent cells beyond its window. A cell less than HOLD_FLOOR past the delayed safe
  // time goes regardless of R, which keeps the safe time moving past a paused port. Both times only
  // move forward, so a cell once eligible stays eligible. One place of one link is scanned a slot,
  // at the rate a FIFO sends, taking links with unscanned places in turn. The header and the R of
  // its slice are read in phase 1 and judged in phase 0.
  localparam int HOLD_FLOOR = 32;

  logic [LINKS_PER_GROUP-1:0] unscanned;
  logic [1:0]                 scan_turn;
  logic [1:0]                 scan_next;
  logic [TS_W-1:0]            scan_stamp;
  logic                       scan_armed;
  logic [4:0]                 scan_ptr;
  logic [TS_W-1:0]            scan_distance;
  logic [TS_W-1:0]            scan_release;
  logic                       scan_release_valid;
  logic [TS_W-1:0]            release_distance;
  logic                       within_safe;
  logic                       within_release;
  logic                       within_floor;
  logic                       scan_valid;
  logic                       scan_eligible;
  logic [SLOTS-1:0]           scan_onehot;
  logic                       scan_busy;
  logic                       scan_complete;

  // A place whose second half has not arrived would stall the scan, so its link waits its turn.
  always_comb begin
    for (int link = 0; link < LINKS_PER_GROUP; link++) begin
      unscanned[link] = eligible_ptr[link] != alloc_ptr[link]
                        && (busy[link*SLOTS +: SLOTS] & ~complete[link*SLOTS +: SLOTS] & eligible_onehot[link]) == '0;
    end
    scan_next = scan_turn;
    for (int offset = LINKS_PER_GROUP - 1; offset >= 0; offset--) begin
      if (unscanned[2'(scan_turn + 2'(offset))]) begin
        scan_next = 2'(scan_turn + 2'(offset));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scan_link <= '0;
      scan_turn <= '0;
      scan_armed <= 1'b0;
    end else if (phase) begin
      scan_armed <= hold_valid && unscanned[scan_link];
    end else begin
      scan_link <= scan_next;
      scan_turn <= scan_next + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase) begin
      scan_stamp <= selected_stamp;
      scan_ptr <= eligible_ptr[scan_link];
      scan_release <= hold_release[scan_dest];
      scan_release_valid <= hold_release_valid[scan_dest];
    end
  end

  assign scan_distance = scan_stamp - hold_time;
  assign release_distance = scan_stamp - scan_release;
  assign within_safe = $signed(scan_distance) < $signed(TS_W'(NUM_BUCKETS));
  assign within_release = $signed(release_distance) < $signed(TS_W'(NUM_BUCKETS));
  assign within_floor = $signed(scan_distance) < $signed(TS_W'(HOLD_FLOOR));
  assign scan_eligible = within_safe && (within_release || within_floor || !scan_release_valid);
  assign scan_onehot = eligible_onehot[scan_link];
  assign scan_busy = (busy[scan_link*SLOTS +: SLOTS] & scan_onehot) != '0;
  assign scan_complete = (complete[scan_link*SLOTS +: SLOTS] & scan_onehot) != '0;

  logic [1:0][SLOTS-1:0] dest_picked;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_dest_pick
    assign dest_picked[0][slot] = dest[scan_link*SLOTS + slot][0] && scan_onehot[slot];
    assign dest_picked[1][slot] = dest[scan_link*SLOTS + slot][1] && scan_onehot[slot];
  end

  assign scan_dest = {|dest_picked[1], |dest_picked[0]};

  assign scan_valid = !phase && scan_armed && hold_valid && scan_ptr == eligible_ptr[scan_link];
  assign scan_count = scan_valid && scan_busy && scan_complete && scan_eligible;
  assign scan_advance = scan_count || (scan_valid && !scan_busy);

  // OLDEST CELLS
  // A link's oldest held cell holds back its credits and the safe time, so a port that it waits for
  // is requested with priority and the link is picked first.
  logic [LINKS_PER_GROUP-1:0]            oldest_ready;
  logic [LINKS_PER_GROUP-1:0][1:0]       oldest_dest;

  for (genvar link = 0; link < LINKS_PER_GROUP; link++) begin : g_oldest
    logic [1:0][SLOTS-1:0] dest_at_oldest;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign dest_at_oldest[0][slot] = dest[link*SLOTS + slot][0] && credit_onehot[link][slot];
      assign dest_at_oldest[1][slot] = dest[link*SLOTS + slot][1] && credit_onehot[link][slot];
    end

    assign oldest_dest[link] = {|dest_at_oldest[1], |dest_at_oldest[0]};
    assign oldest_ready[link] = (busy[link*SLOTS +: SLOTS] & complete[link*SLOTS +: SLOTS] & credit_onehot[link]) != '0;
  end

  // REQUESTS
  // A port is requested when some link queue has an eligible head. The steering stage also needs to
  // know whether a second one waits, because the last slot's match is not yet taken from the counts.
  // Requests are used as they stand at the end of phase 1, when a commit may lower a count and no
  // scan can raise one.
  logic [NUM_PORTS-1:0] any_next;
  logic [NUM_PORTS-1:0] more_next;
  logic [NUM_PORTS-1:0] oldest_next;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [2:0] links_with_cells;
      logic       link_with_two;
      links_with_cells = '0;
      link_with_two = 1'b0;
      for (int link = 0; link < LINKS_PER_GROUP; link++) begin
        links_with_cells = links_with_cells + 3'(count_after[link][port] != '0);
        link_with_two = link_with_two || count_after[link][port] > COUNT_W'(1);
      end
      any_next[port] = !lost && links_with_cells != '0;
      more_next[port] = !lost && (link_with_two || links_with_cells > 3'd1);
      oldest_next[port] = 1'b0;
      for (int link = 0; link < LINKS_PER_GROUP; link++) begin
        if (count_after[link][port] != '0 && oldest_ready[link] && oldest_dest[link] == 2'(port)) begin
          oldest_next[port] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_any <= '0;
      req_more <= '0;
      req_oldest <= '0;
    end else begin
      req_any <= any_next;
      req_more <= more_next;
      req_oldest <= oldest_next & any_next;
    end
  end

  // PICK
  // In phase 1 each port's link is chosen in turn among the links whose queue for it has an
  // eligible head, from the counts as they will stand after this cycle. In phase 0 after a match
  // the chosen link's held cells for the matched port are registered, and in phase 1 the oldest
  // of them is taken and committed.
  logic [NUM_PORTS-1:0][1:0] port_link;
  logic [NUM_PORTS-1:0]      port_has;
  logic [1:0]                pick_turn;
  logic [SLOTS-1:0]          pick_mask;
  logic [3:0]                pick_start;
  logic [3:0]                pick_slot;
  logic [1:0]                chosen_link;

  always_ff @(posedge core_clk) begin
    if (phase) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        logic [LINKS_PER_GROUP-1:0] candidate;
        logic [LINKS_PER_GROUP-1:0] urgent;
        for (int link = 0; link < LINKS_PER_GROUP; link++) begin
          candidate[link] = count_after[link][port] != '0;
          urgent[link] = candidate[link] && oldest_ready[link] && oldest_dest[link] == 2'(port);
        end
        if (urgent != '0) begin
          candidate = urgent;
        end
        port_has[port] <= candidate != '0;
        port_link[port] <= pick_turn;
        for (int offset = LINKS_PER_GROUP - 1; offset >= 0; offset--) begin
          if (candidate[2'(pick_turn + 2'(offset))]) begin
            port_link[port] <= 2'(pick_turn + 2'(offset));
          end
        end
      end
    end
  end

  assign chosen_link = port_link[match_dest];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick_fire <= 1'b0;
    end else begin
      pick_fire <= !phase && match_valid && port_has[match_dest];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!phase) begin
      pick_link <= chosen_link;
      pick_dest <= match_dest;
      pick_start <= credit_ptr[chosen_link][3:0];
      for (int slot = 0; slot < SLOTS; slot++) begin
        pick_mask[slot] <= busy[chosen_link*SLOTS + slot] && complete[chosen_link*SLOTS + slot]
                           && dest[chosen_link*SLOTS + slot] == match_dest;
      end
    end
  end

  assign pick_onehot = first_from(pick_mask, pick_start);
  assign pick_slot = encode(pick_onehot);
  assign pick_place = {pick_link, pick_slot};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick_turn <= '0;
    end else if (pick_fire) begin
      pick_turn <= pick_link + 2'd1;
    end
  end

  // ROTATING SEARCH
  // Lowest set bit as one-hot, from a prefix OR rather than a priority chain.
  function automatic logic [PLACES-1:0] lowest_onehot(input logic [PLACES-1:0] bits);
    logic [PLACES-1:0] seen;
    seen = bits;
    for (int span = 1; span < PLACES; span = span * 2) begin
      seen = seen | (seen << span);
    end
    lowest_onehot = bits & ~(seen << 1);
  endfunction

  // The first set bit at or after the start.
  function automatic logic [SLOTS-1:0] first_from(input logic [SLOTS-1:0] mask, input logic [3:0] start);
    logic [SLOTS-1:0]  upper;
    logic [PLACES-1:0] search;
    upper = mask & ~((SLOTS'(1) << start) - SLOTS'(1));
    search = PLACES'((upper != '0) ? upper : mask);
    first_from = SLOTS'(lowest_onehot(search));
  endfunction

  function automatic logic [3:0] encode(input logic [SLOTS-1:0] one_hot);
    for (int index = 0; index < 4; index++) begin
      logic [SLOTS-1:0] members;
      for (int slot = 0; slot < SLOTS; slot++) begin
        members[slot] = one_hot[slot] && ((slot >> index) & 1) != 0;
      end
      encode[index] = members != '0;
    end
  endfunction

  // LOST-TIME FLUSH
  // The oldest held cell of one link at a time is discarded, and its credit then returns in order.
  // Only cycles in which no arriving cell is discarded are used, so the group's drop counter sees at
  // most one event a cycle.
  assign flush_onehot = credit_onehot[flush_link] & busy[flush_link*SLOTS +: SLOTS] & complete[flush_link*SLOTS +: SLOTS];
  assign flush_fire = lost_flush && !arrival_lost && !pick_fire && flush_onehot != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_link <= '0;
    end else if (lost_flush && credit_ptr[flush_link] == alloc_ptr[flush_link]) begin
      flush_link <= flush_link + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_lost <= 1'b0;
    end else begin
      drop_lost <= arrival_lost || flush_fire;
    end
  end

  // BANKS
  // Banks 0 and 1 hold first halves and banks 2 and 3 second halves. A first half is written in
  // phase 1 and read in phase 0, a second half the other way round, so no bank sees a write and a
  // read in one cycle.
  logic       read_first;
  logic [5:0] read_place;
  logic       read_second;
  logic       first_write;
  logic       second_write;
  logic       first_out;
  logic       second_out;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      first_out <= 1'b0;
      second_out <= 1'b0;
    end else begin
      read_first <= pick_fire;
      read_second <= read_first;
      first_out <= read_first;
      second_out <= read_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pick_fire) begin
      read_place <= pick_place;
    end
  end

  assign first_write = write_valid && !write_second;
  assign second_write = write_valid && write_second;

  logic [3:0]             bank_ce;
  logic [3:0]             bank_we;
  logic [3:0][5:0]        bank_addr;
  logic [3:0][255:0]      bank_rdata;

  assign bank_ce[0] = first_write || read_first;
  assign bank_ce[1] = bank_ce[0];
  assign bank_ce[2] = second_write || read_second;
  assign bank_ce[3] = bank_ce[2];
  assign bank_we[0] = first_write;
  assign bank_we[1] = first_write;
  assign bank_we[2] = second_write;
  assign bank_we[3] = second_write;
  assign bank_addr[0] = first_write ? write_place : read_place;
  assign bank_addr[1] = bank_addr[0];
  assign bank_addr[2] = second_write ? write_place : read_place;
  assign bank_addr[3] = bank_addr[2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rsq_sram_64x256 u_bank (
      .clk   (core_clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (write_data[(bank % 2)*256 +: 256]),
      .rdata (bank_rdata[bank])
    );
  end

  // OUTPUT BUS
  // Each read strobe selects a bank pair on all 512 bits of the bus, which then runs down the spine
  // to every port selector. One copy of each strobe drives each 64-bit lane of the bus.
  localparam int OUT_LANES = 8;
  localparam int LANE_W = BEAT_W / OUT_LANES;

  logic [BEAT_W-1:0]    first_data;
  logic [BEAT_W-1:0]    second_data;
  logic [OUT_LANES-1:0] first_lane;
  logic [OUT_LANES-1:0] second_lane;

  assign first_data = {bank_rdata[1], bank_rdata[0]};
  assign second_data = {bank_rdata[3], bank_rdata[2]};

  for (genvar lane = 0; lane < OUT_LANES; lane++) begin : g_out_lane
    rsq_fanout_reg u_first_copy (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .d          (read_first),
      .q          (first_lane[lane])
    );

    rsq_fanout_reg u_second_copy (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .d          (read_second),
      .q          (second_lane[lane])
    );

    assign out_data[lane*LANE_W +: LANE_W] = ({LANE_W{first_lane[lane]}} & first_data[lane*LANE_W +: LANE_W])
                                           | ({LANE_W{second_lane[lane]}} & second_data[lane*LANE_W +: LANE_W]);
  end

  assign out_valid = first_out || second_out;
  assign out_sop = first_out;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= busy == '0 && !read_first && !read_second && !first_out && !second_out;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(first_write && read_first) && !(second_write && read_second));
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !second_write || (pending_valid && write_place == pending_place));
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(first_write && !phase) && !(second_write && phase));

  // A match always finds its cell, because the counts were taken before the grant.
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(match_valid && !phase) || port_has[match_dest] || lost_flush);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !pick_fire || pick_mask != '0);
`endif

  // The safe time never passes a cell held here. A cell that arrived behind it (a newly enabled
  // link) stays late.
  logic [TS_W-1:0]   alloc_distance;
  logic              alloc_not_behind;
  logic [PLACES-1:0] not_behind;

  assign alloc_distance = alloc_ts - safe_time;
  assign alloc_not_behind = !alloc_distance[TS_W-1];

  for (genvar place = 0; place < PLACES; place++) begin : g_order
    logic [TS_W-1:0] distance;

    assign distance = stamp[place] - safe_time;
    assign not_behind[place] = !distance[TS_W-1];

`ifndef SYNTHESIS
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !(busy[place] && $past(busy[place]) && safe_valid && $past(safe_valid) && $past(not_behind[place]))
      || not_behind[place]);
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !($past(busy_set[place]) && $past(alloc_not_behind) && $past(safe_valid) && safe_valid)
      || not_behind[place]);
`endif
  end

endmodule
