// Top register file, drop counters and the register bus down the spine to the slices.
module rsq_regs
  import rsq_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // ACCESS FROM THE PORT CROSSING
  input  logic                         access_start,
  input  logic                         access_write,
  input  logic [7:0]                   access_addr,
  input  logic [31:0]                  access_wdata,
  output logic                         access_done,
  output logic [31:0]                  access_rdata,

  // TOP STATE
  output logic [NUM_LINKS-1:0]         link_enable,
  input  logic [NUM_LINKS-1:0]         link_valid,
  input  logic [TS_W-1:0]              safe_time,
  input  logic                         safe_valid,
  input  logic                         lost,

  // DROP EVENTS, ONE BIT PER LINK GROUP
  input  logic [NUM_GROUPS-1:0]        drop_disabled,
  input  logic [NUM_GROUPS-1:0]        drop_credit,
  input  logic [NUM_GROUPS-1:0]        drop_framing,
  input  logic [NUM_GROUPS-1:0]        drop_lost,
  input  logic                         lost_event,

  // REGISTER BUS TO THE SLICES
  output logic [NUM_PORTS-1:0]         rbus_req,
  output logic [NUM_PORTS-1:0]         rbus_write,
  output logic [NUM_PORTS-1:0][4:0]    rbus_addr,
  output logic [NUM_PORTS-1:0][31:0]   rbus_wdata,
  input  logic [NUM_PORTS-1:0]         rbus_ack,
  input  logic [NUM_PORTS-1:0][31:0]   rbus_rdata
);

  // Cycles from access_start to access_done. A slice access crosses two request stages, the slice's
  // own two cycles and one response stage.
  localparam int TOP_LATENCY = 2;
  localparam int SLICE_LATENCY = 5;

  localparam int REASONS = 4;
  localparam int REASON_DISABLED = 0;
  localparam int REASON_CREDIT = 1;
  localparam int REASON_FRAMING = 2;
  localparam int REASON_LOST = 3;

  // ACCESS DECODE
  logic [2:0] block;
  logic [4:0] register;
  logic       top_access;
  logic       slice_access;
  logic       top_write;

  assign block = access_addr[7:5];
  assign register = access_addr[4:0];
  assign top_access = access_start && block == BLOCK_TOP;
  assign slice_access = access_start && block >= BLOCK_SLICE0 && block < BLOCK_SLICE0 + 3'(NUM_PORTS);
  assign top_write = top_access && access_write;

  // LINK ENABLES
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_enable <= '0;
    end else if (top_write && register == TOP_LINK_EN) begin
      link_enable <= access_wdata[NUM_LINKS-1:0];
    end
  end

  // COUNTERS
  // Up to four link groups drop a cell in one cycle, so each drop counter adds the number of its
  // events in the cycle.
  logic [REASONS-1:0]                  clear_reason;
  logic                                clear_lost_events;
  logic [REASONS-1:0][NUM_GROUPS-1:0]  drop_event;
  logic [REASONS-1:0][31:0]            drop_count;
  logic [31:0]                         lost_events;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_reason <= '0;
      clear_lost_events <= 1'b0;
    end else begin
      clear_reason[REASON_DISABLED] <= top_write && register == TOP_DROP_DISABLED;
      clear_reason[REASON_CREDIT] <= top_write && register == TOP_DROP_CREDIT;
      clear_reason[REASON_FRAMING] <= top_write && register == TOP_DROP_FRAMING;
      clear_reason[REASON_LOST] <= top_write && register == TOP_DROP_LOST;
      clear_lost_events <= top_write && register == TOP_LOST_EVENTS;
    end
  end

  assign drop_event[REASON_DISABLED] = drop_disabled;
  assign drop_event[REASON_CREDIT] = drop_credit;
  assign drop_event[REASON_FRAMING] = drop_framing;
  assign drop_event[REASON_LOST] = drop_lost;

  for (genvar reason = 0; reason < REASONS; reason++) begin : g_reason
    logic [2:0]  events;
    logic [32:0] total;

    assign events = 3'(drop_event[reason][0]) + 3'(drop_event[reason][1])
                  + 3'(drop_event[reason][2]) + 3'(drop_event[reason][3]);
    assign total = 33'(drop_count[reason]) + 33'(events);

    // An event in the cycle of the clear is counted after it
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        drop_count[reason] <= '0;
      end else if (clear_reason[reason]) begin
        drop_count[reason] <= 32'(events);
      end else if (total[32]) begin
        drop_count[reason] <= 32'hffff_ffff;
      end else begin
        drop_count[reason] <= total[31:0];
      end
    end
  end

  rsq_counter u_lost_events (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .clear    (clear_lost_events),
    .event_in (lost_event),
    .count    (lost_events)
  );

  // TOP READ
  logic [31:0] read_word;
  logic [31:0] top_rdata;

  always_comb begin
    case (register)
      TOP_ID: read_word = RSQ_ID_VALUE;
      TOP_LINK_EN: read_word = 32'(link_enable);
      TOP_SAFE_TIME: read_word = {14'd0, lost, safe_valid, safe_time};
      TOP_LINK_VALID: read_word = 32'(link_valid);
      TOP_DROP_DISABLED: read_word = drop_count[REASON_DISABLED];
      TOP_DROP_CREDIT: read_word = drop_count[REASON_CREDIT];
      TOP_DROP_FRAMING: read_word = drop_count[REASON_FRAMING];
      TOP_DROP_LOST: read_word = drop_count[REASON_LOST];
      TOP_LOST_EVENTS: read_word = lost_events;
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (top_access) begin
      top_rdata <= read_word;
    end
  end

  // REGISTER BUS REQUEST STAGES
  // Stage one sits beside this block. In stage two the request has a register at each slice's
  // height, while the address and data of the one outstanding access are shared.
  logic        bus_req;
  logic [1:0]  bus_target;
  logic        bus_write;
  logic [4:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        slice_write;
  logic [4:0]  slice_addr;
  logic [31:0] slice_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= slice_access;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slice_access) begin
      bus_target <= 2'(block - BLOCK_SLICE0);
      bus_write <= access_write;
      bus_addr <= register;
      bus_wdata <= access_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bus_req) begin
      slice_write <= bus_write;
      slice_addr <= bus_addr;
      slice_wdata <= bus_wdata;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        rbus_req[port] <= 1'b0;
      end else begin
        rbus_req[port] <= bus_req && bus_target == 2'(port);
      end
    end

    assign rbus_write[port] = slice_write;
    assign rbus_addr[port] = slice_addr;
    assign rbus_wdata[port] = slice_wdata;
  end

  // REGISTER BUS RESPONSE
  // Only one access is outstanding, so the answering slice is the only one acknowledging.
  logic        merged_ack;
  logic [31:0] merged_rdata;
  logic [31:0] merged_next;

  always_comb begin
    merged_next = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rbus_ack[port]) begin
        merged_next = merged_next | rbus_rdata[port];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      merged_ack <= 1'b0;
    end else begin
      merged_ack <= rbus_ack != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    merged_rdata <= merged_next;
  end

  // ACCESS SEQUENCER
  // An access ends a fixed number of cycles after it starts, so a slice that never answers reads zero.
  localparam int WAIT_W = $clog2(SLICE_LATENCY + 1);

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_TOP,
    KIND_SLICE
  } access_kind_t;

  access_kind_t      kind;
  logic [WAIT_W-1:0] wait_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      kind <= KIND_NONE;
      wait_count <= '0;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_start) begin
        if (top_access) begin
          kind <= KIND_TOP;
          wait_count <= WAIT_W'(TOP_LATENCY - 1);
        end else if (slice_access) begin
          kind <= KIND_SLICE;
          wait_count <= WAIT_W'(SLICE_LATENCY - 1);
        end else begin
          kind <= KIND_NONE;
          wait_count <= '0;
          access_done <= 1'b1;
        end
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
        access_done <= wait_count == WAIT_W'(1);
      end
    end
  end

  always_comb begin
    case (kind)
      KIND_TOP: access_rdata = top_rdata;
      KIND_SLICE: access_rdata = merged_rdata;
      default: access_rdata = '0;
    endcase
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

  // The slice acknowledges exactly two cycles after its request, which lands in the last cycle of the access.
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(access_done && kind == KIND_SLICE) || merged_ack);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(access_start && (wait_count != '0)));
`endif

endmodule
