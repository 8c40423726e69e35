package rsq_bench_pkg;

  import rsq_model_pkg::*;

  rsq_model model;

  // REGISTER MAP
  localparam bit [2:0] BLOCK_TOP = 3'd0;
  localparam bit [4:0] TOP_ID = 5'h00;
  localparam bit [4:0] TOP_LINK_EN = 5'h01;
  localparam bit [4:0] TOP_SAFE_TIME = 5'h02;
  localparam bit [4:0] TOP_LINK_VALID = 5'h03;
  localparam bit [4:0] TOP_DROP_DISABLED = 5'h04;
  localparam bit [4:0] TOP_DROP_CREDIT = 5'h05;
  localparam bit [4:0] TOP_DROP_FRAMING = 5'h06;
  localparam bit [4:0] TOP_DROP_LOST = 5'h07;
  localparam bit [4:0] TOP_LOST_EVENTS = 5'h08;
  localparam bit [4:0] SLICE_CTRL = 5'h00;
  localparam bit [4:0] SLICE_STATUS = 5'h01;
  localparam bit [4:0] SLICE_CELLS_IN = 5'h02;
  localparam bit [4:0] SLICE_CELLS_OUT = 5'h03;
  localparam bit [4:0] SLICE_DROP_LATE = 5'h04;
  localparam bit [4:0] SLICE_DROP_WINDOW = 5'h05;
  localparam bit [4:0] SLICE_DROP_FULL = 5'h06;
  localparam bit [4:0] SLICE_DROP_FLUSH = 5'h07;
  localparam bit [4:0] SLICE_ECC_SINGLE = 5'h08;
  localparam bit [4:0] SLICE_ECC_DOUBLE = 5'h09;
  localparam bit [4:0] SLICE_OVERRUNS = 5'h0a;
  localparam bit [31:0] ID_VALUE = 32'h5253_5101;

  function automatic bit [7:0] top_register(bit [4:0] register);
    return {BLOCK_TOP, register};
  endfunction

  function automatic bit [7:0] slice_register(int port, bit [4:0] register);
    return {3'(1 + port), register};
  endfunction

  // COUNTER SNAPSHOT
  class rsq_counters;
    longint top_disabled;
    longint top_credit;
    longint top_framing;
    longint top_lost;
    longint lost_events;
    longint cells_in [PORTS];
    longint cells_out [PORTS];
    longint late [PORTS];
    longint window [PORTS];
    longint full [PORTS];
    longint flush [PORTS];
    longint ecc_single [PORTS];
    longint ecc_double [PORTS];
    longint overruns [PORTS];

    function longint slice_drops(int p);
      return late[p] + window[p] + full[p] + flush[p];
    endfunction

    function longint total_drops();
      longint n;
      n = top_disabled + top_credit + top_framing + top_lost;
      for (int p = 0; p < PORTS; p++) begin
        n += slice_drops(p);
      end
      return n;
    endfunction

    function string summary();
      string s;
      s = $sformatf("top disabled %0d credit %0d framing %0d lost %0d (events %0d)",
                    top_disabled, top_credit, top_framing, top_lost, lost_events);
      for (int p = 0; p < PORTS; p++) begin
        s = {s, $sformatf("; port %0d in %0d out %0d late %0d window %0d full %0d flush %0d",
                          p, cells_in[p], cells_out[p], late[p], window[p], full[p], flush[p])};
      end
      return s;
    endfunction
  endclass

  // CLOCK AND RESET STATE
  longint cycle;                      // core_clk rising edges since time zero

  // FABRIC TIME
  bit [15:0] fabric_time;
  bit auto_time;                      // link times follow fabric_time minus skew
  int time_step;                      // fabric_time moves by this many ticks every this many cycles
  bit [15:0] link_time [LINKS];
  int skew [LINKS];
  bit silent [LINKS];                 // sends neither cells nor idle words

  // RANDOM TRAFFIC
  localparam int DEST_RANDOM = 0;
  localparam int DEST_ROTATE = 1;     // one cell per timestamp and port
  localparam int DEST_BALANCED = 2;   // each four cells on a bus go to the four ports in random order
  bit generate_on [LINKS];
  int generate_load;                  // per mille of free bus cycles that start a cell
  bit [3:0] generate_ports;
  int dest_mode;
  bit ghost_in_reset;                 // put cell beats on the buses during a core reset
  int gap_percent;                    // free bus cycles left without a beat, with noise on the bus

  // DIRECTED BEATS
  localparam int ITEM_CELL = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_LONE_SECOND = 2;
  localparam int ITEM_HALF = 3;       // first half with no second half
  localparam int ITEM_SOP_IDLE = 4;
  localparam int ITEM_GAP = 5;        // a cycle with valid low

  typedef struct {
    int kind;
    bit [15:0] time_value;
    int port;
    bit at_link_time;                 // use the link's own time instead of time_value
    bit breach;                       // send without a credit
    bit discard;                      // the top must discard it
    bit ecc_double;                   // an injected double error will reach the first word
    bit [511:0] first_fault;          // stored data bits inverted in the payload macros
    bit [511:0] second_fault;
  } link_item_t;

  link_item_t link_items [LINKS][$];

  // LINK PARTNER STATE
  int credits [LINKS];
  longint credit_pulses [LINKS];
  longint cells_sent [LINKS];
  longint last_report_cycle [LINKS];
  bit [15:0] last_report_time [LINKS];
  rsq_cell last_cell [LINKS];

  // EGRESS SINKS
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  int ready_mode [PORTS];
  int ready_percent [PORTS];
  longint beats_moved [PORTS];
  bit beat_log_on [PORTS];
  longint beat_log [PORTS][$];        // cycles in which a beat moved while the log was on

  // EXPECTED SLICE EVENTS
  longint ecc_single_expected [PORTS];
  longint ecc_double_expected [PORTS];
  longint overruns_expected [PORTS];

  // STORED-BIT FAULTS
  // The macro models invert the armed bits of every stored word that has the armed value. The
  // second half repeats the signature word of the first, so equal words share their faults, and
  // the expected counts and delivered data are worked out from the merged masks.
  function automatic void arm_stored_faults(rsq_cell c, bit [511:0] first_fault, bit [511:0] second_fault);
    logic [63:0] words [16];
    bit [63:0] requested [16];
    bit [63:0] merged;
    bit known;
    int errors;
    for (int w = 0; w < 8; w++) begin
      words[w] = c.first_half[64*w +: 64];
      words[8 + w] = c.second_half[64*w +: 64];
      requested[w] = first_fault[64*w +: 64];
      requested[8 + w] = second_fault[64*w +: 64];
    end

    for (int w = 0; w < 16; w++) begin
      merged = '0;
      known = 0;
      for (int v = 0; v < 16; v++) begin
        if (words[v] == words[w]) begin
          merged |= requested[v];
          known |= v < w;
        end
      end
      if (merged == '0) begin
        continue;
      end

      errors = $countones(merged);
      if (errors == 1) begin
        ecc_single_expected[c.port]++;
      end else if (errors == 2) begin
        ecc_double_expected[c.port]++;
        if (w < 8) begin
          c.first_flip[64*w +: 64] = merged;
        end else begin
          c.second_flip[64*(w - 8) +: 64] = merged;
        end
      end else begin
        bench_error($sformatf("bench fault: %0d stored bits armed in one word", errors));
      end

      if (!known) begin
        if (fakeram_fault_pkg::faults_armed >= fakeram_fault_pkg::FAULTS) begin
          bench_error("bench fault: the stored-bit fault table is full");
        end else begin
          fakeram_fault_pkg::fault_word[fakeram_fault_pkg::faults_armed] = words[w];
          fakeram_fault_pkg::fault_flip[fakeram_fault_pkg::faults_armed] = merged;
          fakeram_fault_pkg::faults_armed++;
        end
      end
    end
  endfunction

  function automatic void disarm_stored_faults();
    fakeram_fault_pkg::faults_armed = 0;
  endfunction

  // RUN REPORTS
  // Checks kept outside this bench print their figures here at the end of a run.
  virtual class rsq_report;
    pure virtual function void finish();
  endclass

  rsq_report reports [$];

  function automatic bit [15:0] later_time(bit [15:0] a, bit [15:0] b);
    return (time_difference(a, b) >= 0) ? a : b;
  endfunction

  function automatic void clear_expected_events();
    for (int p = 0; p < PORTS; p++) begin
      ecc_single_expected[p] = 0;
      ecc_double_expected[p] = 0;
      overruns_expected[p] = 0;
    end
  endfunction

  function automatic void bench_init();
    model = new();
    cycle = 0;
    fabric_time = 0;
    auto_time = 1;
    time_step = 1;
    generate_load = 0;
    generate_ports = 4'hf;
    dest_mode = DEST_RANDOM;
    ghost_in_reset = 0;
    gap_percent = 0;
    for (int l = 0; l < LINKS; l++) begin
      link_time[l] = 0;
      skew[l] = 0;
      silent[l] = 0;
      generate_on[l] = 0;
      credits[l] = 0;
      credit_pulses[l] = 0;
      cells_sent[l] = 0;
      last_report_cycle[l] = 0;
      last_report_time[l] = 0;
      last_cell[l] = null;
      link_items[l].delete();
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_HIGH;
      ready_percent[p] = 100;
      beats_moved[p] = 0;
      beat_log_on[p] = 0;
      beat_log[p].delete();
    end
    clear_expected_events();
    disarm_stored_faults();
  endfunction

endpackage
