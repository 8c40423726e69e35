// Shared sizes, register map and helper functions of the resequencer.
package rsq_pkg;

  // FABRIC AND PORTS
  localparam int NUM_LINKS = 16;
  localparam int NUM_GROUPS = 4;
  localparam int LINKS_PER_GROUP = 4;
  localparam int NUM_PORTS = 4;
  localparam int BEAT_W = 512;
  localparam int TS_W = 16;

  // TRACKER
  localparam int OFFSET_W = 10;
  localparam int OFFSET_MAX = (1 << OFFSET_W) - 1;

  // INPUT FIFO
  localparam int FIFO_CELLS = 64;
  localparam int LINK_CREDITS = FIFO_CELLS / LINKS_PER_GROUP;

  // SLICE
  localparam int NUM_SLOTS = 256;
  localparam int SLOT_W = 8;
  localparam int NUM_BUCKETS = 256;
  localparam int BUCKET_W = $clog2(NUM_BUCKETS);
  localparam int OVERRUN_DISTANCE = 16384;
  localparam int EGRESS_FIFO_BEATS = 8;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 6;
  localparam int TOP_REG_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = NUM_PORTS * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;

  // REGISTER PORT
  localparam int REG_ADDR_W = 8;
  localparam int RBUS_ADDR_W = 5;

  localparam logic [2:0] BLOCK_TOP = 3'd0;
  localparam logic [2:0] BLOCK_SLICE0 = 3'd1;

  localparam logic [4:0] TOP_ID = 5'h00;
  localparam logic [4:0] TOP_LINK_EN = 5'h01;
  localparam logic [4:0] TOP_SAFE_TIME = 5'h02;
  localparam logic [4:0] TOP_LINK_VALID = 5'h03;
  localparam logic [4:0] TOP_DROP_DISABLED = 5'h04;
  localparam logic [4:0] TOP_DROP_CREDIT = 5'h05;
  localparam logic [4:0] TOP_DROP_FRAMING = 5'h06;
  localparam logic [4:0] TOP_DROP_LOST = 5'h07;
  localparam logic [4:0] TOP_LOST_EVENTS = 5'h08;

  localparam logic [4:0] SLICE_CTRL = 5'h00;
  localparam logic [4:0] SLICE_STATUS = 5'h01;
  localparam logic [4:0] SLICE_CELLS_IN = 5'h02;
  localparam logic [4:0] SLICE_CELLS_OUT = 5'h03;
  localparam logic [4:0] SLICE_DROP_LATE = 5'h04;
  localparam logic [4:0] SLICE_DROP_WINDOW = 5'h05;
  localparam logic [4:0] SLICE_DROP_FULL = 5'h06;
  localparam logic [4:0] SLICE_DROP_FLUSH = 5'h07;
  localparam logic [4:0] SLICE_ECC_SINGLE = 5'h08;
  localparam logic [4:0] SLICE_ECC_DOUBLE = 5'h09;
  localparam logic [4:0] SLICE_OVERRUNS = 5'h0a;

  localparam logic [31:0] RSQ_ID_VALUE = 32'h5253_5101;

  // TIMESTAMP ARITHMETIC
  function automatic logic signed [TS_W-1:0] ts_diff(input logic [TS_W-1:0] a, input logic [TS_W-1:0] b);
    return signed'(a - b);
  endfunction

endpackage
