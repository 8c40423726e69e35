// Egress cell resequencer: link trackers, input FIFOs, steering and four slices.
module rsq_top
  import rsq_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // FABRIC LINK GROUPS
  input  logic         fab0_valid,
  input  logic [1:0]   fab0_link,
  input  logic         fab0_sop,
  input  logic         fab0_idle,
  input  logic [511:0] fab0_data,
  output logic [3:0]   fab0_credit,
  input  logic         fab1_valid,
  input  logic [1:0]   fab1_link,
  input  logic         fab1_sop,
  input  logic         fab1_idle,
  input  logic [511:0] fab1_data,
  output logic [3:0]   fab1_credit,
  input  logic         fab2_valid,
  input  logic [1:0]   fab2_link,
  input  logic         fab2_sop,
  input  logic         fab2_idle,
  input  logic [511:0] fab2_data,
  output logic [3:0]   fab2_credit,
  input  logic         fab3_valid,
  input  logic [1:0]   fab3_link,
  input  logic         fab3_sop,
  input  logic         fab3_idle,
  input  logic [511:0] fab3_data,
  output logic [3:0]   fab3_credit,

  // EGRESS PORTS
  output logic         egr0_valid,
  output logic         egr0_sop,
  output logic [511:0] egr0_data,
  input  logic         egr0_ready,
  output logic         egr1_valid,
  output logic         egr1_sop,
  output logic [511:0] egr1_data,
  input  logic         egr1_ready,
  output logic         egr2_valid,
  output logic         egr2_sop,
  output logic [511:0] egr2_data,
  input  logic         egr2_ready,
  output logic         egr3_valid,
  output logic         egr3_sop,
  output logic [511:0] egr3_data,
  input  logic         egr3_ready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // Cycles from the commit register of a FIFO pick to the slice pin: the bank read and the selector.
  // The safe time must take at least as long from the tracker, so that no cell meets a safe time
  // that already counts its own successors.
  localparam int CELL_PIPE_DEPTH = 2;
  localparam int SAFE_PIPE_DEPTH = 3;

  // RESETS
  // Each domain has one synchronizer and a two-stage synchronous tree. All core branches have the
  // same depth, so the slices and the top's units leave reset in the same cycle and the slot phase
  // has the same parity after every reset.
  localparam int BRANCH_TRACKER = NUM_GROUPS;
  localparam int BRANCH_STEER = NUM_GROUPS + 1;
  localparam int BRANCH_REGS = NUM_GROUPS + 2;
  localparam int BRANCH_SLICE0 = NUM_GROUPS + 3;
  localparam int CORE_BRANCHES = BRANCH_SLICE0 + NUM_PORTS;

  logic                     core_rst_sync_n;
  logic                     reg_rst_sync_n;
  logic [CORE_BRANCHES-1:0] core_reset_n;
  logic                     reg_reset_n;

  rsq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rsq_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  rsq_reset_tree #(
    .BRANCHES (CORE_BRANCHES),
    .DEPTH    (2)
  ) u_core_reset_tree (
    .clk       (core_clk),
    .rst_n_in  (core_rst_sync_n),
    .rst_n_out (core_reset_n)
  );

  rsq_reset_tree #(
    .BRANCHES (1),
    .DEPTH    (2)
  ) u_reg_reset_tree (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_sync_n),
    .rst_n_out (reg_reset_n)
  );

  // FABRIC PIN GROUPS
  logic [NUM_GROUPS-1:0]             fab_valid;
  logic [NUM_GROUPS-1:0][1:0]        fab_link;
  logic [NUM_GROUPS-1:0]             fab_sop;
  logic [NUM_GROUPS-1:0]             fab_idle;
  logic [NUM_GROUPS-1:0][BEAT_W-1:0] fab_data;
  logic [NUM_GROUPS-1:0][3:0]        fab_credit;

  assign fab_valid = {fab3_valid, fab2_valid, fab1_valid, fab0_valid};
  assign fab_link = {fab3_link, fab2_link, fab1_link, fab0_link};
  assign fab_sop = {fab3_sop, fab2_sop, fab1_sop, fab0_sop};
  assign fab_idle = {fab3_idle, fab2_idle, fab1_idle, fab0_idle};
  assign fab_data = {fab3_data, fab2_data, fab1_data, fab0_data};

  // Credits are forced low by a synchronizer output, which asserts with the reset pin, because
  // the tree would let credits of cells that the reset discards out for a few cycles more. Each
  // group has a synchronizer of its own beside its pins, since the shared one drives the reset
  // tree from far away and left too little of the credit outputs' budget.
  logic [NUM_GROUPS-1:0] credit_rst_n;

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_credit_reset
    rsq_reset_sync u_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (credit_rst_n[group])
    );
  end

  // In test mode the mask is held open: the synchronizer's bypass would otherwise make a logic
  // path from the reset pin to the credit outputs, which no shift-mode budget can carry.
  logic [NUM_GROUPS-1:0] credit_open;

  assign credit_open = credit_rst_n | {NUM_GROUPS{scan_mode}};

  assign fab0_credit = fab_credit[0] & {4{credit_open[0]}};
  assign fab1_credit = fab_credit[1] & {4{credit_open[1]}};
  assign fab2_credit = fab_credit[2] & {4{credit_open[2]}};
  assign fab3_credit = fab_credit[3] & {4{credit_open[3]}};

  // SHARED CONTROL
  logic [NUM_LINKS-1:0]            link_enable;
  logic [TS_W-1:0]                 safe_time;
  logic                            safe_valid;
  logic [TS_W-1:0]                 hold_time;
  logic                            hold_valid;
  logic [NUM_PORTS-1:0][TS_W-1:0]  hold_release;
  logic [NUM_PORTS-1:0]            hold_release_valid;
  logic                            lost;
  logic                            lost_flush;
  logic                            lost_event;

  // LINK GROUPS
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0]             req_any;
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0]             req_more;
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0]             req_oldest;
  logic [NUM_GROUPS-1:0]                            match_valid;
  logic [NUM_GROUPS-1:0][1:0]                       match_dest;
  logic [NUM_GROUPS-1:0]                            bus_valid;
  logic [NUM_GROUPS-1:0]                            bus_sop;
  logic [NUM_GROUPS-1:0][BEAT_W-1:0]                bus_data;
  logic [NUM_GROUPS-1:0][LINKS_PER_GROUP-1:0][TS_W-1:0] group_link_time;
  logic [NUM_GROUPS-1:0][LINKS_PER_GROUP-1:0]       group_link_member;
  logic [NUM_GROUPS-1:0][LINKS_PER_GROUP-1:0]       group_link_valid;
  logic [NUM_GROUPS-1:0]                            fifo_empty;
  logic [NUM_GROUPS-1:0]                            drop_disabled;
  logic [NUM_GROUPS-1:0]                            drop_credit;
  logic [NUM_GROUPS-1:0]                            drop_framing;
  logic [NUM_GROUPS-1:0]                            drop_lost;

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
    logic                              phase;
    logic [LINKS_PER_GROUP-1:0]        link_full;
    logic [LINKS_PER_GROUP-1:0][3:0]   alloc_slot;
    logic                              alloc_valid;
    logic [1:0]                        alloc_link;
    logic                              alloc_keep;
    logic [TS_W-1:0]                   alloc_ts;
    logic [1:0]                        alloc_dest;
    logic                              fail_valid;
    logic [5:0]                        fail_place;
    logic                              report_valid;
    logic [1:0]                        report_link;
    logic [TS_W-1:0]                   report_time;
    logic                              write_valid;
    logic                              write_second;
    logic [5:0]                        write_place;
    logic [BEAT_W-1:0]                 write_data;
    logic                              arrival_lost;

    rsq_fab_rx u_fab_rx (
      .core_clk      (core_clk),
      .core_rst_n    (core_reset_n[group]),
      .scan_en       (scan_en),
      .fab_valid     (fab_valid[group]),
      .fab_link      (fab_link[group]),
      .fab_sop       (fab_sop[group]),
      .fab_idle      (fab_idle[group]),
      .fab_data      (fab_data[group]),
      .phase         (phase),
      .link_enable   (link_enable[group*LINKS_PER_GROUP +: LINKS_PER_GROUP]),
      .lost          (lost),
      .link_full     (link_full),
      .alloc_slot    (alloc_slot),
      .alloc_valid   (alloc_valid),
      .alloc_link    (alloc_link),
      .alloc_keep    (alloc_keep),
      .alloc_ts      (alloc_ts),
      .alloc_dest    (alloc_dest),
      .fail_valid    (fail_valid),
      .fail_place    (fail_place),
      .report_valid  (report_valid),
      .report_link   (report_link),
      .report_time   (report_time),
      .write_valid   (write_valid),
      .write_second  (write_second),
      .write_place   (write_place),
      .write_data    (write_data),
      .arrival_lost  (arrival_lost),
      .drop_disabled (drop_disabled[group]),
      .drop_credit   (drop_credit[group]),
      .drop_framing  (drop_framing[group])
    );

    rsq_in_fifo u_in_fifo (
      .core_clk           (core_clk),
      .core_rst_n         (core_reset_n[group]),
      .scan_en            (scan_en),
      .alloc_valid        (alloc_valid),
      .alloc_link         (alloc_link),
      .alloc_keep         (alloc_keep),
      .alloc_ts           (alloc_ts),
      .alloc_dest         (alloc_dest),
      .fail_valid         (fail_valid),
      .fail_place         (fail_place),
      .report_valid       (report_valid),
      .report_link        (report_link),
      .report_time        (report_time),
      .write_valid        (write_valid),
      .write_second       (write_second),
      .write_place        (write_place),
      .write_data         (write_data),
      .arrival_lost       (arrival_lost),
      .phase              (phase),
      .link_full          (link_full),
      .alloc_slot         (alloc_slot),
      .link_enable        (link_enable[group*LINKS_PER_GROUP +: LINKS_PER_GROUP]),
      .safe_time          (safe_time),
      .safe_valid         (safe_valid),
      .hold_time          (hold_time),
      .hold_valid         (hold_valid),
      .hold_release       (hold_release),
      .hold_release_valid (hold_release_valid),
      .lost               (lost),
      .lost_flush         (lost_flush),
      .req_any            (req_any[group]),
      .req_more           (req_more[group]),
      .req_oldest         (req_oldest[group]),
      .match_valid        (match_valid[group]),
      .match_dest         (match_dest[group]),
      .out_valid          (bus_valid[group]),
      .out_sop            (bus_sop[group]),
      .out_data           (bus_data[group]),
      .link_time          (group_link_time[group]),
      .link_member        (group_link_member[group]),
      .link_valid         (group_link_valid[group]),
      .credit             (fab_credit[group]),
      .empty              (fifo_empty[group]),
      .drop_lost          (drop_lost[group])
    );
  end

  // SAFE-TIME TRACKER
  logic [NUM_PORTS-1:0]            slice_flushing;
  logic [NUM_PORTS-1:0]            flushing_seen;
  logic [NUM_PORTS-1:0][TS_W-1:0]  slice_release_time;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n[BRANCH_TRACKER]) begin
      flushing_seen <= '0;
    end else begin
      flushing_seen <= slice_flushing;
    end
  end

  // RELEASE TIMES FOR THE HOLD RULE
  // A late copy of R is safe because R only moves forward between flushes. A flushing slice has
  // no R to keep to, so its cells are held by the safe time alone.
  always_ff @(posedge core_clk) begin
    hold_release <= slice_release_time;
  end

  assign hold_release_valid = ~flushing_seen;

  rsq_tracker u_tracker (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n[BRANCH_TRACKER]),
    .link_time      (group_link_time),
    .link_member    (group_link_member),
    .link_valid     (group_link_valid),
    .link_enable    (link_enable),
    .fifo_empty     (fifo_empty),
    .slice_flushing (flushing_seen),
    .safe_time      (safe_time),
    .safe_valid     (safe_valid),
    .hold_time      (hold_time),
    .hold_valid     (hold_valid),
    .lost           (lost),
    .lost_flush     (lost_flush),
    .lost_event     (lost_event)
  );

  // STEERING
  logic [NUM_PORTS-1:0]      select_valid;
  logic [NUM_PORTS-1:0]      select_sop;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] select_source;

  rsq_steer u_steer (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n[BRANCH_STEER]),
    .lost          (lost),
    .req_any       (req_any),
    .req_more      (req_more),
    .req_oldest    (req_oldest),
    .match_valid   (match_valid),
    .match_dest    (match_dest),
    .select_valid  (select_valid),
    .select_sop    (select_sop),
    .select_source (select_source)
  );

  // REGISTERS
  logic                       access_start;
  logic                       access_write;
  logic [7:0]                 access_addr;
  logic [31:0]                access_wdata;
  logic                       access_done;
  logic [31:0]                access_rdata;
  logic [NUM_PORTS-1:0]       rbus_req;
  logic [NUM_PORTS-1:0]       rbus_write;
  logic [NUM_PORTS-1:0][4:0]  rbus_addr;
  logic [NUM_PORTS-1:0][31:0] rbus_wdata;
  logic [NUM_PORTS-1:0]       rbus_ack;
  logic [NUM_PORTS-1:0][31:0] rbus_rdata;

  rsq_reg_cdc u_reg_cdc (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_reset_n),
    .reg_live_n   (reg_rst_sync_n),
    .scan_mode    (scan_mode),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[BRANCH_REGS]),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  rsq_regs u_regs (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n[BRANCH_REGS]),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .link_enable   (link_enable),
    .link_valid    (group_link_valid),
    .safe_time     (safe_time),
    .safe_valid    (safe_valid),
    .lost          (lost),
    .drop_disabled (drop_disabled),
    .drop_credit   (drop_credit),
    .drop_framing  (drop_framing),
    .drop_lost     (drop_lost),
    .lost_event    (lost_event),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_ack      (rbus_ack),
    .rbus_rdata    (rbus_rdata)
  );

  // SLICES
  logic [NUM_PORTS-1:0]              egr_valid;
  logic [NUM_PORTS-1:0]              egr_sop;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]  egr_data;
  logic [NUM_PORTS-1:0]              egr_ready;

  // Each port's valid is forced low by a reset synchronizer of its own beside its pins, as the
  // credits are, because the slice clears its east register only once the tree reaches it. The
  // mask is the one gate between that register and egrP_valid, within the 590 ps output budget.
  logic [NUM_PORTS-1:0] egress_rst_n;
  logic [NUM_PORTS-1:0] egress_open;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_egress_reset
    rsq_reset_sync u_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (egress_rst_n[port])
    );
  end

  // Held open in test mode, as the credit mask is.
  assign egress_open = egress_rst_n | {NUM_PORTS{scan_mode}};

  assign egr_ready = {egr3_ready, egr2_ready, egr1_ready, egr0_ready};
  assign egr0_valid = egr_valid[0] & egress_open[0];
  assign egr1_valid = egr_valid[1] & egress_open[1];
  assign egr2_valid = egr_valid[2] & egress_open[2];
  assign egr3_valid = egr_valid[3] & egress_open[3];
  assign egr0_sop = egr_sop[0];
  assign egr1_sop = egr_sop[1];
  assign egr2_sop = egr_sop[2];
  assign egr3_sop = egr_sop[3];
  assign egr0_data = egr_data[0];
  assign egr1_data = egr_data[1];
  assign egr2_data = egr_data[2];
  assign egr3_data = egr_data[3];

  logic [NUM_PORTS-1:0]             slice_cell_valid;
  logic [NUM_PORTS-1:0]             slice_cell_sop;
  logic [NUM_PORTS-1:0][BEAT_W-1:0] slice_cell_data;
  logic [NUM_PORTS-1:0][TS_W-1:0]   slice_safe_time;
  logic [NUM_PORTS-1:0]             slice_safe_valid;

  // SAFE-TIME PIPELINE
  // The stages before the last are shared by the four slices.
  logic [SAFE_PIPE_DEPTH-2:0][TS_W-1:0] safe_stage;
  logic [SAFE_PIPE_DEPTH-2:0]           safe_stage_valid;

  always_ff @(posedge core_clk) begin
    safe_stage[0] <= safe_time;
    for (int stage = 1; stage < SAFE_PIPE_DEPTH - 1; stage++) begin
      safe_stage[stage] <= safe_stage[stage-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n[BRANCH_TRACKER]) begin
      safe_stage_valid <= '0;
    end else begin
      safe_stage_valid[0] <= safe_valid;
      for (int stage = 1; stage < SAFE_PIPE_DEPTH - 1; stage++) begin
        safe_stage_valid[stage] <= safe_stage_valid[stage-1];
      end
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    rsq_steer_select u_select (
      .core_clk      (core_clk),
      .core_rst_n    (core_reset_n[BRANCH_STEER]),
      .scan_en       (scan_en),
      .bus_valid     (bus_valid),
      .bus_sop       (bus_sop),
      .bus_data      (bus_data),
      .select_valid  (select_valid[port]),
      .select_sop    (select_sop[port]),
      .select_source (select_source[port]),
      .cell_valid    (slice_cell_valid[port]),
      .cell_sop      (slice_cell_sop[port]),
      .cell_data     (slice_cell_data[port])
    );

    // Last safe-time stage, one a slice so that it sits at its slice
    logic [TS_W-1:0] safe_last;
    logic            safe_last_valid;

    (* keep *)
    always_ff @(posedge core_clk) begin
      safe_last <= safe_stage[SAFE_PIPE_DEPTH-2];
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_reset_n[BRANCH_TRACKER]) begin
        safe_last_valid <= 1'b0;
      end else begin
        safe_last_valid <= safe_stage_valid[SAFE_PIPE_DEPTH-2];
      end
    end

    assign slice_safe_time[port] = safe_last;
    assign slice_safe_valid[port] = safe_last_valid;
  end

  // SLICE SCAN PATHS
  // Each slice chain passes one register at its scan input pin and one at its scan output pin.
  localparam int SLICE_CHAINS_ALL = NUM_PORTS * SLICE_SCAN_CHAINS;

  logic [SLICE_CHAINS_ALL-1:0] slice_scan_in;
  logic [SLICE_CHAINS_ALL-1:0] slice_scan_out;

  rsq_scan_stage #(
    .WIDTH (SLICE_CHAINS_ALL)
  ) u_scan_head (
    .core_clk (core_clk),
    .d        (scan_in[SLICE_CHAINS_ALL-1:0]),
    .q        (slice_scan_in)
  );

  rsq_scan_stage #(
    .WIDTH (SLICE_CHAINS_ALL)
  ) u_scan_tail (
    .core_clk (core_clk),
    .d        (slice_scan_out),
    .q        (scan_out[SLICE_CHAINS_ALL-1:0])
  );

  rsq_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[BRANCH_SLICE0 + 0]),
    .cell_valid   (slice_cell_valid[0]),
    .cell_sop     (slice_cell_sop[0]),
    .cell_data    (slice_cell_data[0]),
    .safe_time    (slice_safe_time[0]),
    .safe_valid   (slice_safe_valid[0]),
    .flushing     (slice_flushing[0]),
    .release_time (slice_release_time[0]),
    .rbus_req     (rbus_req[0]),
    .rbus_write   (rbus_write[0]),
    .rbus_addr    (rbus_addr[0]),
    .rbus_wdata   (rbus_wdata[0]),
    .rbus_ack     (rbus_ack[0]),
    .rbus_rdata   (rbus_rdata[0]),
    .egr_valid    (egr_valid[0]),
    .egr_sop      (egr_sop[0]),
    .egr_data     (egr_data[0]),
    .egr_ready    (egr_ready[0]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out     (slice_scan_out[0 +: SLICE_SCAN_CHAINS])
  );

  rsq_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[BRANCH_SLICE0 + 1]),
    .cell_valid   (slice_cell_valid[1]),
    .cell_sop     (slice_cell_sop[1]),
    .cell_data    (slice_cell_data[1]),
    .safe_time    (slice_safe_time[1]),
    .safe_valid   (slice_safe_valid[1]),
    .flushing     (slice_flushing[1]),
    .release_time (slice_release_time[1]),
    .rbus_req     (rbus_req[1]),
    .rbus_write   (rbus_write[1]),
    .rbus_addr    (rbus_addr[1]),
    .rbus_wdata   (rbus_wdata[1]),
    .rbus_ack     (rbus_ack[1]),
    .rbus_rdata   (rbus_rdata[1]),
    .egr_valid    (egr_valid[1]),
    .egr_sop      (egr_sop[1]),
    .egr_data     (egr_data[1]),
    .egr_ready    (egr_ready[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (slice_scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rsq_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[BRANCH_SLICE0 + 2]),
    .cell_valid   (slice_cell_valid[2]),
    .cell_sop     (slice_cell_sop[2]),
    .cell_data    (slice_cell_data[2]),
    .safe_time    (slice_safe_time[2]),
    .safe_valid   (slice_safe_valid[2]),
    .flushing     (slice_flushing[2]),
    .release_time (slice_release_time[2]),
    .rbus_req     (rbus_req[2]),
    .rbus_write   (rbus_write[2]),
    .rbus_addr    (rbus_addr[2]),
    .rbus_wdata   (rbus_wdata[2]),
    .rbus_ack     (rbus_ack[2]),
    .rbus_rdata   (rbus_rdata[2]),
    .egr_valid    (egr_valid[2]),
    .egr_sop      (egr_sop[2]),
    .egr_data     (egr_data[2]),
    .egr_ready    (egr_ready[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (slice_scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rsq_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[BRANCH_SLICE0 + 3]),
    .cell_valid   (slice_cell_valid[3]),
    .cell_sop     (slice_cell_sop[3]),
    .cell_data    (slice_cell_data[3]),
    .safe_time    (slice_safe_time[3]),
    .safe_valid   (slice_safe_valid[3]),
    .flushing     (slice_flushing[3]),
    .release_time (slice_release_time[3]),
    .rbus_req     (rbus_req[3]),
    .rbus_write   (rbus_write[3]),
    .rbus_addr    (rbus_addr[3]),
    .rbus_wdata   (rbus_wdata[3]),
    .rbus_ack     (rbus_ack[3]),
    .rbus_rdata   (rbus_rdata[3]),
    .egr_valid    (egr_valid[3]),
    .egr_sop      (egr_sop[3]),
    .egr_data     (egr_data[3]),
    .egr_ready    (egr_ready[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (slice_scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // SCAN
  // The top's own chains are stitched by the flow, so their outputs are tied low here.
  assign scan_out[SCAN_CHAINS-1:SLICE_CHAINS_ALL] = '0;

  // CHECKS
  assert property (@(posedge core_clk) SAFE_PIPE_DEPTH >= CELL_PIPE_DEPTH);

`ifndef SYNTHESIS
  egress_low_in_reset: assert property (@(posedge core_clk) disable iff (scan_mode)
    core_rst_n || {egr3_valid, egr2_valid, egr1_valid, egr0_valid} == '0);
`endif

endmodule
