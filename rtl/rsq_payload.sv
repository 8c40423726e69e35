// Payload store: ECC encoding and two macro groups, one per cell half.
module rsq_payload
  import rsq_pkg::*;
#(
  localparam int WORD_W = 64,
  localparam int WORD_CHECK_W = 8,
  localparam int WORDS = BEAT_W / WORD_W,
  localparam int ROW_W = BEAT_W + WORDS * WORD_CHECK_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                slot_phase,

  // WRITE SIDE
  input  logic                beat_valid,
  input  logic [BEAT_W-1:0]   beat_data,
  input  logic                write_en,        // first half, phase 0
  input  logic [SLOT_W-1:0]   write_slot,
  input  logic [1:0]          inject,          // [0] single, [1] double error
  output logic                inject_used,

  // READ SIDE
  input  logic                first_read_en,   // phase 1
  input  logic [SLOT_W-1:0]   first_read_slot,
  input  logic                second_read_en,  // phase 0
  input  logic [SLOT_W-1:0]   second_read_slot,

  output logic                row_valid,
  output logic                row_sop,
  output logic [ROW_W-1:0]    row
);

  localparam int DATA_MACRO_W = 128;
  localparam int DATA_MACROS = BEAT_W / DATA_MACRO_W;

  logic [WORDS*WORD_CHECK_W-1:0] beat_check;
  logic                          encode_clk;
  logic [ROW_W-1:0]              write_row;
  logic [ROW_W-1:0]              injection;
  logic                          second_write_en;
  logic [SLOT_W-1:0]             second_write_slot;

  logic [1:0]                    group_ce;
  logic [1:0]                    group_we;
  logic [1:0][SLOT_W-1:0]        group_addr;
  logic [1:0][ROW_W-1:0]         group_wdata;
  logic [1:0][ROW_W-1:0]         group_rdata;

  logic                          first_read_done;
  logic                          second_read_done;
  logic                          capture_clk;

  // ENCODE
  rsq_ecc_enc #(
    .DATA_W  (WORD_W),
    .CHECK_W (WORD_CHECK_W),
    .WORDS   (WORDS)
  ) u_encode (
    .data  (beat_data),
    .check (beat_check)
  );

  rsq_clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (encode_clk)
  );

  always_ff @(posedge encode_clk) begin
    write_row <= {beat_check, beat_data};
  end

  // ERROR INJECTION
  // Data bit 0 of word 0 for a single error, bits 0 and 1 for a double error.
  always_comb begin
    injection = '0;
    injection[0] = |inject;
    injection[1] = inject[1];
  end

  assign inject_used = write_en && |inject;

  // SECOND HALF WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_write_en <= 1'b0;
    end else begin
      second_write_en <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    second_write_slot <= write_slot;
  end

  // GROUP 0: first halves, written in phase 0 and read in phase 1
  assign group_ce[0] = slot_phase ? first_read_en : write_en;
  assign group_we[0] = !slot_phase && write_en;
  assign group_addr[0] = slot_phase ? first_read_slot : write_slot;
  assign group_wdata[0] = write_row ^ (write_en ? injection : '0);

  // GROUP 1: second halves, written in phase 1 and read in phase 0
  assign group_ce[1] = slot_phase ? second_write_en : second_read_en;
  assign group_we[1] = slot_phase && second_write_en;
  assign group_addr[1] = slot_phase ? second_write_slot : second_read_slot;
  assign group_wdata[1] = write_row;

  // MACROS
  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar part = 0; part < DATA_MACROS; part++) begin : g_data
      rsq_sram_256x128 u_data (
        .clk   (clk),
        .ce    (group_ce[group]),
        .we    (group_we[group]),
        .addr  (group_addr[group]),
        .wdata (group_wdata[group][part*DATA_MACRO_W +: DATA_MACRO_W]),
        .rdata (group_rdata[group][part*DATA_MACRO_W +: DATA_MACRO_W])
      );
    end

    rsq_sram_256x64 u_check (
      .clk   (clk),
      .ce    (group_ce[group]),
      .we    (group_we[group]),
      .addr  (group_addr[group]),
      .wdata (group_wdata[group][BEAT_W +: WORDS*WORD_CHECK_W]),
      .rdata (group_rdata[group][BEAT_W +: WORDS*WORD_CHECK_W])
    );
  end

  // CAPTURE AFTER THE MACROS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_read_done <= 1'b0;
      second_read_done <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      first_read_done <= slot_phase && first_read_en;
      second_read_done <= !slot_phase && second_read_en;
      row_valid <= first_read_done || second_read_done;
    end
  end

  always_ff @(posedge clk) begin
    row_sop <= first_read_done;
  end

  rsq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (first_read_done || second_read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    row <= first_read_done ? group_rdata[0] : group_rdata[1];
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // Checks wait until this unit has seen 16 reset cycles, its minimum reset, because the reset
  // tree passes on its power-up state for a few cycles first. The property below fails in each
  // reset cycle and counts it. Synthesis must not see the counter, since even an unread variable
  // changes how it maps the netlist.
  int   reset_cycles = 0;
  logic reset_seen;

  assert property (@(posedge clk) rst_n) else reset_cycles++;
  assign reset_seen = reset_cycles >= 16;

  first_half_write_and_read_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(write_en && first_read_en));

  second_half_write_and_read_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(second_write_en && second_read_en));

  first_half_write_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !write_en || !slot_phase);

  first_half_read_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !first_read_en || slot_phase);

  second_half_write_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !second_write_en || slot_phase);

  second_half_read_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !second_read_en || !slot_phase);
`endif

endmodule
