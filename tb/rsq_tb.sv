module rsq_tb;

  import rsq_model_pkg::*;
  import rsq_bench_pkg::*;

  localparam real REG_PERIOD = 10.0;
  localparam real SPEC_PERIOD = 1.176;
  localparam real SPEC_GBPS = 435.0;

  // CLOCKS
  real core_period;
  real reg_phase;
  logic core_clk;
  logic reg_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = SPEC_PERIOD;
    end
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // reg_clk starts at a random phase, since the two clocks are unrelated.
  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    reg_phase = 0.5 + 0.037 * real'((seed_value * 37) % 200);
    reg_clk = 1'b0;
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (auto_time && cycle % time_step == 0) begin
      fabric_time <= fabric_time + 16'(time_step);
    end
  end

  // DEVICE UNDER TEST
  logic core_rst_n;
  logic reg_rst_n;
  logic fab_valid [4];
  logic [1:0] fab_link [4];
  logic fab_sop [4];
  logic fab_idle [4];
  logic [511:0] fab_data [4];
  logic [3:0] fab_credit [4];
  logic egr_valid [4];
  logic egr_sop [4];
  logic [511:0] egr_data [4];
  logic egr_ready [4];
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [22:0] scan_out;

  // Both resets fall shortly after time zero and before the first clock edge. A pin that starts low
  // would give the asynchronous reset synchronizers no falling edge, and they would keep their
  // power-up state.
  initial begin
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  rsq_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .fab0_valid  (fab_valid[0]),
    .fab0_link   (fab_link[0]),
    .fab0_sop    (fab_sop[0]),
    .fab0_idle   (fab_idle[0]),
    .fab0_data   (fab_data[0]),
    .fab0_credit (fab_credit[0]),
    .fab1_valid  (fab_valid[1]),
    .fab1_link   (fab_link[1]),
    .fab1_sop    (fab_sop[1]),
    .fab1_idle   (fab_idle[1]),
    .fab1_data   (fab_data[1]),
    .fab1_credit (fab_credit[1]),
    .fab2_valid  (fab_valid[2]),
    .fab2_link   (fab_link[2]),
    .fab2_sop    (fab_sop[2]),
    .fab2_idle   (fab_idle[2]),
    .fab2_data   (fab_data[2]),
    .fab2_credit (fab_credit[2]),
    .fab3_valid  (fab_valid[3]),
    .fab3_link   (fab_link[3]),
    .fab3_sop    (fab_sop[3]),
    .fab3_idle   (fab_idle[3]),
    .fab3_data   (fab_data[3]),
    .fab3_credit (fab_credit[3]),
    .egr0_valid  (egr_valid[0]),
    .egr0_sop    (egr_sop[0]),
    .egr0_data   (egr_data[0]),
    .egr0_ready  (egr_ready[0]),
    .egr1_valid  (egr_valid[1]),
    .egr1_sop    (egr_sop[1]),
    .egr1_data   (egr_data[1]),
    .egr1_ready  (egr_ready[1]),
    .egr2_valid  (egr_valid[2]),
    .egr2_sop    (egr_sop[2]),
    .egr2_data   (egr_data[2]),
    .egr2_ready  (egr_ready[2]),
    .egr3_valid  (egr_valid[3]),
    .egr3_sop    (egr_sop[3]),
    .egr3_data   (egr_data[3]),
    .egr3_ready  (egr_ready[3]),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (23'd0),
    .scan_out    (scan_out)
  );

  // LINK PARTNERS, SINKS AND REGISTER MASTER
  for (genvar g = 0; g < 4; g++) begin : group
    rsq_link_partner #(.GROUP(g)) u_partner (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .valid      (fab_valid[g]),
      .link       (fab_link[g]),
      .sop        (fab_sop[g]),
      .idle       (fab_idle[g]),
      .data       (fab_data[g]),
      .credit     (fab_credit[g])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : port
    rsq_egress_sink #(.PORT(p)) u_sink (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .valid      (egr_valid[p]),
      .sop        (egr_sop[p]),
      .data       (egr_data[p]),
      .ready      (egr_ready[p])
    );
  end

  rsq_reg_master u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // REGISTER ACCESS
  task automatic read_register(bit [7:0] address, output logic [31:0] value);
    u_reg.access(1'b0, address, 32'd0, value);
  endtask

  task automatic write_register(bit [7:0] address, logic [31:0] value);
    logic [31:0] unused;
    u_reg.access(1'b1, address, value, unused);
  endtask

  task automatic expect_register(bit [7:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      bench_error($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                            name, address, value, expected, mask));
    end
  endtask

  task automatic read_counters(output rsq_counters c);
    logic [31:0] value;
    c = new();
    read_register(top_register(TOP_DROP_DISABLED), value);
    c.top_disabled = value;
    read_register(top_register(TOP_DROP_CREDIT), value);
    c.top_credit = value;
    read_register(top_register(TOP_DROP_FRAMING), value);
    c.top_framing = value;
    read_register(top_register(TOP_DROP_LOST), value);
    c.top_lost = value;
    read_register(top_register(TOP_LOST_EVENTS), value);
    c.lost_events = value;
    for (int p = 0; p < PORTS; p++) begin
      read_register(slice_register(p, SLICE_CELLS_IN), value);
      c.cells_in[p] = value;
      read_register(slice_register(p, SLICE_CELLS_OUT), value);
      c.cells_out[p] = value;
      read_register(slice_register(p, SLICE_DROP_LATE), value);
      c.late[p] = value;
      read_register(slice_register(p, SLICE_DROP_WINDOW), value);
      c.window[p] = value;
      read_register(slice_register(p, SLICE_DROP_FULL), value);
      c.full[p] = value;
      read_register(slice_register(p, SLICE_DROP_FLUSH), value);
      c.flush[p] = value;
      read_register(slice_register(p, SLICE_ECC_SINGLE), value);
      c.ecc_single[p] = value;
      read_register(slice_register(p, SLICE_ECC_DOUBLE), value);
      c.ecc_double[p] = value;
      read_register(slice_register(p, SLICE_OVERRUNS), value);
      c.overruns[p] = value;
    end
  endtask

  task automatic read_safe_time(output logic [15:0] safe, output bit valid_flag, output bit lost);
    logic [31:0] value;
    read_register(top_register(TOP_SAFE_TIME), value);
    safe = value[15:0];
    valid_flag = value[16];
    lost = value[17];
  endtask

  // Every register reads its reset value after a core reset. SLICE_STATUS bit 2 (no cell stored) is
  // left out, because an empty slice sets it while the register map gives the reset value as zero.
  task automatic check_reset_values(bit full_map);
    expect_register(top_register(TOP_ID), ID_VALUE, '1, "TOP_ID");
    expect_register(top_register(TOP_LINK_EN), 0, 32'h0000_ffff, "TOP_LINK_EN");
    expect_register(top_register(TOP_SAFE_TIME), 0, 32'h0003_ffff, "TOP_SAFE_TIME");
    expect_register(top_register(TOP_LINK_VALID), 0, 32'h0000_ffff, "TOP_LINK_VALID");
    for (int r = TOP_DROP_DISABLED; r <= TOP_LOST_EVENTS; r++) begin
      if (full_map || r == TOP_DROP_DISABLED || r == TOP_LOST_EVENTS) begin
        expect_register(top_register(5'(r)), 0, '1, $sformatf("top register 0x%02h", r));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (full_map || p == 0) begin
        expect_register(slice_register(p, SLICE_CTRL), 0, 32'h3, $sformatf("SLICE_CTRL %0d", p));
        expect_register(slice_register(p, SLICE_STATUS), 0, 32'hffff_fffb, $sformatf("SLICE_STATUS %0d", p));
        for (int r = SLICE_CELLS_IN; r <= SLICE_OVERRUNS; r++) begin
          if (full_map || r == SLICE_CELLS_IN || r == SLICE_CELLS_OUT) begin
            expect_register(slice_register(p, 5'(r)), 0, '1, $sformatf("slice %0d register 0x%02h", p, r));
          end
        end
      end
    end
  endtask

  // RESETS
  function automatic real random_fraction();
    return real'(5 + $urandom_range(90)) / 100.0;
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    model.core_reset();
    clear_expected_events();
    for (int l = 0; l < LINKS; l++) begin
      generate_on[l] = 0;
      link_items[l].delete();
    end
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
  endtask

  // Asserts at a random point of a core_clk cycle and releases after exactly the given number of
  // rising edges, at a random point of the next cycle.
  task automatic core_reset_pulse(int edges_in_reset);
    @(posedge core_clk);
    #(core_period * random_fraction());
    assert_core_reset();
    repeat (edges_in_reset) @(posedge core_clk);
    #(core_period * random_fraction());
    release_core_reset();
  endtask

  task automatic reg_reset_pulse(int edges_in_reset);
    @(posedge reg_clk);
    #(REG_PERIOD * random_fraction());
    reg_rst_n = 1'b0;
    repeat (edges_in_reset) @(posedge reg_clk);
    #(REG_PERIOD * random_fraction());
    reg_rst_n = 1'b1;
  endtask

  task automatic reg_reset_now(int edges_in_reset);
    reg_rst_n = 1'b0;
    repeat (edges_in_reset) @(posedge reg_clk);
    #(REG_PERIOD * random_fraction());
    reg_rst_n = 1'b1;
  endtask

  task automatic core_reset_now(int edges_in_reset);
    assert_core_reset();
    repeat (edges_in_reset) @(posedge core_clk);
    #(core_period * random_fraction());
    release_core_reset();
  endtask

  // LINK CONTROL
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic bit [15:0] latest_link_time();
    bit [15:0] t;
    t = link_time[0];
    for (int l = 1; l < LINKS; l++) begin
      t = later_time(t, link_time[l]);
    end
    return t;
  endfunction

  function automatic void set_link_time(int l, bit [15:0] t);
    if (time_difference(t, link_time[l]) < 0) begin
      bench_error($sformatf("bench fault: link %0d time set back from %0d to %0d", l, link_time[l], t));
    end
    link_time[l] = t;
  endfunction

  // Link times stop following fabric_time and are set by the test.
  function automatic bit [15:0] manual_time(int ahead);
    bit [15:0] t;
    auto_time = 0;
    t = 16'(latest_link_time() + 16'(ahead));
    for (int l = 0; l < LINKS; l++) begin
      link_time[l] = t;
    end
    return t;
  endfunction

  function automatic void set_times_except(int skip_a, int skip_b, bit [15:0] t);
    for (int l = 0; l < LINKS; l++) begin
      if (l != skip_a && l != skip_b) begin
        set_link_time(l, t);
      end
    end
  endfunction

  function automatic void resume_auto_time();
    for (int l = 0; l < LINKS; l++) begin
      skew[l] = 0;
    end
    fabric_time = 16'(latest_link_time() + 16'd1);
    auto_time = 1;
  endfunction

  function automatic void traffic(int load_percent, bit [3:0] ports, bit [15:0] link_mask);
    // a free bus cycle starts a cell with probability q, so cells fill 2q/(1+q) of the bus
    real load;
    load = real'(load_percent) / 100.0;
    generate_load = int'(1000.0 * load / (2.0 - load));
    if (generate_load > 1000) begin
      generate_load = 1000;
    end
    generate_ports = ports;
    for (int l = 0; l < LINKS; l++) begin
      generate_on[l] = link_mask[l];
    end
  endfunction

  function automatic void stop_traffic();
    for (int l = 0; l < LINKS; l++) begin
      generate_on[l] = 0;
    end
  endfunction

  function automatic void send_cell(int l, bit [15:0] t, int port, bit at_link_time = 0,
                                    bit discard = 0, bit breach = 0, bit ecc_double = 0);
    link_item_t it;
    it.kind = ITEM_CELL;
    it.time_value = t;
    it.port = port;
    it.at_link_time = at_link_time;
    it.breach = breach;
    it.discard = discard;
    it.ecc_double = ecc_double;
    it.first_fault = '0;
    it.second_fault = '0;
    link_items[l].push_back(it);
  endfunction

  function automatic void send_item(int l, int kind, bit [15:0] t = 0, bit at_link_time = 1);
    link_item_t it;
    it.kind = kind;
    it.time_value = t;
    it.port = 0;
    it.at_link_time = at_link_time;
    it.breach = 0;
    it.discard = 0;
    it.ecc_double = 0;
    it.first_fault = '0;
    it.second_fault = '0;
    link_items[l].push_back(it);
  endfunction

  function automatic bit items_pending();
    for (int l = 0; l < LINKS; l++) begin
      if (link_items[l].size() != 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_items_sent(int limit = 5000);
    int waited;
    waited = 0;
    while (items_pending()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_error("directed beats were not all sent (links without credit)");
        for (int l = 0; l < LINKS; l++) begin
          link_items[l].delete();
        end
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_credits_full(int limit, string where);
    int waited;
    bit full;
    waited = 0;
    do begin
      full = 1;
      for (int l = 0; l < LINKS; l++) begin
        if (credits[l] != 16) begin
          full = 0;
        end
      end
      if (!full) begin
        @(posedge core_clk);
        waited++;
      end
    end while (!full && waited < limit);
    if (!full) begin
      for (int l = 0; l < LINKS; l++) begin
        if (credits[l] != 16) begin
          bench_error($sformatf("%s: link %0d holds %0d credits, expected 16", where, l, credits[l]));
        end
      end
    end
  endtask

  task automatic wait_safe_valid(string where);
    logic [15:0] safe;
    bit valid_flag;
    bit lost;
    for (int i = 0; i < 40; i++) begin
      read_safe_time(safe, valid_flag, lost);
      if (valid_flag && !lost) begin
        return;
      end
    end
    bench_error($sformatf("%s: the safe time did not become valid", where));
  endtask

  task automatic expect_safe_time(bit [15:0] expected, string where);
    logic [15:0] safe;
    bit valid_flag;
    bit lost;
    read_safe_time(safe, valid_flag, lost);
    if (!valid_flag || lost || safe != expected) begin
      bench_error($sformatf("%s: TOP_SAFE_TIME shows %0d (valid %0d, lost %0d), expected %0d valid",
                            where, safe, valid_flag, lost, expected));
    end
  endtask

  // Waits until every deliverable cell is out, or until no cell has left for a while.
  task automatic wait_delivered(int limit, int settle = 1500);
    int waited;
    waited = 0;
    while (model.outstanding_deliverable() != 0 && waited < limit
           && (waited < settle || cycle - model.last_delivery_cycle < settle)) begin
      wait_cycles(16);
      waited += 16;
    end
  endtask

  // START AND FINISH
  task automatic start_block(bit [15:0] start_time, bit [15:0] enable_mask);
    fabric_time = start_time;
    for (int l = 0; l < LINKS; l++) begin
      link_time[l] = 16'(start_time - 16'(skew[l]));
    end
    repeat (48) @(posedge core_clk);
    #(core_period * random_fraction());
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * random_fraction());
    release_core_reset();
    wait_cycles(40);
    wait_credits_full(200, "after power-on reset");
    expect_register(top_register(TOP_ID), ID_VALUE, '1, "TOP_ID");
    write_register(top_register(TOP_LINK_EN), 32'(enable_mask));
    if (enable_mask != 0) begin
      wait_safe_valid("start");
    end
  endtask

  task automatic drain(int limit = 30000);
    stop_traffic();
    wait_items_sent();
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_HIGH;
    end
    resume_auto_time();
    wait_cycles(400);
    wait_delivered(limit);
    wait_credits_full(3000, "after the run");
  endtask

  // Every cell sent was delivered or is counted by exactly one drop counter.
  task automatic check_accounting(bit expect_no_drops, output rsq_counters c);
    logic [31:0] status;
    read_counters(c);
    $display("counters: %s", c.summary());
    if (model.outstanding_count() != c.total_drops()) begin
      bench_error($sformatf("%0d cells sent in this epoch are neither delivered nor lost, but the drop counters add up to %0d",
                            model.outstanding_count(), c.total_drops()));
    end
    if (expect_no_drops && (c.total_drops() != 0 || model.outstanding_count() != 0)) begin
      bench_error($sformatf("drops where none are expected: %s", c.summary()));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (c.cells_out[p] != model.delivered_on_port[p]) begin
        bench_error($sformatf("SLICE_CELLS_OUT %0d reads %0d, but %0d cells were delivered",
                              p, c.cells_out[p], model.delivered_on_port[p]));
      end
      if (c.cells_in[p] != c.cells_out[p]) begin
        bench_error($sformatf("slice %0d stored %0d cells and sent %0d after draining",
                              p, c.cells_in[p], c.cells_out[p]));
      end
      if (c.ecc_single[p] != ecc_single_expected[p] || c.ecc_double[p] != ecc_double_expected[p]) begin
        bench_error($sformatf("slice %0d ECC counters read single %0d, double %0d, expected %0d and %0d",
                              p, c.ecc_single[p], c.ecc_double[p], ecc_single_expected[p], ecc_double_expected[p]));
      end
      if (c.overruns[p] != overruns_expected[p]) begin
        bench_error($sformatf("SLICE_OVERRUNS %0d reads %0d, expected %0d", p, c.overruns[p], overruns_expected[p]));
      end
      read_register(slice_register(p, SLICE_STATUS), status);
      if (status[2:0] != 3'b100) begin
        bench_error($sformatf("SLICE_STATUS %0d reads 0x%08h after draining, expected empty and no overrun",
                              p, status));
      end
    end
  endtask

  task automatic finish_run();
    foreach (reports[i]) begin
      reports[i].finish();
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first failing check: %s", first_error);
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // THROUGHPUT
  task automatic measure_rate(int window, output real lowest_gbps, input string name);
    longint start_beats [PORTS];
    real gbps;
    for (int p = 0; p < PORTS; p++) begin
      start_beats[p] = beats_moved[p];
    end
    wait_cycles(window);
    lowest_gbps = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      gbps = real'(beats_moved[p] - start_beats[p]) * 512.0 / (real'(window) * core_period);
      $display("%s port %0d: %0d beats in %0d cycles, %0.1f Gb/s", name, p,
               beats_moved[p] - start_beats[p], window, gbps);
      if (gbps < lowest_gbps) begin
        lowest_gbps = gbps;
      end
    end
  endtask

  // TESTS
  // COMMON TEST STEPS
  // Moves the chosen links' times forward by one tick a cycle until they reach the target.
  task automatic advance_times(bit [15:0] target, int skip_a = -1, int skip_b = -1);
    bit moved;
    do begin
      moved = 0;
      for (int l = 0; l < LINKS; l++) begin
        if (l != skip_a && l != skip_b && time_difference(target, link_time[l]) > 0) begin
          link_time[l] = link_time[l] + 16'd1;
          moved = 1;
        end
      end
      @(posedge core_clk);
    end while (moved);
  endtask

  function automatic void random_skews(int largest);
    for (int l = 0; l < LINKS; l++) begin
      skew[l] = $urandom_range(largest);
    end
  endfunction

  task automatic expect_counter(bit [7:0] address, longint expected, string name);
    expect_register(address, 32'(expected), '1, name);
  endtask

  // SUSTAINED WORKLOAD
  // Each four cells on a bus go to the four ports in random order, and the fabric time moves eight
  // ticks every eight cycles, so a bucket holds about four cells of a port. Skew is drawn per link
  // group, because a port gets its line rate in timestamp order, the order of release, only when
  // each bus brings it one cell in every time step.
  localparam int WORKLOAD_STEP = 8;
  localparam int WORKLOAD_SKEW = 192;

  task automatic test_workload();
    real lowest;
    rsq_counters c;
    time_step = WORKLOAD_STEP;
    for (int g = 0; g < 4; g++) begin
      int group_skew;
      group_skew = WORKLOAD_STEP * $urandom_range(WORKLOAD_SKEW / WORKLOAD_STEP);
      for (int i = 0; i < 4; i++) begin
        skew[4 * g + i] = group_skew;
      end
    end
    start_block(16'($urandom) & ~16'(WORKLOAD_STEP - 1), 16'hffff);
    dest_mode = DEST_BALANCED;
    traffic(100, 4'hf, 16'hffff);
    wait_cycles(10000);
    measure_rate(10000, lowest, "workload");
    $display("FIGURE egress_gbps %0.1f", lowest);
    drain();
    dest_mode = DEST_RANDOM;
    time_step = 1;
    check_accounting(1, c);
  endtask

  // RANDOM DESTINATIONS AT FULL LOAD
  // Each port is offered its line rate only on average here, so the slowest port over the window
  // falls short of it (the plan, section Throughput).
  task automatic test_random_destinations();
    real lowest;
    rsq_counters c;
    random_skews(6);
    start_block(16'($urandom), 16'hffff);
    traffic(100, 4'hf, 16'hffff);
    wait_cycles(2500);
    measure_rate(10000, lowest, "random destinations");
    $display("FIGURE egress_gbps_random %0.1f", lowest);
    drain();
    check_accounting(0, c);
  endtask

  // 92% LOAD, THEN ONE CELL PER BUCKET
  task automatic test_load92();
    real lowest;
    rsq_counters c;
    random_skews(4);
    start_block(16'($urandom), 16'hffff);
    traffic(92, 4'hf, 16'hffff);
    wait_cycles(8000);
    stop_traffic();
    wait_cycles(400);
    wait_delivered(6000);
    if (model.outstanding_count() != 0) begin
      bench_error($sformatf("92%% load: %0d cells were not delivered", model.outstanding_count()));
    end

    // Destinations rotate so that every timestamp holds at most one cell per port.
    for (int l = 0; l < LINKS; l++) begin
      skew[l] = 0;
    end
    dest_mode = DEST_ROTATE;
    traffic(100, 4'hf, 16'hffff);
    wait_cycles(2500);
    measure_rate(6000, lowest, "one cell per bucket");
    $display("FIGURE bucket_gbps %0.1f", lowest);
    if (lowest * core_period < SPEC_GBPS * SPEC_PERIOD) begin
      bench_error($sformatf("one cell per bucket: the slowest port moved %0.1f Gb/s, below one cell every two cycles",
                            lowest));
    end
    drain();
    dest_mode = DEST_RANDOM;
    check_accounting(1, c);

    // one link alone streaming to one port
    test_single_link_stream();
  endtask

  // RANDOM EGRESS READY
  task automatic test_ready();
    rsq_counters c;
    random_skews(8);
    start_block(16'($urandom), 16'hffff);
    traffic(60, 4'hf, 16'hffff);
    for (int phase = 0; phase < 16; phase++) begin
      for (int p = 0; p < PORTS; p++) begin
        ready_mode[p] = READY_RANDOM;
        ready_percent[p] = 55 + $urandom_range(45);
      end
      if (phase % 4 == 3) begin
        ready_mode[phase / 4] = READY_LOW;
      end
      wait_cycles(500);
    end
    drain();
    check_accounting(0, c);
  endtask

  // EGRESS HELD BACK INTO OVERRUN
  task automatic test_overrun();
    rsq_counters c;
    logic [31:0] status;
    longint low_start;
    longint raise_cycle;
    int old_cells;
    bit newer_seen;
    logic [15:0] last_old;
    logic [15:0] last_new;
    random_skews(4);
    start_block(16'($urandom), 16'hffff);
    traffic(30, 4'hf, 16'hffff);
    wait_cycles(1000);

    ready_mode[0] = READY_LOW;
    model.reorder_allowed[0] = 1;
    low_start = cycle;
    wait_cycles(20000);
    read_register(slice_register(0, SLICE_STATUS), status);
    if (status[2:0] != 3'b011) begin
      bench_error($sformatf("SLICE_STATUS 0 reads 0x%08h with port 0 held for 20000 cycles, expected overrun, flushing and cells stored",
                            status));
    end
    expect_counter(slice_register(0, SLICE_OVERRUNS), 1, "SLICE_OVERRUNS 0 while held");
    overruns_expected[0] = 1;
    while (cycle - low_start < 40000) begin
      wait_cycles(64);
    end

    model.log_enabled[0] = 1;
    raise_cycle = cycle;
    ready_mode[0] = READY_HIGH;
    wait_cycles(3000);
    drain();

    // The cells held in the slice leave first and in order, with no newer cell among them. Old and
    // new cells lie about 40000 ticks apart, past the reach of a signed 16-bit comparison, so each
    // group is ordered on its own.
    old_cells = 0;
    newer_seen = 0;
    foreach (model.delivery_log[0][i]) begin
      rsq_cell d;
      d = model.delivery_log[0][i];
      if (d.sent_cycle >= raise_cycle) begin
        if (newer_seen && time_difference(d.timestamp, last_new) < 0) begin
          bench_error($sformatf("port 0 delivered timestamp %0d after %0d once the overrun ended", d.timestamp, last_new));
        end
        newer_seen = 1;
        last_new = d.timestamp;
      end else begin
        if (newer_seen) begin
          bench_error($sformatf("port 0 delivered link %0d cell %0d, sent before the port was released, after newer cells",
                                d.link, d.serial));
        end
        if (old_cells != 0 && time_difference(d.timestamp, last_old) < 0) begin
          bench_error($sformatf("port 0 released timestamp %0d after %0d from the overrun", d.timestamp, last_old));
        end
        old_cells++;
        last_old = d.timestamp;
      end
    end
    if (old_cells == 0) begin
      bench_error("port 0 delivered none of the cells that it held during the overrun");
    end
    check_accounting(0, c);
    if (c.overruns[0] != 1) begin
      bench_error($sformatf("SLICE_OVERRUNS 0 reads %0d, expected 1", c.overruns[0]));
    end
    for (int p = 1; p < PORTS; p++) begin
      if (c.overruns[p] != 0 || c.slice_drops(p) != 0) begin
        bench_error($sformatf("port %0d dropped cells or overran while only port 0 was held", p));
      end
    end

    // overrun meeting lost time
    test_overrun_lost();
  endtask

  // SILENT LINK INTO THE LOST-TIME STATE
  task automatic test_lost();
    rsq_counters c;
    logic [31:0] value;
    logic [31:0] events_at_resume;
    logic [15:0] safe;
    bit valid_flag;
    bit lost;
    bit settled;
    longint silent_start;
    longint resume_cycle;
    random_skews(4);
    start_block(16'($urandom), 16'hffff);
    traffic(50, 4'hf, 16'hffff);
    wait_cycles(1000);

    // Link 12 keeps only idle words, so its time runs past the safe time held by silent link 9.
    // Links with cells held in the top keep their time at the oldest of them and cannot do that.
    generate_on[12] = 0;
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      model.reorder_allowed[p] = 1;
    end
    silent[9] = 1;
    generate_on[9] = 0;
    silent_start = cycle;
    wait_cycles(3000);
    read_register(top_register(TOP_LOST_EVENTS), value);
    if (value == 0) begin
      bench_error("TOP_LOST_EVENTS is zero with link 9 silent and link 12 idle for 3000 cycles");
    end
    read_safe_time(safe, valid_flag, lost);
    if (valid_flag) begin
      bench_error("the safe time is valid while enabled link 9 has been silent since the lost-time state");
    end
    read_register(top_register(TOP_LINK_VALID), value);
    if (value[9]) begin
      bench_error("TOP_LINK_VALID shows silent link 9 with a valid time");
    end
    while (cycle - silent_start < 40000) begin
      wait_cycles(64);
    end

    write_register(top_register(TOP_LINK_EN), 32'hfdff);
    settled = 0;
    events_at_resume = 0;
    for (int attempt = 0; attempt < 20 && !settled; attempt++) begin
      wait_cycles(500);
      read_safe_time(safe, valid_flag, lost);
      if (valid_flag && !lost) begin
        read_register(top_register(TOP_LOST_EVENTS), events_at_resume);
        wait_cycles(1500);
        read_safe_time(safe, valid_flag, lost);
        read_register(top_register(TOP_LOST_EVENTS), value);
        settled = valid_flag && !lost && value == events_at_resume;
      end
    end
    if (!settled) begin
      bench_error("the safe time did not settle after silent link 9 was disabled");
    end
    read_safe_time(safe, valid_flag, lost);
    $display("traffic resumes with the safe time at %0d (valid %0d, lost %0d), %0d lost-time events",
             safe, valid_flag, lost, events_at_resume);
    for (int p = 0; p < PORTS; p++) begin
      read_register(slice_register(p, SLICE_STATUS), value);
      $display("slice %0d status 0x%08h", p, value);
    end
    resume_cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      model.reorder_allowed[p] = 0;
    end
    generate_on[12] = 1;
    wait_cycles(3000);
    drain();
    if (model.outstanding_sent_since(resume_cycle) != 0) begin
      bench_error($sformatf("%0d cells sent after the lost-time state ended were not delivered",
                            model.outstanding_sent_since(resume_cycle)));
    end
    expect_counter(top_register(TOP_LOST_EVENTS), events_at_resume, "TOP_LOST_EVENTS after traffic resumed");
    check_accounting(0, c);
  endtask

  // LINK ENABLE, CREDIT BREACH AND FRAMING
  task automatic test_links();
    rsq_counters c;
    logic [31:0] value;
    bit [15:0] t;
    longint pulses;
    start_block(16'($urandom), 16'hffff);
    gap_percent = 10;
    traffic(30, 4'hf, 16'hffff);
    wait_cycles(1000);

    // register map
    expect_register(top_register(TOP_LINK_EN), 32'hffff, 32'hffff, "TOP_LINK_EN");
    write_register(top_register(TOP_ID), 32'h0);
    expect_register(top_register(TOP_ID), ID_VALUE, '1, "TOP_ID after a write");
    write_register(top_register(5'h1f), 32'h0);
    write_register(slice_register(1, 5'h1f), 32'hffff_ffff);
    expect_register(top_register(TOP_LINK_EN), 32'hffff, 32'hffff, "TOP_LINK_EN after a write to an unused address");
    expect_register(top_register(5'h09), 0, '1, "unused top address 0x09");
    expect_register(top_register(5'h1f), 0, '1, "unused top address 0x1f");
    expect_register(slice_register(2, 5'h0b), 0, '1, "unused slice address 0x0b");
    expect_register(slice_register(1, 5'h1f), 0, '1, "unused slice address 0x1f");
    expect_register(8'ha0, 0, '1, "unused block 5");
    expect_register(8'he3, 0, '1, "unused block 7");

    // cells on a disabled link are discarded and counted, and their credits come back
    generate_on[5] = 0;
    wait_cycles(200);
    write_register(top_register(TOP_LINK_EN), 32'hffdf);
    for (int i = 0; i < 6; i++) begin
      send_cell(5, 0, $urandom_range(3), 1, 1);
    end
    wait_items_sent();
    wait_cycles(300);
    if (credits[5] != 16) begin
      bench_error($sformatf("link 5 holds %0d credits after its cells were discarded", credits[5]));
    end
    expect_counter(top_register(TOP_DROP_DISABLED), 6, "TOP_DROP_DISABLED after six cells on a disabled link");
    model.forget_discards();
    write_register(top_register(TOP_DROP_DISABLED), 32'h0);
    expect_counter(top_register(TOP_DROP_DISABLED), 0, "TOP_DROP_DISABLED after a clearing write");

    // the link carries cells again once enabled
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    for (int i = 0; i < 6; i++) begin
      send_cell(5, 0, $urandom_range(3), 1);
    end
    wait_items_sent();
    wait_cycles(400);
    if (model.outstanding_on_link(5) != 0) begin
      bench_error("link 5 cells were not delivered after the link was enabled again");
    end

    // A disabled link's later credits wait for those of its cells held in the top.
    stop_traffic();
    wait_cycles(300);
    t = manual_time(8);
    wait_cycles(80);
    expect_safe_time(t, "all links at one time");
    expect_register(top_register(TOP_LINK_VALID), 32'hffff, 32'hffff, "TOP_LINK_VALID with every link reporting");
    for (int p = 0; p < PORTS; p++) begin
      read_register(slice_register(p, SLICE_STATUS), value);
      if (value[2:0] != 3'b100 || time_difference(t, value[31:16]) < 0 || time_difference(t, value[31:16]) > 255) begin
        bench_error($sformatf("SLICE_STATUS %0d reads 0x%08h with the slice empty and the safe time at %0d",
                              p, value, t));
      end
    end

    // R is the safe time while a slice holds only cells ahead of it
    for (int p = 0; p < PORTS; p++) begin
      send_cell(p, 16'(t + 100), p);
    end
    wait_items_sent();
    advance_times(16'(t + 50));
    wait_cycles(80);
    expect_safe_time(16'(t + 50), "links 0 to 3 ahead");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(slice_register(p, SLICE_STATUS), {16'(t + 50), 16'h0000}, 32'hffff_0007,
                      $sformatf("SLICE_STATUS %0d with one cell stored ahead of the safe time", p));
    end
    t = 16'(t + 110);
    advance_times(t);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      if (model.outstanding_on_link(p) != 0) begin
        bench_error($sformatf("the cell of link %0d stored ahead of the safe time was not delivered", p));
      end
    end
    for (int i = 0; i < 3; i++) begin
      send_cell(5, 16'(t + 300 + i), 2);
    end
    wait_items_sent();
    wait_cycles(20);
    pulses = credit_pulses[5];
    write_register(top_register(TOP_LINK_EN), 32'hffdf);
    send_cell(5, 0, 1, 1, 1);
    send_cell(5, 0, 3, 1, 1);
    wait_items_sent();
    wait_cycles(200);
    if (credit_pulses[5] != pulses) begin
      bench_error("link 5 got a credit back for a discarded cell while its earlier cells were held in the top");
    end
    advance_times(16'(t + 400), 5);
    wait_cycles(300);
    if (credit_pulses[5] != pulses + 5) begin
      bench_error($sformatf("link 5 got %0d credits back, expected 5", credit_pulses[5] - pulses));
    end
    if (model.outstanding_on_link(5) != 0) begin
      bench_error("cells held in the top for disabled link 5 were not delivered");
    end

    // DR-12: the other links run ahead while a disabled link still has cells queued for a busy port
    t = 16'(t + 400);
    set_link_time(5, t);
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    wait_cycles(60);
    for (int l = 0; l < LINKS; l++) begin
      if (l != 5) begin
        for (int i = 0; i < 16; i++) begin
          send_cell(l, 16'(t + 100), 2);
        end
      end
    end
    while (link_items[4].size() + link_items[6].size() + link_items[7].size() != 0) begin
      @(posedge core_clk);
    end
    for (int i = 0; i < 13; i++) begin
      send_cell(5, 16'(t + ((i < 10) ? 0 : i - 10)), 2);
    end
    while (link_items[5].size() != 0) begin
      @(posedge core_clk);
    end
    write_register(top_register(TOP_LINK_EN), 32'hffdf);
    wait_cycles(1200);
    if (model.outstanding_on_link(5) != 0) begin
      bench_error("cells of link 5 queued when it was disabled were not delivered");
    end
    advance_times(16'(t + 150), 5);
    wait_cycles(400);
    expect_counter(slice_register(2, SLICE_DROP_LATE), 0, "SLICE_DROP_LATE 2 after disabling a link with cells queued");

    // credit breach: sixteen cells held in the top, then one more without a credit
    t = 16'(t + 150);
    set_link_time(5, t);
    for (int i = 0; i < 16; i++) begin
      send_cell(6, 16'(t + 600), 1);
    end
    wait_items_sent();
    wait_cycles(20);
    pulses = credit_pulses[6];
    send_cell(6, 16'(t + 600), 1, 0, 0, 1);
    wait_items_sent();
    wait_cycles(200);
    if (credit_pulses[6] != pulses) begin
      bench_error("link 6 got a credit back while its sixteen cells were held in the top");
    end
    advance_times(16'(t + 700), 6);
    wait_cycles(500);
    if (credits[6] != 16) begin
      bench_error($sformatf("link 6 holds %0d credits after its held cells left, expected 16", credits[6]));
    end
    if (model.outstanding_on_link(6) != 0) begin
      bench_error("the cells of link 6 held in the top were not delivered");
    end
    expect_counter(top_register(TOP_DROP_CREDIT), 1, "TOP_DROP_CREDIT after one credit breach");

    // framing errors on link 10, then a good cell
    t = 16'(t + 700);
    set_link_time(6, t);
    wait_cycles(40);
    send_item(10, ITEM_IDLE);
    send_item(10, ITEM_LONE_SECOND);
    send_item(10, ITEM_IDLE);
    send_item(10, ITEM_HALF);
    send_item(10, ITEM_IDLE);
    send_item(10, ITEM_SOP_IDLE);
    send_item(10, ITEM_IDLE);
    send_cell(10, t, 3);
    wait_items_sent();
    wait_cycles(300);
    expect_counter(top_register(TOP_DROP_FRAMING), 3, "TOP_DROP_FRAMING after three framing errors");
    if (credits[10] != 16) begin
      bench_error($sformatf("link 10 holds %0d credits after its framing errors, expected 16", credits[10]));
    end
    if (model.outstanding_on_link(10) != 0) begin
      bench_error("the good cell of link 10 after its framing errors was not delivered");
    end

    // every link back to random traffic
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    resume_auto_time();
    traffic(40, 4'hf, 16'hffff);
    wait_cycles(1500);
    drain();
    check_accounting(0, c);
    if (c.top_disabled != 2 || c.top_credit != 1 || c.top_framing != 3 || c.top_lost != 0) begin
      bench_error($sformatf("top drop counters differ from the two disabled, one breach and three framing drops sent since the clear: %s",
                            c.summary()));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (c.slice_drops(p) != 0) begin
        bench_error($sformatf("slice %0d dropped cells in the link test", p));
      end
    end
  endtask

  // STORED-BIT FAULTS
  // Masks of stored data bits for one cell half. Over patterns 0 to 63 the single errors reach every
  // bit of every word. Double errors leave word 1 alone, since the model finds a delivered cell by
  // the signature in that word.
  function automatic bit [511:0] single_faults(int pattern, bit [7:0] words);
    bit [511:0] mask;
    mask = '0;
    for (int w = 0; w < 8; w++) begin
      if (words[w]) begin
        mask[64 * w + (pattern + 8 * w) % 64] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic bit [511:0] double_faults(int pattern, bit [7:0] words);
    bit [511:0] mask;
    int low;
    mask = '0;
    for (int w = 0; w < 8; w++) begin
      if (words[w]) begin
        low = (5 * pattern + 9 * w) % 64;
        mask[64 * w + low] = 1'b1;
        mask[64 * w + (low + 17 + w) % 64] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic void send_faulty_cell(int l, bit [15:0] t, int port, bit [511:0] first_fault,
                                           bit [511:0] second_fault);
    link_item_t it;
    it.kind = ITEM_CELL;
    it.time_value = t;
    it.port = port;
    it.at_link_time = 0;
    it.breach = 0;
    it.discard = 0;
    it.ecc_double = 0;
    it.first_fault = first_fault;
    it.second_fault = second_fault;
    link_items[l].push_back(it);
  endfunction

  // Cells at the safe time leave as they arrive, so at most about 120 errors of a kind wait and
  // every word error must be counted.
  task automatic stored_fault_sweep(bit [15:0] t);
    bit [511:0] mask;
    longint start;
    start = cycle;
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 8; i++) begin
          mask = single_faults(8 * round + i, 8'hff);
          send_faulty_cell(4 * p + 2, t, p, mask, mask);
        end
      end
      wait_items_sent();
      wait_cycles(300);
      disarm_stored_faults();
    end

    // seven double errors in a beat, then both kinds
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 6; i++) begin
        mask = (i < 4) ? double_faults(i, 8'hfd) : single_faults(i, 8'h57) | double_faults(i, 8'ha8);
        send_faulty_cell(4 * p + 2, t, p, mask, mask);
      end
    end
    wait_items_sent();
    wait_cycles(300);
    disarm_stored_faults();

    if (model.outstanding_sent_since(start) != 0) begin
      bench_error($sformatf("%0d cells with stored-bit faults were not delivered", model.outstanding_sent_since(start)));
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_counter(slice_register(p, SLICE_ECC_SINGLE), ecc_single_expected[p],
                     $sformatf("SLICE_ECC_SINGLE %0d after single errors at every stored data bit", p));
      expect_counter(slice_register(p, SLICE_ECC_DOUBLE), ecc_double_expected[p],
                     $sformatf("SLICE_ECC_DOUBLE %0d after beats with seven double errors", p));
    end
  endtask

  // Cells with every word in error leave one bucket at one cell every two cycles, seven or eight
  // errors a cycle, so the wait fills. Each counter then counts one a cycle from the first beat to
  // the last, and the 255 that wait after it. Port 2 clears its counter while errors still wait.
  localparam int FAULT_BURST = 32;

  task automatic stored_fault_backlog(inout bit [15:0] t);
    bit [15:0] ahead;
    bit [511:0] mask;
    longint start_beats [PORTS];
    logic [31:0] value;
    longint fewest;
    longint errors;
    int waited;
    for (int p = 0; p < 3; p++) begin
      write_register(slice_register(p, SLICE_ECC_SINGLE), 32'h0);
      write_register(slice_register(p, SLICE_ECC_DOUBLE), 32'h0);
      ecc_single_expected[p] = 0;
      ecc_double_expected[p] = 0;
    end

    // stored ahead of the safe time, which the other links hold
    ahead = 16'(t + 20);
    set_link_time(3, ahead);
    set_link_time(7, ahead);
    set_link_time(11, ahead);
    wait_cycles(40);
    for (int i = 0; i < FAULT_BURST; i++) begin
      mask = single_faults(i, 8'hff);
      send_faulty_cell(3, ahead, 0, mask, mask);
      send_faulty_cell(11, ahead, 2, mask, mask);
      mask = double_faults(i, 8'hfd);
      send_faulty_cell(7, ahead, 1, mask, mask);
    end
    wait_items_sent();
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      start_beats[p] = beats_moved[p];
    end
    advance_times(ahead);

    waited = 0;
    while (beats_moved[2] - start_beats[2] < 2 * FAULT_BURST && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    write_register(slice_register(2, SLICE_ECC_SINGLE), 32'h0);
    wait_cycles(400);
    disarm_stored_faults();
    for (int p = 0; p < 3; p++) begin
      if (beats_moved[p] - start_beats[p] != 2 * FAULT_BURST) begin
        bench_error($sformatf("port %0d moved %0d beats of a burst of %0d cells with stored-bit faults",
                              p, beats_moved[p] - start_beats[p], FAULT_BURST));
      end
    end

    fewest = 255 + 2 * FAULT_BURST;
    errors = 16 * FAULT_BURST;
    read_register(slice_register(0, SLICE_ECC_SINGLE), value);
    $display("stored-fault burst: SLICE_ECC_SINGLE 0 reads %0d of %0d single errors", value, errors);
    if (value < fewest || value >= errors) begin
      bench_error($sformatf("SLICE_ECC_SINGLE 0 reads %0d after %0d single errors in %0d beats, expected %0d to %0d",
                            value, errors, 2 * FAULT_BURST, fewest, errors - 1));
    end
    errors = 14 * FAULT_BURST;
    read_register(slice_register(1, SLICE_ECC_DOUBLE), value);
    $display("stored-fault burst: SLICE_ECC_DOUBLE 1 reads %0d of %0d double errors", value, errors);
    if (value < fewest || value >= errors) begin
      bench_error($sformatf("SLICE_ECC_DOUBLE 1 reads %0d after %0d double errors in %0d beats, expected %0d to %0d",
                            value, errors, 2 * FAULT_BURST, fewest, errors - 1));
    end
    read_register(slice_register(2, SLICE_ECC_SINGLE), value);
    $display("stored-fault burst: SLICE_ECC_SINGLE 2 reads %0d after a clearing write", value);
    if (value == 0 || value > 255) begin
      bench_error($sformatf("SLICE_ECC_SINGLE 2 reads %0d after a clearing write while errors waited, expected 1 to 255",
                            value));
    end
    expect_counter(slice_register(0, SLICE_ECC_DOUBLE), 0, "SLICE_ECC_DOUBLE 0 after a burst of single errors");
    expect_counter(slice_register(1, SLICE_ECC_SINGLE), 0, "SLICE_ECC_SINGLE 1 after a burst of double errors");
    expect_counter(slice_register(2, SLICE_ECC_DOUBLE), 0, "SLICE_ECC_DOUBLE 2 after a burst of single errors");

    for (int p = 0; p < 3; p++) begin
      write_register(slice_register(p, SLICE_ECC_SINGLE), 32'h0);
      write_register(slice_register(p, SLICE_ECC_DOUBLE), 32'h0);
      ecc_single_expected[p] = 0;
      ecc_double_expected[p] = 0;
    end
    t = ahead;
  endtask

  // WRAP, LATE, WINDOW, FULL AND ECC
  task automatic test_drops();
    rsq_counters c;
    logic [31:0] value;
    bit [15:0] t;
    longint delivered_before;
    longint full_drops;
    random_skews(5);
    start_block(16'(16'hffff - 16'd2400), 16'hffff);

    // traffic across the wrap at 65535
    traffic(80, 4'hf, 16'hffff);
    wait_cycles(4000);
    stop_traffic();
    wait_cycles(400);
    wait_delivered(4000);
    if (model.outstanding_count() != 0) begin
      bench_error($sformatf("%0d cells sent across the timestamp wrap were not delivered", model.outstanding_count()));
    end

    // late cells: link 3 comes back behind the safe time
    t = manual_time(5);
    wait_cycles(60);
    expect_safe_time(t, "all links at one time");
    write_register(top_register(TOP_LINK_EN), 32'hfff7);
    set_times_except(3, -1, 16'(t + 50));
    wait_cycles(60);
    expect_safe_time(16'(t + 50), "link 3 disabled, the others ahead");
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    wait_cycles(30);
    send_cell(3, 16'(t + 10), 1);
    send_cell(3, 16'(t + 20), 1);
    send_cell(3, 16'(t + 30), 1);
    send_cell(3, 16'(t + 50), 1);
    wait_items_sent();
    wait_cycles(200);
    expect_counter(slice_register(1, SLICE_DROP_LATE), 3, "SLICE_DROP_LATE 1 after three cells behind the safe time");
    if (model.is_outstanding(last_cell[3])) begin
      bench_error("a cell stamped with the safe time itself was not delivered");
    end

    // window: port 2 held, the safe time moves 300 past the oldest stored bucket
    t = 16'(t + 60);
    set_times_except(-1, -1, t);
    wait_cycles(60);
    ready_mode[2] = READY_LOW;
    wait_cycles(4);
    for (int i = 0; i < 10; i++) begin
      send_cell(0, t, 2);
    end
    wait_items_sent();
    wait_cycles(100);
    advance_times(16'(t + 300));
    wait_cycles(60);
    send_cell(0, 16'(t + 300), 2);
    send_cell(0, 16'(t + 300), 2);
    wait_items_sent();
    wait_cycles(100);
    expect_counter(slice_register(2, SLICE_DROP_WINDOW), 2, "SLICE_DROP_WINDOW 2 after two cells past the window");
    ready_mode[2] = READY_HIGH;
    wait_cycles(200);

    // full: port 3 held while 304 cells of one timestamp arrive
    t = 16'(t + 340);
    advance_times(t);
    wait_cycles(60);
    ready_mode[3] = READY_LOW;
    wait_cycles(4);
    delivered_before = model.delivered_on_port[3];
    for (int l = 0; l < LINKS; l++) begin
      for (int i = 0; i < 19; i++) begin
        send_cell(l, t, 3);
      end
    end
    // The steering moves one cell a slot into a slice, and the top may still hold its 256 places
    wait_items_sent(4000);
    wait_cycles(700);
    read_register(slice_register(3, SLICE_DROP_FULL), value);
    full_drops = value;
    if (full_drops == 0 || full_drops > 304 - 256) begin
      bench_error($sformatf("SLICE_DROP_FULL 3 reads %0d after 304 cells into a held port, expected 1 to 48", full_drops));
    end
    ready_mode[3] = READY_HIGH;
    wait_cycles(1200);
    if (model.delivered_on_port[3] - delivered_before + full_drops != 304) begin
      bench_error($sformatf("port 3 delivered %0d of 304 cells and dropped %0d as full",
                            model.delivered_on_port[3] - delivered_before, full_drops));
    end

    // ECC: on every slice a single error, cleared from its counter, then a double error that
    // replaces a pending single one (slice 3 writes both bits at once instead)
    t = 16'(t + 40);
    advance_times(t);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      write_register(slice_register(p, SLICE_CTRL), 32'h1);
      expect_register(slice_register(p, SLICE_CTRL), 32'h1, 32'h3, $sformatf("SLICE_CTRL %0d with a single error pending", p));
      send_cell(4 * p, t, p);
      wait_items_sent();
      wait_cycles(100);
      expect_counter(slice_register(p, SLICE_ECC_SINGLE), 1, $sformatf("SLICE_ECC_SINGLE %0d after one injected error", p));
      expect_counter(slice_register(p, SLICE_ECC_DOUBLE), 0, $sformatf("SLICE_ECC_DOUBLE %0d after a single injected error", p));
      expect_register(slice_register(p, SLICE_CTRL), 0, 32'h3, $sformatf("SLICE_CTRL %0d after its error was used", p));
      write_register(slice_register(p, SLICE_ECC_SINGLE), 32'h1234);
      expect_counter(slice_register(p, SLICE_ECC_SINGLE), 0, $sformatf("SLICE_ECC_SINGLE %0d after a clearing write", p));

      if (p == 3) begin
        write_register(slice_register(p, SLICE_CTRL), 32'h3);
        expect_register(slice_register(p, SLICE_CTRL), 32'h3, 32'h3, "SLICE_CTRL 3 with both bits written");
      end else begin
        write_register(slice_register(p, SLICE_CTRL), 32'h1);
        write_register(slice_register(p, SLICE_CTRL), 32'h2);
        expect_register(slice_register(p, SLICE_CTRL), 32'h2, 32'h3,
                        $sformatf("SLICE_CTRL %0d after the pending injection was replaced", p));
      end
      send_cell(4 * p + 1, t, p, 0, 0, 0, 1);
      wait_items_sent();
      wait_cycles(100);
      expect_counter(slice_register(p, SLICE_ECC_DOUBLE), 1, $sformatf("SLICE_ECC_DOUBLE %0d after one injected double error", p));
      expect_counter(slice_register(p, SLICE_ECC_SINGLE), 0, $sformatf("SLICE_ECC_SINGLE %0d after a double injection", p));
      expect_register(slice_register(p, SLICE_CTRL), 0, 32'h3, $sformatf("SLICE_CTRL %0d after its error was used", p));
      ecc_double_expected[p] = 1;
    end

    // stored-bit faults, then a full error wait
    stored_fault_sweep(t);
    stored_fault_backlog(t);

    // random traffic again, then the totals
    resume_auto_time();
    traffic(50, 4'hf, 16'hffff);
    wait_cycles(1000);
    drain();
    check_accounting(0, c);
    for (int p = 0; p < PORTS; p++) begin
      if (c.late[p] != ((p == 1) ? 3 : 0) || c.window[p] != ((p == 2) ? 2 : 0)
          || c.full[p] != ((p == 3) ? full_drops : 0) || c.flush[p] != 0) begin
        bench_error($sformatf("slice %0d drop counters differ from the drops sent", p));
      end
    end
    if (c.top_disabled + c.top_credit + c.top_framing + c.top_lost != 0) begin
      bench_error("the top dropped cells in the drop test");
    end
  endtask

  // BURST, RELEASE RACES AND BUS REALIGNMENT
  task automatic test_burst();
    rsq_counters c;
    bit [15:0] t;
    int busy_link;
    longint phase_start;
    start_block(16'($urandom), 16'hffff);
    traffic(40, 4'hf, 16'hffff);
    wait_cycles(600);

    // sixteen cells from every link to port 0, then link 7 runs 400 ahead to port 1
    stop_traffic();
    wait_cycles(200);
    phase_start = cycle;
    t = link_time[0];
    for (int l = 0; l < LINKS; l++) begin
      for (int i = 0; i < 16; i++) begin
        send_cell(l, 0, 0, 1);
      end
    end
    for (int i = 0; i < 8; i++) begin
      send_cell(7, 16'(t + 400), 1);
    end
    traffic(30, 4'b1110, 16'hff7f);
    wait_cycles(2500);
    stop_traffic();
    wait_items_sent();
    wait_cycles(400);
    wait_delivered(3000);
    if (model.outstanding_sent_since(phase_start) != 0) begin
      bench_error($sformatf("%0d cells of the port 0 burst test were not delivered",
                            model.outstanding_sent_since(phase_start)));
    end

    // DR-01: link 0 alone jumps its time just after a cell
    phase_start = cycle;
    write_register(top_register(TOP_LINK_EN), 32'h0001);
    t = manual_time(4);
    wait_cycles(40);
    for (int k = 0; k < 16; k++) begin
      send_item(0, ITEM_IDLE, t, 0);
      if (k >= 8) begin
        send_item(0, ITEM_IDLE, t, 0);
      end
      send_cell(0, 16'(t + 1), 0);
      for (int g = 0; g < k % 8; g++) begin
        send_item(0, ITEM_IDLE);
      end
      send_item(0, ITEM_IDLE, 16'(t + 11), 0);
      send_cell(0, 16'(t + 11), 0);
      send_cell(0, 16'(t + 12), 0);
      wait_items_sent();
      wait_cycles(40);
      t = 16'(t + 20);
    end
    wait_cycles(100);
    if (model.outstanding_sent_since(phase_start) != 0) begin
      bench_error($sformatf("%0d cells of link 0 were not delivered after its time jumped",
                            model.outstanding_sent_since(phase_start)));
    end
    set_times_except(-1, -1, latest_link_time());
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    wait_cycles(40);

    // DR-02: a cell appended to a bucket while its last cell is popped, in both slot phases
    phase_start = cycle;
    t = manual_time(4);
    wait_cycles(60);
    for (int k = 0; k < 64; k++) begin
      int second;
      second = (k % 4 < 2) ? 9 : 2;
      if (k % 2 == 1) begin
        send_item(2, ITEM_IDLE);
      end
      send_cell(2, t, 3);
      for (int g = 0; g < k / 4; g++) begin
        send_item(second, ITEM_IDLE);
      end
      send_cell(second, t, 3);
      if (k % 3 == 0) begin
        send_cell(14, t, 3);
      end
      wait_items_sent();
      wait_cycles(30);
      t = 16'(t + 1);
      set_times_except(-1, -1, t);
      wait_cycles(20);
    end
    wait_cycles(100);
    if (model.outstanding_sent_since(phase_start) != 0) begin
      bench_error($sformatf("%0d cells appended at the end of a bucket were not delivered",
                            model.outstanding_sent_since(phase_start)));
    end

    phase_start = cycle;

    // DR-11: a misaligned cell followed by its own link's idle word
    for (int k = 0; k < 8; k++) begin
      t = 16'(latest_link_time() + 4);
      set_times_except(12, -1, 16'(t + 10));
      send_item(12, ITEM_IDLE, t, 0);
      for (int g = 0; g < k % 3; g++) begin
        send_item(12, ITEM_IDLE, t, 0);
      end
      send_cell(12, 16'(t + 1), 2);
      send_item(12, ITEM_IDLE, 16'(t + 5), 0);
      if (k >= 4) begin
        send_cell(12, 16'(t + 5), 2);
      end
      send_item(12, ITEM_IDLE, 16'(t + 10), 0);
      wait_items_sent();
      wait_cycles(60);
    end
    wait_cycles(100);
    if (model.outstanding_sent_since(phase_start) != 0) begin
      bench_error($sformatf("%0d misaligned cells were not delivered", model.outstanding_sent_since(phase_start)));
    end

    // Three cells stored in every slice, released together by a jump of the safe time, must leave
    // back to back. The search scans the window from R one group of 16 buckets at a time, and the
    // trials move the first cell through every group before and after the wrap, with the other
    // two in the next group along.
    phase_start = cycle;
    for (int first = 0; first <= 30; first++) begin
      bit [3:0] release_group;
      bit [3:0] release_low;
      bit [3:0] first_group;
      bit [3:0] next_group;
      bit [3:0] low [3];
      bit [7:0] bucket [3];
      release_group = (first < 16) ? 4'(first) : 4'd15;
      release_low = (first == 30) ? 4'd8 : 4'd0;
      first_group = 4'(first);
      next_group = 4'(first + 1);
      if (first < 16) begin
        low[0] = 4'(1 + $urandom_range(14));
      end else begin
        first_group = 4'(first - 16);
        next_group = 4'(first - 15);
        low[0] = 4'($urandom_range((first >= 29) ? 10 : 15));
      end
      if (first >= 29) begin
        low[1] = 4'($urandom_range(1));
        low[2] = 4'(low[1] + 1);
      end else begin
        low[1] = 4'($urandom_range(14));
        low[2] = 4'(low[1] + 1 + $urandom_range(14 - low[1]));
      end
      bucket[0] = {first_group, low[0]};
      bucket[1] = {next_group, low[1]};
      bucket[2] = {next_group, low[2]};

      t = latest_link_time();
      t = 16'(t + 16'(8'({release_group, release_low} - t[7:0])));
      set_times_except(-1, -1, t);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 3; i++) begin
          send_cell(4 * p + first % 4, 16'(t + 16'(8'(bucket[i] - t[7:0]))), p);
        end
      end
      wait_items_sent();
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++) begin
        beat_log[p].delete();
        beat_log_on[p] = 1;
      end
      set_times_except(-1, -1, 16'(t + 250));
      wait_cycles(80);
      for (int p = 0; p < PORTS; p++) begin
        beat_log_on[p] = 0;
        if (beat_log[p].size() != 6 || beat_log[p][5] - beat_log[p][0] != 5) begin
          bench_error($sformatf("port %0d moved %0d beats in cycles %p after the safe time passed cells in buckets %p at once (R %0d)",
                                p, beat_log[p].size(), beat_log[p], bucket, t));
        end
      end
    end
    if (model.outstanding_sent_since(phase_start) != 0) begin
      bench_error($sformatf("%0d cells released by a jump of the safe time were not delivered",
                            model.outstanding_sent_since(phase_start)));
    end

    // DR-10: idle words between back-to-back cells on a FIFO that is being drained
    resume_auto_time();
    traffic(50, 4'hf, 16'h0fff);
    for (int n = 0; n < 400; n++) begin
      busy_link = $urandom_range(12, 15);
      if ($urandom_range(3) == 0) begin
        send_item(busy_link, ITEM_IDLE);
      end else begin
        send_cell(busy_link, 0, $urandom_range(3), 1);
      end
    end
    wait_items_sent(8000);
    wait_cycles(200);

    drain();
    check_accounting(1, c);
  endtask

  // CORE RESET ALONE
  task automatic test_reset_core();
    rsq_counters c;
    logic [31:0] value;
    real release_time;
    longint sent_before [LINKS];
    random_skews(5);
    start_block(16'($urandom), 16'hffff);
    traffic(70, 4'hf, 16'hffff);
    wait_cycles(1500 + $urandom_range(500));

    // mid-traffic, with cell beats on the buses and a read waiting through the reset
    ghost_in_reset = 1;
    release_time = 1.0e30;
    fork
      begin
        core_reset_pulse(48 + $urandom_range(16));
        release_time = $realtime;
      end
      begin
        wait (core_rst_n === 1'b0);
        wait_cycles(17);
        read_register(top_register(TOP_LINK_EN), value);
        if (u_reg.ack_time < release_time) begin
          bench_error("reg_ack rose for a transfer while the core reset was asserted");
        end
        if (value[15:0] != 0) begin
          bench_error($sformatf("a read waiting through a core reset returned TOP_LINK_EN 0x%04h, expected the reset value",
                                value[15:0]));
        end
      end
    join
    ghost_in_reset = 0;
    wait_cycles(48);
    wait_credits_full(1, "after a core reset in traffic");
    check_reset_values(1);

    // a read started as the reset ends
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    core_reset_pulse(16);
    u_reg.access(1'b0, top_register(TOP_LINK_EN), 0, value, 1);
    if (value[15:0] != 0) begin
      bench_error($sformatf("a read started as the core reset ended returned TOP_LINK_EN 0x%04h", value[15:0]));
    end
    wait_cycles(48);
    wait_credits_full(1, "after a minimum core reset");

    // DR-07: every quarter full while link 15 holds the safe time, then a core reset
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    silent[15] = 1;
    traffic(100, 4'hf, 16'h7fff);
    for (int i = 0; i < 300; i++) begin
      bit empty;
      empty = 1;
      for (int l = 0; l < 15; l++) begin
        if (credits[l] != 0) begin
          empty = 0;
        end
      end
      if (empty) begin
        break;
      end
      wait_cycles(10);
    end
    for (int l = 0; l < 15; l++) begin
      if (credits[l] != 0) begin
        bench_error($sformatf("link %0d still holds %0d credits with the safe time held", l, credits[l]));
      end
    end
    core_reset_pulse(16);
    silent[15] = 0;
    wait_cycles(48);
    wait_credits_full(1, "after a core reset with every quarter full");
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    wait_safe_valid("after the core reset with full quarters");
    traffic(100, 4'hf, 16'hffff);
    wait_cycles(500);
    for (int l = 0; l < LINKS; l++) begin
      sent_before[l] = cells_sent[l];
    end
    wait_cycles(2000);
    for (int l = 0; l < LINKS; l++) begin
      if (cells_sent[l] - sent_before[l] < 2000 / 16) begin
        bench_error($sformatf("link %0d sent %0d cells in 2000 cycles at full load after the core reset",
                              l, cells_sent[l] - sent_before[l]));
      end
    end
    drain();
    check_accounting(0, c);

    // resets that fall while the ports send
    core_reset_while_sending(6);
  endtask

  // REGISTER-PORT RESET ALONE
  task automatic test_reset_reg();
    rsq_counters c;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    bit keep;
    bit write;
    random_skews(5);
    start_block(16'($urandom), 16'hffff);
    traffic(70, 4'hf, 16'h7fff);
    wait_cycles(1000);

    // alone in traffic, then a read in the first cycle after it
    reg_reset_pulse(4 + $urandom_range(6));
    u_reg.access(1'b0, top_register(TOP_ID), 0, value, 1);
    if (value !== ID_VALUE) begin
      bench_error($sformatf("TOP_ID read in the first cycle after a register-port reset returned 0x%08h", value));
    end

    // swept over every cycle of a transfer, dropping or holding the request
    previous = 32'hffff;
    for (int k = 0; k < 12; k++) begin
      for (int variant = 0; variant < 4; variant++) begin
        keep = variant[0];
        write = variant[1];
        written = previous ^ 32'h8000;
        u_reg.keep_request_in_reset = keep;
        fork
          begin
            u_reg.access(write, write ? top_register(TOP_LINK_EN) : top_register(TOP_ID), written, value);
            if (!u_reg.aborted && !write && value !== ID_VALUE) begin
              bench_error($sformatf("TOP_ID read across a register-port reset returned 0x%08h", value));
            end
          end
          begin
            wait (reg_req === 1'b1);
            repeat (k) @(posedge reg_clk);
            #(REG_PERIOD * random_fraction());
            reg_reset_now(4);
          end
        join
        u_reg.keep_request_in_reset = 0;
        if (!keep) begin
          u_reg.access(1'b0, top_register(TOP_LINK_EN), 0, value, 1);
        end else begin
          read_register(top_register(TOP_LINK_EN), value);
        end
        if (write && value[15:0] != previous[15:0] && value[15:0] != written[15:0]) begin
          bench_error($sformatf("TOP_LINK_EN reads 0x%04h after a write cut by a reset, expected 0x%04h or 0x%04h",
                                value[15:0], previous[15:0], written[15:0]));
        end
        if (write && keep && value[15:0] != written[15:0]) begin
          bench_error($sformatf("a write held through a register-port reset left TOP_LINK_EN at 0x%04h", value[15:0]));
        end
        previous = {16'd0, value[15:0]};
      end
    end
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    wait_cycles(200);
    drain();
    check_accounting(1, c);

    // resets while a read's acknowledge crosses back
    reg_reset_in_acknowledge();
  endtask

  // MINIMUM RESETS, TOGETHER, ACROSS TRANSFERS, AND RESTARTS AT ANY TIME
  task automatic restart_after_core_reset(string where);
    wait_cycles(48);
    wait_credits_full(1, where);
    write_register(top_register(TOP_LINK_EN), 32'hffff);
  endtask

  task automatic test_reset_min();
    rsq_counters c;
    logic [31:0] value;
    logic [15:0] safe;
    logic [15:0] start_time;
    bit valid_flag;
    bit lost;
    real assert_time;
    real request_time;
    random_skews(3);
    start_block(16'($urandom), 16'hffff);

    // both resets together at their minimum lengths, the core released first
    traffic(70, 4'hf, 16'hffff);
    wait_cycles(500 + $urandom_range(1000));
    @(posedge reg_clk);
    #(REG_PERIOD * random_fraction());
    fork
      core_reset_now(16);
      reg_reset_now(4);
    join
    u_reg.access(1'b0, top_register(TOP_LINK_EN), 0, value, 1);
    if (value[15:0] != 0) begin
      bench_error($sformatf("TOP_LINK_EN reads 0x%04h after both resets", value[15:0]));
    end
    check_reset_values(0);
    restart_after_core_reset("after both resets");

    // both again, the register port released first, with a read started as it ends
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    traffic(70, 4'hf, 16'hffff);
    wait_cycles(300 + $urandom_range(600));
    @(posedge reg_clk);
    #(REG_PERIOD * random_fraction());
    fork
      begin
        reg_reset_now(4);
        request_time = $realtime;
        u_reg.access(1'b0, top_register(TOP_LINK_EN), 0, value, 1);
        if (value[15:0] != 0 && (value[15:0] != 16'hffff || request_time - assert_time >= 16.0 * core_period)) begin
          bench_error($sformatf("a read started during a core reset returned TOP_LINK_EN 0x%04h", value[15:0]));
        end
      end
      begin
        #(REG_PERIOD * 3.5);
        assert_time = $realtime;
        core_reset_now(16);
      end
    join
    restart_after_core_reset("after both resets, register port first");

    // each alone at its minimum length from random traffic
    traffic(70, 4'hf, 16'hffff);
    wait_cycles(300 + $urandom_range(900));
    core_reset_pulse(16);
    u_reg.access(1'b0, top_register(TOP_SAFE_TIME), 0, value, 1);
    if (value[17:0] != 0) begin
      bench_error($sformatf("TOP_SAFE_TIME read as the core reset ended returned 0x%05h", value[17:0]));
    end
    restart_after_core_reset("after a minimum core reset");
    traffic(70, 4'hf, 16'hffff);
    wait_cycles(300 + $urandom_range(900));
    reg_reset_pulse(4);
    u_reg.access(1'b0, top_register(TOP_LINK_EN), 0, value, 1);
    if (value[15:0] != 16'hffff) begin
      bench_error($sformatf("TOP_LINK_EN reads 0x%04h after a register-port reset alone", value[15:0]));
    end

    // a core reset in each cycle of a transfer
    traffic(30, 4'hf, 16'hffff);
    for (int k = 0; k < 10; k++) begin
      for (int write = 0; write < 2; write++) begin
        fork
          begin
            u_reg.access(write[0], top_register(TOP_LINK_EN), 32'h00ff, value);
          end
          begin
            wait (reg_req === 1'b1);
            repeat (k) @(posedge reg_clk);
            #(REG_PERIOD * random_fraction());
            assert_time = $realtime;
            core_reset_now(16);
          end
        join
        if (!write && u_reg.ack_time < assert_time && value[15:0] != 16'hffff) begin
          bench_error($sformatf("a read finished before a core reset returned 0x%04h", value[15:0]));
        end
        if (!write && value[15:0] != 16'hffff && value[15:0] != 0) begin
          bench_error($sformatf("a read across a core reset returned 0x%04h", value[15:0]));
        end
        read_register(top_register(TOP_LINK_EN), value);
        if (value[15:0] != 0 && !(write && value[15:0] == 16'h00ff)) begin
          bench_error($sformatf("TOP_LINK_EN reads 0x%04h after a core reset during a transfer", value[15:0]));
        end
        restart_after_core_reset("after a core reset during a transfer");
        traffic(30, 4'hf, 16'hffff);
        wait_cycles(50);
      end
    end

    // both resets together in each cycle of a write, the register port's a little later
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          u_reg.access(1'b1, top_register(TOP_LINK_EN), 32'h00ff, value);
        end
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge reg_clk);
          #(REG_PERIOD * random_fraction());
          fork
            core_reset_now(16);
            begin
              #(15.0 * core_period * random_fraction());
              reg_reset_now(4);
            end
          join
        end
      join
      wait_cycles(8);
      read_register(top_register(TOP_LINK_EN), value);
      if (value[15:0] != 0) begin
        bench_error($sformatf("TOP_LINK_EN reads 0x%04h after both resets cut a write in its cycle %0d", value[15:0], k));
      end
      restart_after_core_reset("after both resets during a write");
      traffic(30, 4'hf, 16'hffff);
      wait_cycles(50);
    end

    // DR-06: restart at the old safe time plus half the range, and at random times
    for (int trial = 0; trial < 14; trial++) begin
      stop_traffic();
      wait_cycles(300);
      wait_delivered(3000);
      if (model.outstanding_count() != 0) begin
        bench_error($sformatf("%0d cells not delivered before restart %0d", model.outstanding_count(), trial));
      end
      read_safe_time(safe, valid_flag, lost);
      core_reset_pulse(16);
      if (trial < 11) begin
        start_time = 16'(((trial % 2 == 0) ? 16'h0000 : safe) + 16'h8000 + 16'(trial - 5));
      end else begin
        start_time = 16'($urandom);
      end
      fabric_time = start_time;
      for (int l = 0; l < LINKS; l++) begin
        skew[l] = 0;
        link_time[l] = start_time;
      end
      restart_after_core_reset("before a restart at a new time");
      wait_safe_valid("restart at a new time");
      traffic(50, 4'hf, 16'hffff);
      wait_cycles(300);
      stop_traffic();
      wait_cycles(200);
      wait_delivered(3000);
      if (model.outstanding_count() != 0) begin
        bench_error($sformatf("%0d cells dropped after a restart at time %0d (safe time before the reset %0d)",
                              model.outstanding_count(), start_time, safe));
      end
    end

    // restarts with the links' first times spread: falling with the link number, then at random
    for (int trial = 0; trial < 2; trial++) begin
      bit [15:0] earliest;
      stop_traffic();
      wait_cycles(300);
      wait_delivered(3000);
      core_reset_pulse(16);
      start_time = 16'($urandom);
      auto_time = 0;
      for (int l = 0; l < LINKS; l++) begin
        skew[l] = 0;
        link_time[l] = 16'(start_time + ((trial == 0) ? 16'(40 * (LINKS - 1 - l)) : 16'($urandom_range(600))));
        if (l == 0 || time_difference(link_time[l], earliest) < 0) begin
          earliest = link_time[l];
        end
      end
      restart_after_core_reset("before a restart with spread times");
      wait_safe_valid("restart with spread times");
      expect_safe_time(earliest, $sformatf("restart %0d with spread times", trial));
      resume_auto_time();
      traffic(50, 4'hf, 16'hffff);
      wait_cycles(300);
      stop_traffic();
      wait_cycles(200);
      wait_delivered(3000);
      if (model.outstanding_count() != 0) begin
        bench_error($sformatf("%0d cells dropped after restart %0d with spread times", model.outstanding_count(), trial));
      end
    end

    // First times spread over the whole range have no minimum within reach, so the safe time must
    // still become valid and the lost-time state follow.
    wait_cycles(200);
    core_reset_pulse(16);
    start_time = 16'($urandom);
    auto_time = 0;
    for (int l = 0; l < LINKS; l++) begin
      link_time[l] = 16'(start_time + 16'(4096 * l) + 16'($urandom_range(100)));
    end
    restart_after_core_reset("before a restart with times over the whole range");
    wait_cycles(400);
    read_register(top_register(TOP_LOST_EVENTS), value);
    if (value == 0) begin
      bench_error("TOP_LOST_EVENTS is zero after a restart with the links' times spread over the whole range");
    end
    core_reset_pulse(16);
    start_time = 16'($urandom);
    for (int l = 0; l < LINKS; l++) begin
      link_time[l] = start_time;
    end
    resume_auto_time();
    restart_after_core_reset("after the restart with times over the whole range");
    wait_safe_valid("after the restart with times over the whole range");
    traffic(50, 4'hf, 16'hffff);
    wait_cycles(500);
    drain();
    check_accounting(1, c);
  endtask

  // LATER PHASES OF THE RUNS
  // The sign-off bench takes twelve runs at most, so these phases end runs above, and each can also
  // be run alone. A phase that starts a run, before the first clock edge, powers the block up, and
  // otherwise restarts it by a core reset.
  task automatic restart_block(bit [15:0] enable_mask, string where);
    if (cycle == 0) begin
      start_block(16'($urandom), enable_mask);
      return;
    end
    stop_traffic();
    for (int l = 0; l < LINKS; l++) begin
      silent[l] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_HIGH;
      model.reorder_allowed[p] = 0;
      model.log_enabled[p] = 0;
    end
    gap_percent = 0;
    dest_mode = DEST_RANDOM;
    time_step = 1;
    resume_auto_time();
    core_reset_pulse(16);
    wait_cycles(48);
    wait_credits_full(1, where);
    write_register(top_register(TOP_LINK_EN), 32'(enable_mask));
    wait_safe_valid(where);
  endtask

  // OVERRUN MEETING LOST TIME
  // A port is held until its slice overruns with cells stored, and then one link jumps past the
  // reach of the offsets. Once the port is let go, the slice must empty and end its flush while S
  // is not valid, so that the lost-time state ends and S and R load again.
  localparam int OVERRUN_TICKS = 16500;
  localparam int OVERRUN_STEP = 900;
  localparam int LOST_JUMP = 1100;

  task automatic test_overrun_lost();
    rsq_counters c;
    logic [31:0] status;
    logic [15:0] safe;
    bit valid_flag;
    bit lost;
    bit [15:0] t;
    int held_port;
    int jumper;
    int moved;
    bit ended;
    longint release_cycle;
    held_port = $urandom_range(PORTS - 1);
    jumper = $urandom_range(LINKS - 1);
    restart_block(16'hffff, "before a port held into overrun");

    // eight cells stored behind the held port
    t = manual_time(4);
    wait_cycles(60);
    ready_mode[held_port] = READY_LOW;
    for (int i = 0; i < 8; i++) begin
      send_cell(2 * i, t, held_port);
    end
    wait_items_sent();
    wait_cycles(100);

    // Every link moves on together, in steps that keep each offset within range.
    moved = 0;
    while (moved < OVERRUN_TICKS) begin
      moved += (OVERRUN_TICKS - moved < OVERRUN_STEP) ? OVERRUN_TICKS - moved : OVERRUN_STEP;
      set_times_except(-1, -1, 16'(t + 16'(moved)));
      wait_cycles(40);
    end
    t = 16'(t + 16'(OVERRUN_TICKS));
    expect_safe_time(t, "every link moved on with a port held");
    read_register(slice_register(held_port, SLICE_STATUS), status);
    if (status[2:0] != 3'b011) begin
      bench_error($sformatf("SLICE_STATUS %0d reads 0x%08h with its port held and S %0d ticks past its cells, expected overrun and flushing with cells stored",
                            held_port, status, OVERRUN_TICKS));
    end
    overruns_expected[held_port] = 1;

    // one link past S + 1023
    set_link_time(jumper, 16'(t + 16'(LOST_JUMP)));
    wait_cycles(60);
    read_safe_time(safe, valid_flag, lost);
    if (valid_flag || !lost) begin
      bench_error($sformatf("TOP_SAFE_TIME shows %0d (valid %0d, lost %0d) after link %0d reported %0d ticks past S, expected the lost-time state",
                            safe, valid_flag, lost, jumper, LOST_JUMP));
    end
    t = 16'(t + 16'(LOST_JUMP));
    set_times_except(-1, -1, t);
    wait_cycles(60);

    // the port let go
    ready_mode[held_port] = READY_HIGH;
    release_cycle = cycle;
    ended = 0;
    for (int attempt = 0; attempt < 16 && !ended; attempt++) begin
      wait_cycles(100);
      read_register(slice_register(held_port, SLICE_STATUS), status);
      read_safe_time(safe, valid_flag, lost);
      ended = status[2:0] == 3'b100 && valid_flag && !lost;
    end
    if (!ended) begin
      if (status[2:0] != 3'b100) begin
        bench_error($sformatf("SLICE_STATUS %0d reads 0x%08h %0d cycles after its port was let go in the lost-time state: a flush must end once the slice holds no cell, also while S is not valid",
                              held_port, status, cycle - release_cycle));
      end
      if (!valid_flag || lost) begin
        bench_error($sformatf("TOP_SAFE_TIME shows %0d (valid %0d, lost %0d) %0d cycles after the port was let go: the lost-time state must end once every slice is empty",
                              safe, valid_flag, lost, cycle - release_cycle));
      end
      return;
    end
    if (model.outstanding_deliverable() != 0) begin
      bench_error($sformatf("%0d of the eight cells held in slice %0d were not delivered by its flush",
                            model.outstanding_deliverable(), held_port));
    end
    expect_safe_time(t, "after the lost-time state ended");
    for (int p = 0; p < PORTS; p++) begin
      read_register(slice_register(p, SLICE_STATUS), status);
      if (status[2:0] != 3'b100 || status[31:16] != t) begin
        bench_error($sformatf("SLICE_STATUS %0d reads 0x%08h after the lost-time state ended, expected empty with R loaded from S at %0d",
                              p, status, t));
      end
    end
    expect_counter(top_register(TOP_LOST_EVENTS), 1, "TOP_LOST_EVENTS after one link jumped past S");

    // traffic again, with nothing lost
    resume_auto_time();
    traffic(30, 4'hf, 16'hffff);
    wait_cycles(1000);
    drain();
    check_accounting(1, c);
  endtask

  // ONE LINK STREAMING TO ONE PORT
  // One link sends a cell in every slot, alone on its bus, and the other enabled links report
  // times that move a tick a cycle. S must keep up with the slowest link, so that the port moves
  // each cell as it comes. A read of TOP_SAFE_TIME is judged against the times that the links had
  // when it was requested. The link's time is its oldest cell that may still be in the top, taken
  // from the credits that it holds, and the lag allowed covers the reports in flight and the
  // top's pipeline to S. The port must move one cell every two cycles over the window, less the
  // sixteen cells that the link can have in flight at either end of it.
  localparam int STREAM_WINDOW = 4000;
  localparam int STREAM_LAG = 64;
  localparam int STREAM_IN_FLIGHT = 16;

  task automatic test_single_link_stream();
    rsq_counters c;
    bit [15:0] enable_mask;
    bit [15:0] sent_times [$];
    bit [15:0] slowest;
    logic [15:0] safe;
    bit valid_flag;
    bit lost;
    bit streaming;
    longint start_beats;
    longint start_sent;
    longint seen_sent;
    int link;
    int stream_port;
    int held;
    int reads;
    real gbps;
    link = $urandom_range(LINKS - 1);
    stream_port = $urandom_range(PORTS - 1);
    enable_mask = 16'hffff;
    for (int i = 0; i < 4; i++) begin
      if (4 * (link / 4) + i != link) begin
        enable_mask[4 * (link / 4) + i] = 1'b0;
      end
    end
    restart_block(enable_mask, "before a single link stream");
    for (int l = 0; l < LINKS; l++) begin
      silent[l] = !enable_mask[l];
    end
    traffic(100, 4'(1 << stream_port), 16'(1 << link));
    streaming = 1;
    seen_sent = cells_sent[link];
    reads = 0;
    fork
      // the link's last sixteen timestamps
      while (streaming) begin
        @(posedge core_clk);
        if (cells_sent[link] != seen_sent) begin
          seen_sent = cells_sent[link];
          sent_times.push_back(last_cell[link].timestamp);
          if (sent_times.size() > 16) begin
            void'(sent_times.pop_front());
          end
        end
      end

      begin
        wait_cycles(600);
        start_beats = beats_moved[stream_port];
        start_sent = cells_sent[link];
        wait_cycles(STREAM_WINDOW);
        streaming = 0;
      end

      begin
        wait_cycles(600);
        while (streaming) begin
          held = 16 - credits[link];
          if (held > 0 && sent_times.size() > 0) begin
            slowest = sent_times[(held < sent_times.size()) ? sent_times.size() - held : 0];
          end else begin
            slowest = last_report_time[link];
          end
          for (int l = 0; l < LINKS; l++) begin
            if (enable_mask[l] && l != link && time_difference(last_report_time[l], slowest) < 0) begin
              slowest = last_report_time[l];
            end
          end
          read_safe_time(safe, valid_flag, lost);
          reads++;
          if (!valid_flag || lost || time_difference(safe, slowest) < -STREAM_LAG) begin
            bench_error($sformatf("single link stream: TOP_SAFE_TIME shows %0d (valid %0d, lost %0d) while every link in the minimum was at %0d or later, more than %0d ticks behind the slowest link",
                                  safe, valid_flag, lost, slowest, STREAM_LAG));
          end
          wait_cycles(50);
        end
      end
    join

    gbps = real'(beats_moved[stream_port] - start_beats) * 512.0 / (real'(STREAM_WINDOW) * core_period);
    $display("single link stream: link %0d sent %0d cells, port %0d moved %0d beats in %0d cycles (%0.1f Gb/s), S read %0d times",
             link, cells_sent[link] - start_sent, stream_port, beats_moved[stream_port] - start_beats, STREAM_WINDOW, gbps, reads);
    if (beats_moved[stream_port] - start_beats < longint'(STREAM_WINDOW - 2 * STREAM_IN_FLIGHT)) begin
      bench_error($sformatf("single link stream: port %0d moved %0d beats in %0d cycles (%0.1f Gb/s) with link %0d sending a cell every slot, below one cell every two cycles less %0d cells in flight",
                            stream_port, beats_moved[stream_port] - start_beats, STREAM_WINDOW, gbps, link, STREAM_IN_FLIGHT));
    end
    stop_traffic();
    drain();
    check_accounting(1, c);
  endtask

  // CORE RESET WHILE THE PORTS SEND
  // Every port is given a backlog with ready low, ready rises, and the reset falls between two
  // edges a few cycles later. The sinks and link partners check egrP_valid and the credits at every
  // edge of the reset.
  task automatic core_reset_while_sending(int trials);
    rsq_counters c;
    bit all_valid;
    int waited;
    for (int trial = 0; trial < trials; trial++) begin
      stop_traffic();
      for (int p = 0; p < PORTS; p++) begin
        ready_mode[p] = READY_LOW;
        for (int i = 0; i < 6; i++) begin
          send_cell((p + 4 * i) % LINKS, 0, p, 1);
        end
      end
      wait_items_sent();
      wait_cycles(60);
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        all_valid = 1;
        for (int p = 0; p < PORTS; p++) begin
          if (egr_valid[p] !== 1'b1) begin
            all_valid = 0;
          end
        end
      end while (!all_valid && waited < 500);
      if (!all_valid) begin
        bench_error("a backlog of six cells a port was not offered on every egress port");
      end

      for (int p = 0; p < PORTS; p++) begin
        ready_mode[p] = READY_HIGH;
      end
      wait_cycles(1 + $urandom_range(4));
      #(core_period * random_fraction());
      core_reset_now(16 + $urandom_range(8));
      wait_cycles(48);
      wait_credits_full(1, "after a core reset while the ports sent");
      write_register(top_register(TOP_LINK_EN), 32'hffff);
      wait_safe_valid("after a core reset while the ports sent");
    end
    traffic(30, 4'hf, 16'hffff);
    wait_cycles(500);
    drain();
    check_accounting(1, c);
  endtask

  // REGISTER-PORT RESET WHILE AN ACKNOWLEDGE CROSSES BACK
  // The reset falls in one of the last three reg_clk cycles before a read's acknowledge would
  // rise, and the monitor of the master checks reg_ack at every edge of it. Where the master drops
  // its request, a write request is raised and dropped again inside the reset, and the port must
  // ignore it, as it must ignore one raised just after a reset falls on an idle port.
  task automatic raise_write_in_reset(bit [31:0] written);
    u_reg.reg_write = 1'b1;
    u_reg.reg_addr = top_register(TOP_LINK_EN);
    u_reg.reg_wdata = written;
    u_reg.reg_req = 1'b1;
    repeat (2) @(posedge reg_clk);
    #(REG_PERIOD / 4.0);
    u_reg.reg_req = 1'b0;
  endtask

  task automatic expect_write_ignored(bit [31:0] enables);
    logic [31:0] value;
    repeat (6) @(posedge reg_clk);
    read_register(top_register(TOP_LINK_EN), value);
    if (value[15:0] != enables[15:0]) begin
      bench_error($sformatf("TOP_LINK_EN reads 0x%04h after a write request was raised and dropped inside a register-port reset, expected 0x%04h, since reg_req is ignored while reg_rst_n is asserted",
                            value[15:0], enables[15:0]));
      write_register(top_register(TOP_LINK_EN), enables);
    end
  endtask

  task automatic reg_reset_in_acknowledge();
    logic [31:0] value;
    logic [31:0] enables;
    int latency;
    bit keep;
    read_register(top_register(TOP_LINK_EN), enables);

    // a write request just after the reset falls on an idle port
    for (int trial = 0; trial < 4; trial++) begin
      @(posedge reg_clk);
      #(REG_PERIOD * random_fraction());
      reg_rst_n = 1'b0;
      #(REG_PERIOD / 20.0);
      raise_write_in_reset(enables ^ 32'h8000);
      repeat (2) @(posedge reg_clk);
      #(REG_PERIOD * random_fraction());
      reg_rst_n = 1'b1;
      expect_write_ignored(enables);
    end
    fork
      read_register(top_register(TOP_ID), value);
      begin
        wait (reg_req === 1'b1);
        latency = 0;
        do begin
          @(posedge reg_clk);
          latency++;
        end while (reg_ack !== 1'b1 && latency < 100);
      end
    join
    $display("register read acknowledged %0d reg_clk edges after its request", latency);

    for (int offset = (latency > 3) ? latency - 3 : 1; offset < latency; offset++) begin
      for (int variant = 0; variant < 4; variant++) begin
        keep = variant[0];
        u_reg.keep_request_in_reset = keep;
        fork
          begin
            u_reg.access(1'b0, top_register(TOP_ID), 0, value);
            if (!u_reg.aborted && value !== ID_VALUE) begin
              bench_error($sformatf("TOP_ID read across a register-port reset returned 0x%08h", value));
            end
          end
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge reg_clk);
            #(REG_PERIOD * random_fraction());
            reg_rst_n = 1'b0;
            @(posedge reg_clk);
            if (!keep) begin
              #(REG_PERIOD / 4.0);
              raise_write_in_reset(enables ^ 32'h8000);
              @(posedge reg_clk);
            end else begin
              repeat (3) @(posedge reg_clk);
            end
            #(REG_PERIOD * random_fraction());
            reg_rst_n = 1'b1;
          end
        join
        u_reg.keep_request_in_reset = 0;
        if (!keep) begin
          expect_write_ignored(enables);
        end
      end
    end
  endtask

  // FRAMING ERRORS THAT LEAVE A BUS ONE BEAT OFF
  // A case starts at a falling edge, so that its beats follow each other on the bus of its group
  // with no other beat between them, and its first beat falls in a cycle of the chosen parity.
  localparam int FRAMING_DOUBLE_FIRST = 0;   // first half, then another first half of its link
  localparam int FRAMING_OTHER_FIRST = 1;    // first half, then a first half of another link
  localparam int FRAMING_OTHER_SECOND = 2;   // first half, then a second half of another link
  localparam int FRAMING_GAP_SECOND = 3;     // first half, a cycle without a beat, then a second half
  localparam int FRAMING_SOP_IDLE = 4;       // a beat with sop and idle, then a first half
  localparam int FRAMING_CASES = 5;

  function automatic string framing_case_name(int kind);
    case (kind)
      FRAMING_DOUBLE_FIRST: return "first half, then another first half of its link";
      FRAMING_OTHER_FIRST: return "first half, then a first half of another link";
      FRAMING_OTHER_SECOND: return "first half, then a second half of another link";
      FRAMING_GAP_SECOND: return "first half, a cycle without a beat, then a second half";
      default: return "beat with sop and idle, then a first half";
    endcase
  endfunction

  function automatic void send_broken(int l, int kind, int port);
    link_item_t it;
    it.kind = kind;
    it.time_value = 0;
    it.port = port;
    it.at_link_time = 1;
    it.breach = 0;
    it.discard = 1;
    it.ecc_double = 0;
    it.first_fault = '0;
    it.second_fault = '0;
    link_items[l].push_back(it);
  endfunction

  // Each broken first half and each stray second half is one discarded cell.
  task automatic framing_case(int g, int first_index, int other_index, int kind, int phase,
                              output int discarded);
    int l;
    int m;
    int waited;
    longint missing;
    l = 4 * g + first_index;
    m = 4 * g + other_index;
    while (credits[l] < 4 || credits[m] < 4) begin
      @(posedge core_clk);
    end
    do begin
      @(negedge core_clk);
    end while (cycle % 2 != phase || (fab_valid[g] === 1'b1 && fab_sop[g] === 1'b1));

    case (kind)
      FRAMING_DOUBLE_FIRST: begin
        send_broken(l, ITEM_HALF, $urandom_range(3));
        send_cell(l, 0, $urandom_range(3), 1);
        discarded = 1;
      end
      FRAMING_OTHER_FIRST, FRAMING_OTHER_SECOND: begin
        send_broken(l, ITEM_HALF, $urandom_range(3));
        @(negedge core_clk);
        if (link_items[l].size() != 0) begin
          bench_error($sformatf("bench fault: link %0d did not send its first half at once", l));
        end
        if (kind == FRAMING_OTHER_FIRST) begin
          send_cell(m, 0, $urandom_range(3), 1);
          discarded = 1;
        end else begin
          send_broken(m, ITEM_LONE_SECOND, 0);
          discarded = 2;
        end
      end
      FRAMING_GAP_SECOND: begin
        send_broken(l, ITEM_HALF, $urandom_range(3));
        send_broken(l, ITEM_GAP, 0);
        send_broken(l, ITEM_LONE_SECOND, 0);
        discarded = 2;
      end
      default: begin
        send_broken(l, ITEM_SOP_IDLE, $urandom_range(3));
        send_cell(l, 0, $urandom_range(3), 1);
        discarded = 1;
      end
    endcase
    for (int i = 0; i < 2; i++) begin
      send_cell(l, 0, $urandom_range(3), 1);
      send_cell(m, 0, $urandom_range(3), 1);
    end
    wait_items_sent();

    waited = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      missing = model.outstanding_on_link(l) + model.outstanding_on_link(m);
    end while (missing != 0 && waited < 240);
    if (missing != 0) begin
      bench_error($sformatf("%s on link %0d (first beat in a cycle of parity %0d): %0d good cells of links %0d and %0d sent with it were not delivered",
                            framing_case_name(kind), l, phase, missing, l, m));
    end
  endtask

  // A framing error discards only its own cell. Every case is made with the block otherwise quiet
  // and with 30% load on the other links, its first beat in both cycle parities.
  task automatic test_framing_double_first();
    rsq_counters c;
    int pair [4][2];
    bit [15:0] broken_links;
    longint framing;
    int discarded;
    int g;
    random_skews(3);
    start_block(16'($urandom), 16'hffff);
    broken_links = '0;
    for (int group_index = 0; group_index < 4; group_index++) begin
      pair[group_index][0] = $urandom_range(3);
      pair[group_index][1] = (pair[group_index][0] + 1 + $urandom_range(2)) % 4;
      broken_links[4 * group_index + pair[group_index][0]] = 1'b1;
      broken_links[4 * group_index + pair[group_index][1]] = 1'b1;
    end

    framing = 0;
    for (int load = 0; load < 3; load++) begin
      if (load != 0) begin
        traffic(30, 4'hf, ~broken_links);
        wait_cycles(300);
      end
      for (int kind = 0; kind < FRAMING_CASES; kind++) begin
        for (int phase = 0; phase < 2; phase++) begin
          g = (2 * kind + phase + load) % 4;
          framing_case(g, pair[g][0], pair[g][1], kind, phase, discarded);
          framing += discarded;
          expect_counter(top_register(TOP_DROP_FRAMING), framing,
                         $sformatf("TOP_DROP_FRAMING after %s on link %0d", framing_case_name(kind), 4 * g + pair[g][0]));
        end
      end
    end

    drain();
    check_accounting(0, c);
    if (c.top_framing != framing || c.top_disabled + c.top_credit + c.top_lost != 0) begin
      bench_error($sformatf("top drop counters differ from the %0d cells broken by framing errors: %s", framing, c.summary()));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (c.slice_drops(p) != 0) begin
        bench_error($sformatf("slice %0d dropped %0d late, %0d outside the window, %0d full and %0d flushing around framing errors, which discard only the cell involved",
                              p, c.late[p], c.window[p], c.full[p], c.flush[p]));
      end
    end
  endtask

  // NEWLY ENABLED LINK
  // Link 15 stays silent until the test lets it speak. After it is enabled, the safe time must wait
  // for its first idle word, which may be behind the safe time, and then for its first cell.
  task automatic test_link_enable_hold();
    rsq_counters c;
    bit [15:0] safe;
    bit [15:0] report;
    bit [15:0] held;
    bit [15:0] t;
    rsq_cell first_cell;
    int pause;
    silent[15] = 1;
    start_block(16'($urandom), 16'h7fff);
    t = manual_time(8);
    link_time[15] = 16'(t - 300);
    wait_cycles(40);

    for (int trial = 0; trial < 8; trial++) begin
      safe = t;
      expect_safe_time(safe, $sformatf("trial %0d: links 0 to 14 at one time and link 15 disabled", trial));
      write_register(top_register(TOP_LINK_EN), 32'hffff);
      set_times_except(15, -1, 16'(safe + 100));
      pause = 20 + $urandom_range(280);
      wait_cycles(pause);
      expect_safe_time(safe, $sformatf("trial %0d: link 15 enabled %0d cycles ago and not yet heard, the others 100 ticks ahead",
                                       trial, pause));

      report = 16'(safe - 250 + $urandom_range(310));
      held = later_time(report, safe);
      send_item(15, ITEM_IDLE, report, 0);
      wait_items_sent();
      wait_cycles(40);
      expect_safe_time(held, $sformatf("trial %0d: link 15's first idle word at %0d, the safe time at %0d when it came",
                                       trial, report, safe));

      send_cell(15, 16'(held + 30), $urandom_range(3));
      wait_items_sent();
      first_cell = last_cell[15];
      wait_cycles(60);
      expect_safe_time(16'(held + 30), $sformatf("trial %0d: link 15's first cell 30 ticks past %0d", trial, held));
      if (model.is_outstanding(first_cell)) begin
        bench_error($sformatf("trial %0d: link 15's first cell (timestamp %0d) was not delivered with the safe time at it",
                              trial, first_cell.timestamp));
      end

      write_register(top_register(TOP_LINK_EN), 32'h7fff);
      t = 16'(safe + 400);
      set_times_except(15, -1, t);
      wait_cycles(40);
    end
    drain();
    check_accounting(1, c);

    // At the first load after a core reset the safe time is the least of the enabled links' times.
    for (int trial = 0; trial < 6; trial++) begin
      int low_link;
      int high_link;
      low_link = (trial % 2 == 0) ? 2 : 1;
      high_link = 3 - low_link;
      core_reset_pulse(16);
      t = 16'($urandom);
      auto_time = 0;
      for (int l = 0; l < LINKS; l++) begin
        skew[l] = 0;
        link_time[l] = t;
      end
      silent[1] = 1;
      silent[2] = 1;
      silent[15] = 0;
      wait_cycles(48);
      wait_credits_full(1, "before the first load of two links");
      write_register(top_register(TOP_LINK_EN), 32'h0006);
      expect_register(top_register(TOP_SAFE_TIME), 0, 32'h0003_0000,
                      $sformatf("TOP_SAFE_TIME before links 1 and 2 reported, trial %0d", trial));
      if (trial < 3) begin
        send_item(low_link, ITEM_IDLE, 16'(t + 12), 0);
        wait_items_sent();
        wait_cycles($urandom_range(40));
        send_item(high_link, ITEM_IDLE, 16'(t + 20), 0);
      end else begin
        send_item(high_link, ITEM_IDLE, 16'(t + 20), 0);
        wait_items_sent();
        wait_cycles($urandom_range(40));
        send_item(low_link, ITEM_IDLE, 16'(t + 12), 0);
      end
      wait_items_sent();
      wait_cycles(40);
      expect_safe_time(16'(t + 12), $sformatf("first load with link %0d at %0d and link %0d at %0d (trial %0d)",
                                              low_link, t + 12, high_link, t + 20, trial));
    end
    silent[1] = 0;
    silent[2] = 0;
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    drain();
    check_accounting(1, c);
  endtask

  // LINK ENABLED WHILE ITS BUS CARRIES DISCARDED CELLS
  // In every group link A sends cells at x + d back to back while link C reports x, and a link B of
  // the same group, disabled and otherwise silent, sends back to back as well. One write enables
  // the four links B, and each group meets it at another point of its streams. Each B is enabled
  // for the first time since a core reset, and x lies where a time never loaded would be over 1023
  // ticks ahead of it. The cells of B that came before the enable are discarded, and they are
  // always the first of its stream.
  task automatic test_link_enable_lost();
    localparam int ROUNDS = 14;
    localparam int STREAM = 16;
    localparam int WRITE_AT = 20;
    rsq_counters c;
    int order [$];
    int link_a [4];
    int candidates [4][$];
    int link_c;
    int start [4];
    int ahead [4];
    int unsigned first_serial [LINKS];
    bit [15:0] x;
    bit [15:0] enables;
    bit [15:0] added;
    longint delivered_before;
    longint disabled;
    longint missing;
    int discarded;
    int waited;
    bit delivered_seen;
    bit out_of_order;

    link_c = 4 * $urandom_range(3) + $urandom_range(3);
    for (int g = 0; g < 4; g++) begin
      order = '{0, 1, 2, 3};
      order.shuffle();
      if (4 * g + order[0] == link_c) begin
        order.push_back(order.pop_front());
      end
      link_a[g] = 4 * g + order[0];
      for (int i = 1; i < 4; i++) begin
        if (4 * g + order[i] != link_c) begin
          candidates[g].push_back(4 * g + order[i]);
        end
      end
    end

    for (int round = 0; round < ROUNDS; round++) begin
      x = 16'(34000 + $urandom_range(28000));
      enables = 16'(1 << link_c);
      for (int g = 0; g < 4; g++) begin
        enables[link_a[g]] = 1'b1;
      end
      for (int l = 0; l < LINKS; l++) begin
        silent[l] = !enables[l];
      end
      auto_time = 0;
      if (round == 0) begin
        start_block(x, enables);
      end else begin
        core_reset_pulse(16);
        auto_time = 0;
        for (int l = 0; l < LINKS; l++) begin
          link_time[l] = x;
          silent[l] = !enables[l];
        end
        wait_cycles(48);
        wait_credits_full(1, "after the core reset of a round of link enables");
        write_register(top_register(TOP_LINK_EN), 32'(enables));
        wait_safe_valid("round of link enables");
      end
      disabled = 0;

      for (int trial = 0; trial < 3; trial++) begin
        added = '0;
        for (int g = 0; g < 4; g++) begin
          if (trial < candidates[g].size()) begin
            added[candidates[g][trial]] = 1'b1;
          end
          ahead[g] = 20 + $urandom_range(179);
          start[g] = $urandom_range(WRITE_AT - 1);
        end
        for (int l = 0; l < LINKS; l++) begin
          first_serial[l] = model.next_sequence[l];
        end
        delivered_before = model.delivered_count;
        fork
          begin
            wait_cycles(WRITE_AT);
            write_register(top_register(TOP_LINK_EN), 32'(enables | added));
          end
          begin
            for (int step = 0; step < WRITE_AT; step++) begin
              for (int g = 0; g < 4; g++) begin
                if (start[g] == step) begin
                  for (int i = 0; i < STREAM; i++) begin
                    send_cell(link_a[g], 16'(x + ahead[g]), $urandom_range(3));
                    for (int l = 4 * g; l < 4 * g + 4; l++) begin
                      if (added[l]) begin
                        send_cell(l, 16'(x + ahead[g]), $urandom_range(3));
                      end
                    end
                  end
                end
              end
              @(posedge core_clk);
            end
          end
        join
        wait_items_sent();
        wait_cycles(20);
        if (model.delivered_count != delivered_before) begin
          bench_error($sformatf("round %0d, trial %0d: %0d cells stamped past %0d left the block while link %0d reported %0d, with links 0x%04h enabled %0d, %0d, %0d and %0d cycles into the streams of groups 0 to 3",
                                round, trial, model.delivered_count - delivered_before, x, link_c, x, added,
                                WRITE_AT - start[0], WRITE_AT - start[1], WRITE_AT - start[2], WRITE_AT - start[3]));
        end

        enables |= added;
        x = 16'(x + 300);
        for (int l = 0; l < LINKS; l++) begin
          if (enables[l]) begin
            silent[l] = 0;
            set_link_time(l, x);
          end
        end
        waited = 0;
        do begin
          wait_cycles(16);
          waited += 16;
          missing = 0;
          for (int g = 0; g < 4; g++) begin
            missing += model.outstanding_on_link(link_a[g]);
          end
        end while ((missing != 0 || cycle - model.last_delivery_cycle < 48) && waited < 800);

        for (int l = 0; l < LINKS; l++) begin
          if (!added[l]) begin
            continue;
          end
          delivered_seen = 0;
          out_of_order = 0;
          discarded = 0;
          for (int unsigned serial = first_serial[l]; serial < model.next_sequence[l]; serial++) begin
            longint k;
            k = model.key(l, serial);
            if (model.outstanding.exists(k)) begin
              if (delivered_seen && !out_of_order) begin
                bench_error($sformatf("round %0d, trial %0d: link %0d cell %0d was not delivered, but earlier cells of its stream were",
                                      round, trial, l, serial));
                out_of_order = 1;
              end
              model.outstanding[k].discard_expected = 1;
              discarded++;
            end else begin
              delivered_seen = 1;
            end
          end
          disabled += discarded;
        end
        for (int g = 0; g < 4; g++) begin
          if (model.outstanding_on_link(link_a[g]) != 0) begin
            bench_error($sformatf("round %0d, trial %0d: %0d cells of link %0d were not delivered once the safe time passed them",
                                  round, trial, model.outstanding_on_link(link_a[g]), link_a[g]));
          end
        end
      end

      expect_counter(top_register(TOP_LOST_EVENTS), 0,
                     $sformatf("TOP_LOST_EVENTS after round %0d of link enables, with no link past S + 1023", round));
      expect_counter(top_register(TOP_DROP_DISABLED), disabled,
                     $sformatf("TOP_DROP_DISABLED after round %0d, against the undelivered first cells of the enabled streams", round));
    end

    for (int l = 0; l < LINKS; l++) begin
      silent[l] = 0;
    end
    write_register(top_register(TOP_LINK_EN), 32'hffff);
    drain();
    check_accounting(0, c);
    if (c.lost_events != 0 || c.top_lost != 0 || c.top_disabled != disabled) begin
      bench_error($sformatf("top counters after the last round of link enables, %0d cells discarded on disabled links: %s",
                            disabled, c.summary()));
    end
  endtask

  // LOST-TIME STATE IN TRAFFIC, AND THE RELOAD
  // A link reports a time past S + 1023 and falls silent. Once the state has ended, every other
  // link's clock moves past the silent link's time, and the silent link speaks last, at its own
  // time. S is then loaded at that time, so none of its cells is late.
  task automatic test_lost_reload();
    localparam int EVENTS = 16;
    localparam int LEAD = 20;
    rsq_counters c;
    logic [15:0] safe;
    bit valid_flag;
    bit lost;
    bit ended;
    bit [15:0] jump;
    int link_order [$];
    int k;
    int old_skew;
    longint jump_cycle;
    rsq_cell resumed;
    random_skews(4);
    start_block(16'($urandom), 16'hffff);
    traffic(30, 4'hf, 16'hffff);
    wait_cycles(500);
    for (int p = 0; p < PORTS; p++) begin
      model.reorder_allowed[p] = 1;
    end
    for (int l = 0; l < LINKS; l++) begin
      link_order.push_back(l);
    end
    link_order.shuffle();

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      k = link_order[event_index];
      generate_on[k] = 0;
      jump = 16'(fabric_time + 16'd1100);
      send_item(k, ITEM_IDLE, jump, 0);
      while (link_items[k].size() != 0) begin
        @(posedge core_clk);
      end
      silent[k] = 1;
      jump_cycle = cycle;
      stop_traffic();

      // S valid, then the lost-time state, then neither while link k is silent
      ended = 0;
      for (int attempt = 0; attempt < 20 && !ended; attempt++) begin
        read_safe_time(safe, valid_flag, lost);
        ended = !valid_flag && !lost;
      end
      if (!ended) begin
        bench_error($sformatf("event %0d: link %0d reported %0d ticks past the safe time, and the lost-time state did not begin and end (TOP_SAFE_TIME shows %0d, valid %0d, lost %0d)",
                              event_index, k, 1100, safe, valid_flag, lost));
      end

      old_skew = skew[k];
      skew[k] = 2 * LEAD + 1100;
      fabric_time = 16'(jump + LEAD);
      traffic(30, 4'hf, 16'hffff & ~16'(1 << k));
      wait_cycles(60);
      while (cycle - jump_cycle < 200) begin
        @(posedge core_clk);
      end
      $display("event %0d: link %0d silent at %0d from cycle %0d, speaks again in cycle %0d with the others near %0d",
               event_index, k, jump, jump_cycle, cycle, fabric_time);
      silent[k] = 0;
      generate_on[k] = 1;
      if (event_index % 2 == 0) begin
        send_item(k, ITEM_IDLE);
      end
      for (int i = 0; i < 2; i++) begin
        send_cell(k, 0, $urandom_range(3), 1);
      end
      while (link_items[k].size() != 0) begin
        @(posedge core_clk);
      end
      resumed = last_cell[k];
      wait_cycles(150);
      read_safe_time(safe, valid_flag, lost);
      if (!valid_flag || lost) begin
        bench_error($sformatf("event %0d: TOP_SAFE_TIME shows %0d (valid %0d, lost %0d) 150 cycles after link %0d, the last enabled link to report after the lost-time state, spoke again with %s; S must load once every enabled link has reported",
                              event_index, safe, valid_flag, lost, k, (event_index % 2 == 0) ? "an idle word" : "a cell"));
      end else if (model.is_outstanding(resumed)) begin
        bench_error($sformatf("event %0d: link %0d cell %0d at %0d, sent as the link spoke again after the lost-time state, was not delivered; S must load at the least of the enabled links' next times",
                              event_index, k, resumed.serial, resumed.timestamp));
      end
      skew[k] = old_skew;
    end

    drain();
    check_accounting(0, c);
    if (c.lost_events != EVENTS) begin
      bench_error($sformatf("TOP_LOST_EVENTS reads %0d after %0d links ran 1100 ticks ahead", c.lost_events, EVENTS));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (c.late[p] != 0 || c.window[p] != 0 || c.full[p] != 0) begin
        bench_error($sformatf("slice %0d dropped %0d late, %0d outside the window and %0d full after lost-time reloads; S must load at the enabled links' next times",
                              p, c.late[p], c.window[p], c.full[p]));
      end
    end
  endtask

  task automatic test_reset_outputs();
    restart_block(16'hffff, "before resets of the outputs");
    reg_reset_in_acknowledge();
    core_reset_while_sending(6);
  endtask

  // TEST SELECTION
  function automatic int watchdog_cycles(string test);
    if (test == "overrun" || test == "lost") begin
      return 150000;
    end
    return 100000;
  endfunction

  // A run may name several tests, separated by commas.
  function automatic void split_tests(string list, output string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // A test after the first of a run starts from a core reset, with the bench's settings back at
  // their defaults.
  task automatic next_test();
    stop_traffic();
    @(posedge core_clk);
    #(core_period * random_fraction());
    assert_core_reset();
    auto_time = 1;
    time_step = 1;
    generate_load = 0;
    generate_ports = 4'hf;
    dest_mode = DEST_RANDOM;
    ghost_in_reset = 0;
    gap_percent = 0;
    disarm_stored_faults();
    for (int l = 0; l < LINKS; l++) begin
      skew[l] = 0;
      silent[l] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_HIGH;
      ready_percent[p] = 100;
      beat_log_on[p] = 0;
      model.reorder_allowed[p] = 0;
      model.log_enabled[p] = 0;
      model.delivery_log[p].delete();
    end
  endtask

  task automatic run_test(string test);
    case (test)
      "workload": test_workload();
      "random_destinations": test_random_destinations();
      "load92": test_load92();
      "ready": test_ready();
      "overrun": test_overrun();
      "lost": test_lost();
      "links": test_links();
      "drops": test_drops();
      "burst": test_burst();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "overrun_lost": test_overrun_lost();
      "single_link_stream": test_single_link_stream();
      "reset_outputs": test_reset_outputs();
      "framing_double_first": test_framing_double_first();
      "link_enable_hold": test_link_enable_hold();
      "link_enable_lost": test_link_enable_lost();
      "lost_reload": test_lost_reload();
      default: bench_error($sformatf("unknown test %s", test));
    endcase
  endtask

  // MAIN
  initial begin
    string test;
    string names [$];
    int seed_value;

    bench_init();
    error_count = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    void'($urandom(seed_value));
    #0;
    $display("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.1f ns", test, seed_value, core_period, REG_PERIOD);
    split_tests(test, names);

    // each test draws its stimulus from the run's seed afresh
    foreach (names[i]) begin
      if (i != 0) begin
        $display("test %s", names[i]);
        next_test();
        void'($urandom(seed_value));
      end
      run_test(names[i]);
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    string test;
    string names [$];
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    #0;
    split_tests(test, names);
    watchdog_ns = 0.0;
    foreach (names[i]) begin
      watchdog_ns += real'(watchdog_cycles(names[i])) * core_period;
    end
    #(watchdog_ns);
    bench_error($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
    finish_run();
  end

endmodule
