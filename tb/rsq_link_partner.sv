module rsq_link_partner
  import rsq_model_pkg::*;
  import rsq_bench_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         valid,
  output logic [1:0]   link,
  output logic         sop,
  output logic         idle,
  output logic [511:0] data,
  input  logic [3:0]   credit
);

  localparam int FIRST_LINK = 4 * GROUP;

  bit started;
  int reset_edges;
  longint edges_since_release;
  bit first_credit_seen [4];
  bit second_pending;
  int second_link;
  logic [511:0] second_data;
  bit ghost_second;
  int cell_turn;
  int idle_turn;
  int port_order [$];         // ports still due in this group of four generated cells
  link_item_t item;
  rsq_cell sent;

  initial begin
    started = 0;
    reset_edges = 0;
    edges_since_release = 0;
    second_pending = 0;
    ghost_second = 0;
    cell_turn = 0;
    idle_turn = 0;
    valid = 0;
    link = 0;
    sop = 0;
    idle = 0;
    data = '0;
    for (int i = 0; i < 4; i++) begin
      first_credit_seen[i] = 0;
    end
  end

  // BEAT DRIVERS
  task automatic drive_idle(int index, bit [15:0] time_value);
    logic [63:0] noise;
    int l;
    l = FIRST_LINK + index;
    noise = payload_word(l, int'(cycle), 99);
    valid <= 1'b1;
    link <= 2'(index);
    sop <= 1'b0;
    idle <= 1'b1;
    data <= {{7{noise}}, noise[63:16], time_value};
    link_time[l] = time_value;
    last_report_time[l] = time_value;
    last_report_cycle[l] = cycle;
  endtask

  task automatic drive_first(int index, rsq_cell c, bit with_second);
    valid <= 1'b1;
    link <= 2'(index);
    sop <= 1'b1;
    idle <= 1'b0;
    data <= c.first_half;
    second_pending = with_second;
    second_link = index;
    second_data = c.second_half;
    link_time[FIRST_LINK + index] = c.timestamp;
    last_report_time[FIRST_LINK + index] = c.timestamp;
    last_report_cycle[FIRST_LINK + index] = cycle;
  endtask

  task automatic drive_nothing();
    valid <= 1'b0;
    sop <= 1'b0;
    idle <= 1'b0;
  endtask

  // A free cycle without a beat. The other lines carry what would do harm if it were taken: a
  // first half or an idle word with a time far ahead of the link's own.
  task automatic drive_gap();
    logic [63:0] noise;
    int index;
    index = $urandom_range(3);
    noise = payload_word(FIRST_LINK + index, int'(cycle), 55);
    valid <= 1'b0;
    link <= 2'(index);
    sop <= noise[62];
    idle <= noise[63];
    data <= {{7{noise}}, noise[63:18], 2'(noise[17:16]), 16'(link_time[FIRST_LINK + index] + 16'd2000)};
  endtask

  function automatic bit [15:0] item_time(int l, link_item_t it);
    if (it.at_link_time) begin
      return link_time[l];
    end
    if (it.kind == ITEM_IDLE || it.kind == ITEM_CELL) begin
      if (time_difference(it.time_value, link_time[l]) < 0) begin
        bench_error($sformatf("bench fault: link %0d asked to send time %0d behind its time %0d",
                              l, it.time_value, link_time[l]));
        return link_time[l];
      end
    end
    return it.time_value;
  endfunction

  function automatic int generated_port(int l);
    int choices [$];
    if (dest_mode == DEST_ROTATE) begin
      return (GROUP + int'(link_time[l] >> 1)) % 4;
    end
    if (dest_mode == DEST_BALANCED) begin
      if (port_order.size() == 0) begin
        port_order = '{0, 1, 2, 3};
        for (int i = 3; i > 0; i--) begin
          int j;
          int swap;
          j = $urandom_range(i);
          swap = port_order[i];
          port_order[i] = port_order[j];
          port_order[j] = swap;
        end
      end
      return port_order.pop_front();
    end
    for (int p = 0; p < 4; p++) begin
      if (generate_ports[p]) begin
        choices.push_back(p);
      end
    end
    if (choices.size() == 0) begin
      return 0;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // DIRECTED ITEM
  task automatic run_item(int index);
    int l;
    bit [15:0] t;
    l = FIRST_LINK + index;
    item = link_items[l].pop_front();
    case (item.kind)
      ITEM_CELL: begin
        t = item_time(l, item);
        if (item.breach && credits[l] != 0) begin
          bench_error($sformatf("bench fault: credit breach on link %0d while it holds %0d credits",
                                l, credits[l]));
        end
        sent = model.send(l, t, item.port, cycle, item.discard || item.breach);
        sent.ecc_double = item.ecc_double;
        arm_stored_faults(sent, item.first_fault, item.second_fault);
        if (!item.breach) begin
          credits[l]--;
        end
        cells_sent[l]++;
        last_cell[l] = sent;
        drive_first(index, sent, 1);
      end
      ITEM_IDLE: begin
        drive_idle(index, item_time(l, item));
      end
      ITEM_LONE_SECOND: begin
        sent = model.send(l, link_time[l], 0, cycle, 1);
        valid <= 1'b1;
        link <= 2'(index);
        sop <= 1'b0;
        idle <= 1'b0;
        data <= sent.second_half;
      end
      ITEM_HALF: begin
        sent = model.send(l, link_time[l], item.port, cycle, 1);
        credits[l]--;
        drive_first(index, sent, 0);
      end
      ITEM_SOP_IDLE: begin
        sent = model.send(l, link_time[l], item.port, cycle, 1);
        credits[l]--;
        drive_first(index, sent, 0);
        idle <= 1'b1;
      end
      ITEM_GAP: begin
        drive_gap();
      end
      default: begin
        bench_error($sformatf("bench fault: unknown item kind %0d", item.kind));
      end
    endcase
  endtask

  function automatic bit item_ready(int l);
    if (link_items[l].size() == 0) begin
      return 0;
    end
    if (link_items[l][0].kind == ITEM_CELL && !link_items[l][0].breach) begin
      return credits[l] > 0;
    end
    if (link_items[l][0].kind == ITEM_HALF || link_items[l][0].kind == ITEM_SOP_IDLE) begin
      return credits[l] > 0;
    end
    return 1;
  endfunction

  // BEAT SELECTION
  task automatic next_beat();
    int index;
    int l;

    if (second_pending) begin
      valid <= 1'b1;
      link <= 2'(second_link);
      sop <= 1'b0;
      idle <= 1'b0;
      data <= second_data;
      second_pending = 0;
      return;
    end

    if (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
      drive_gap();
      return;
    end

    for (int k = 0; k < 4; k++) begin
      index = (cell_turn + k) % 4;
      if (item_ready(FIRST_LINK + index)) begin
        cell_turn = index + 1;
        run_item(index);
        return;
      end
    end

    // A link whose time moved and that has not spoken for a while gets an idle word first,
    // so a busy bus never hides a link's time from the tracker.
    for (int k = 0; k < 4; k++) begin
      index = (idle_turn + k) % 4;
      l = FIRST_LINK + index;
      if (!silent[l] && link_time[l] != last_report_time[l] && cycle - last_report_cycle[l] >= 16) begin
        idle_turn = index + 1;
        drive_idle(index, link_time[l]);
        return;
      end
    end

    if (generate_load > 0 && int'($urandom_range(999)) < generate_load) begin
      for (int k = 0; k < 4; k++) begin
        index = (cell_turn + k) % 4;
        l = FIRST_LINK + index;
        if (generate_on[l] && !silent[l] && credits[l] > 0 && link_items[l].size() == 0) begin
          cell_turn = index + 1;
          sent = model.send(l, link_time[l], generated_port(l), cycle, 0);
          credits[l]--;
          cells_sent[l]++;
          last_cell[l] = sent;
          drive_first(index, sent, 1);
          return;
        end
      end
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 4; k++) begin
        index = (idle_turn + k) % 4;
        l = FIRST_LINK + index;
        if (!silent[l] && (pass == 1 || link_time[l] != last_report_time[l])) begin
          idle_turn = index + 1;
          drive_idle(index, link_time[l]);
          return;
        end
      end
    end

    drive_nothing();
  endtask

  // Cell beats during a core reset carry no signature, so any of them that came out would fail.
  task automatic ghost_beat();
    logic [63:0] noise;
    noise = payload_word(FIRST_LINK, int'(cycle), 77);
    valid <= 1'b1;
    link <= 2'($urandom_range(3));
    idle <= 1'b0;
    sop <= !ghost_second;
    data <= {8{noise}};
    ghost_second = !ghost_second;
  endtask

  // CYCLE
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      second_pending = 0;
      port_order.delete();
      for (int i = 0; i < 4; i++) begin
        credits[FIRST_LINK + i] = 0;
        first_credit_seen[i] = 0;
        if (started && credit[i] !== 1'b0) begin
          bench_error($sformatf("link %0d credit is not low in core reset cycle %0d",
                                FIRST_LINK + i, reset_edges));
        end
      end
      if (ghost_in_reset) begin
        ghost_beat();
      end else begin
        ghost_second = 0;
        for (int k = 0; k < 4; k++) begin
          if (!silent[FIRST_LINK + k]) begin
            drive_idle(k, link_time[FIRST_LINK + k]);
            break;
          end
        end
      end
      if (reset_edges >= 16) begin
        started = 1;
      end
      edges_since_release = 0;
    end else if (!started) begin
      drive_nothing();
    end else begin
      reset_edges = 0;
      edges_since_release++;

      // credit return
      for (int i = 0; i < 4; i++) begin
        if (credit[i] === 1'b1) begin
          first_credit_seen[i] = 1;
          credits[FIRST_LINK + i]++;
          credit_pulses[FIRST_LINK + i]++;
          if (credits[FIRST_LINK + i] > 16) begin
            bench_error($sformatf("link %0d received a credit beyond its 16", FIRST_LINK + i));
            credits[FIRST_LINK + i] = 16;
          end
        end else if (credit[i] !== 1'b0) begin
          bench_error($sformatf("link %0d credit is unknown", FIRST_LINK + i));
        end
        if (edges_since_release == 17 && !first_credit_seen[i]) begin
          bench_error($sformatf("link %0d got no credit within 16 cycles of the core reset",
                                FIRST_LINK + i));
        end
      end

      // link times
      if (auto_time) begin
        for (int i = 0; i < 4; i++) begin
          link_time[FIRST_LINK + i] = later_time(link_time[FIRST_LINK + i],
                                                 16'(fabric_time - 16'(skew[FIRST_LINK + i])));
        end
      end

      next_beat();
    end
  end

endmodule
