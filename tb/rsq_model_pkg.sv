package rsq_model_pkg;

  localparam int LINKS = 16;
  localparam int PORTS = 4;
  localparam logic [7:0] SIGNATURE_MARK = 8'hc5;

  // ERROR REPORTING
  int unsigned error_count;
  string first_error;

  function automatic void bench_error(string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count <= 25) begin
      $display("BENCH ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  function automatic int time_difference(logic [15:0] a, logic [15:0] b);
    logic signed [15:0] difference;
    difference = signed'(a - b);
    return int'(difference);
  endfunction

  // PAYLOAD
  // Every word is a hash of (link, serial, word index), so a delivered cell is checked exactly
  // without keeping a copy of its data.
  function automatic logic [63:0] payload_word(int unsigned link, int unsigned serial, int index);
    logic [63:0] x;
    x = {serial, 8'(link), 8'(index), 16'h5a3c} + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] signature(int unsigned link, int unsigned epoch, int unsigned serial);
    return {SIGNATURE_MARK, 8'(link), 16'(epoch), 32'(serial)};
  endfunction

  // CELL RECORD
  class rsq_cell;
    int unsigned link;
    int unsigned serial;
    int unsigned epoch;
    logic [15:0] timestamp;
    int unsigned port;
    logic [511:0] first_flip = '0;    // data bits that leave inverted after a double error in storage
    logic [511:0] second_flip = '0;
    logic [511:0] first_half;
    logic [511:0] second_half;
    longint sent_cycle;
    bit discard_expected;     // the bench sent it to be discarded at the top
    bit ecc_double;           // word 0 of the first half leaves with an injected double error

    function void build();
      first_half = '0;
      second_half = '0;
      for (int w = 0; w < 8; w++) begin
        first_half[64*w +: 64] = payload_word(link, serial, w);
        second_half[64*w +: 64] = payload_word(link, serial, 8 + w);
      end
      first_half[15:0] = timestamp;
      first_half[17:16] = 2'(port);
      first_half[127:64] = signature(link, epoch, serial);

      // The second half repeats the header, which the block must not read as one.
      second_half[15:0] = timestamp;
      second_half[17:16] = 2'(port);
      second_half[127:64] = signature(link, epoch, serial);
    endfunction
  endclass

  // SCOREBOARD
  class rsq_model;
    rsq_cell outstanding [longint];
    int unsigned epoch;
    int unsigned next_sequence [LINKS];

    // per epoch, cleared by a core reset
    longint sent_count;
    longint delivered_count;
    longint delivered_on_port [PORTS];
    longint discards_expected;

    // order state per port
    bit port_has_last [PORTS];
    logic [15:0] port_last_timestamp [PORTS];
    longint link_last_sequence [PORTS][LINKS];
    bit reorder_allowed [PORTS];       // a flush may release older cells after newer ones

    // delivery log for directed checks
    bit log_enabled [PORTS];
    rsq_cell delivery_log [PORTS][$];
    longint last_delivery_cycle;

    function new();
      epoch = 1;
      for (int l = 0; l < LINKS; l++) begin
        next_sequence[l] = 1;
      end
      clear_epoch();
    endfunction

    function void clear_epoch();
      sent_count = 0;
      delivered_count = 0;
      discards_expected = 0;
      for (int p = 0; p < PORTS; p++) begin
        delivered_on_port[p] = 0;
        port_has_last[p] = 0;
        for (int l = 0; l < LINKS; l++) begin
          link_last_sequence[p][l] = -1;
        end
      end
    endfunction

    function longint key(int unsigned link, int unsigned serial);
      return (longint'(link) << 32) | longint'(serial);
    endfunction

    // A cell that the link partner puts on its bus. Cells sent to be discarded (disabled link,
    // credit breach, framing error) are registered too, so the drop counters balance.
    function rsq_cell send(int unsigned link, logic [15:0] timestamp, int unsigned port,
                           longint cycle, bit discard_expected);
      rsq_cell c;
      c = new();
      c.link = link;
      c.serial = next_sequence[link];
      next_sequence[link]++;
      c.epoch = epoch;
      c.timestamp = timestamp;
      c.port = port;
      c.sent_cycle = cycle;
      c.discard_expected = discard_expected;
      c.ecc_double = 0;
      c.build();
      outstanding[key(c.link, c.serial)] = c;
      sent_count++;
      if (discard_expected) begin
        discards_expected++;
      end
      return c;
    endfunction

    function void deliver(int unsigned port, logic [511:0] first_half, logic [511:0] second_half,
                          longint cycle);
      logic [63:0] sig;
      longint k;
      rsq_cell c;
      int difference;

      sig = first_half[127:64];
      if (sig[63:56] != SIGNATURE_MARK || sig != second_half[127:64]) begin
        bench_error($sformatf("port %0d delivered a cell without a valid signature (%h, %h)",
                              port, sig, second_half[127:64]));
        return;
      end
      k = key(int'(sig[55:48]), int'(sig[31:0]));
      if (!outstanding.exists(k)) begin
        bench_error($sformatf("port %0d delivered link %0d cell %0d of epoch %0d, which is not outstanding (never sent, delivered before, or lost in a core reset)",
                              port, sig[55:48], sig[31:0], sig[47:32]));
        return;
      end
      c = outstanding[k];
      outstanding.delete(k);
      last_delivery_cycle = cycle;

      if (c.discard_expected) begin
        bench_error($sformatf("port %0d delivered link %0d cell %0d, which the top must discard",
                              port, c.link, c.serial));
      end
      if (c.port != port) begin
        bench_error($sformatf("link %0d cell %0d for port %0d was delivered on port %0d",
                              c.link, c.serial, c.port, port));
      end
      // A double error leaves its word as read. An injected one inverts data bits 1 and 0 of word 0.
      if (second_half != (c.second_half ^ c.second_flip)
          || first_half != (c.first_half ^ c.first_flip ^ (c.ecc_double ? 512'h3 : 512'h0))) begin
        bench_error($sformatf("port %0d: link %0d cell %0d data differs from what was sent",
                              port, c.link, c.serial));
      end

      // link order
      if (link_last_sequence[port][c.link] >= longint'(c.serial)) begin
        bench_error($sformatf("port %0d: link %0d cell %0d delivered after its cell %0d",
                              port, c.link, c.serial, link_last_sequence[port][c.link]));
      end
      link_last_sequence[port][c.link] = c.serial;

      // timestamp order
      if (port_has_last[port]) begin
        difference = time_difference(c.timestamp, port_last_timestamp[port]);
        if (difference < 0 && !reorder_allowed[port]) begin
          bench_error($sformatf("port %0d: timestamp %0d (link %0d cell %0d) after %0d",
                                port, c.timestamp, c.link, c.serial, port_last_timestamp[port]));
        end
      end
      port_has_last[port] = 1;
      port_last_timestamp[port] = c.timestamp;

      delivered_count++;
      delivered_on_port[port]++;
      if (log_enabled[port]) begin
        delivery_log[port].push_back(c);
      end
    endfunction

    // Every cell in the block is lost at a core reset.
    function void core_reset();
      outstanding.delete();
      epoch++;
      clear_epoch();
    endfunction

    function longint outstanding_count();
      return longint'(outstanding.num());
    endfunction

    // Discards already matched against their counter, before that counter is cleared.
    function void forget_discards();
      longint keys [$];
      foreach (outstanding[k]) begin
        if (outstanding[k].discard_expected) begin
          keys.push_back(k);
        end
      end
      foreach (keys[i]) begin
        outstanding.delete(keys[i]);
      end
    endfunction

    function longint outstanding_sent_since(longint cycle);
      longint n;
      n = 0;
      foreach (outstanding[k]) begin
        if (outstanding[k].sent_cycle >= cycle) begin
          n++;
        end
      end
      return n;
    endfunction

    function longint outstanding_deliverable();
      longint n;
      n = 0;
      foreach (outstanding[k]) begin
        if (!outstanding[k].discard_expected) begin
          n++;
        end
      end
      return n;
    endfunction

    function longint outstanding_on_link(int unsigned link);
      longint n;
      n = 0;
      foreach (outstanding[k]) begin
        if (outstanding[k].link == link && !outstanding[k].discard_expected) begin
          n++;
        end
      end
      return n;
    endfunction

    function bit is_outstanding(rsq_cell c);
      return c != null && outstanding.exists(key(c.link, c.serial));
    endfunction
  endclass

endpackage
