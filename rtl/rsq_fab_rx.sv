// Fabric receive for one link group: pin registers, beat decode, framing checks and phase realignment.
module rsq_fab_rx
  import rsq_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  // FABRIC PINS
  input  logic                               fab_valid,
  input  logic [1:0]                         fab_link,
  input  logic                               fab_sop,
  input  logic                               fab_idle,
  input  logic [BEAT_W-1:0]                  fab_data,

  // CONTROL
  input  logic                               phase,          // 1: first halves are written
  input  logic [LINKS_PER_GROUP-1:0]         link_enable,
  input  logic                               lost,
  input  logic [LINKS_PER_GROUP-1:0]         link_full,
  input  logic [LINKS_PER_GROUP-1:0][3:0]    alloc_slot,

  // PLACE ALLOCATION
  output logic                               alloc_valid,
  output logic [1:0]                         alloc_link,
  output logic                               alloc_keep,
  output logic [TS_W-1:0]                    alloc_ts,
  output logic [1:0]                         alloc_dest,
  output logic                               fail_valid,
  output logic [5:0]                         fail_place,

  // LINK TIME REPORTS
  output logic                               report_valid,
  output logic [1:0]                         report_link,
  output logic [TS_W-1:0]                    report_time,

  // BANK WRITE PORT
  output logic                               write_valid,
  output logic                               write_second,
  output logic [5:0]                         write_place,
  output logic [BEAT_W-1:0]                  write_data,

  // DROPS
  output logic                               arrival_lost,   // same cycle, paces the lost-state flush
  output logic                               drop_disabled,
  output logic                               drop_credit,
  output logic                               drop_framing
);

  // PIN REGISTERS
  logic              in_valid;
  logic [1:0]        in_link;
  logic              in_sop;
  logic              in_idle;
  logic [BEAT_W-1:0] in_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fab_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_link <= fab_link;
    in_sop <= fab_sop;
    in_idle <= fab_idle;
    in_data <= fab_data;
  end

  // BEAT DECODE
  logic       open_valid;              // the last beat was a first half
  logic [1:0] open_link;
  logic       open_keep;
  logic [5:0] open_place;
  logic       first_half;
  logic       idle_word;
  logic       second_half;
  logic       second_match;
  logic       orphan;
  logic       open_fail;
  logic       breach;
  logic       link_on;
  logic       keep;
  logic [5:0] new_place;

  assign first_half = in_valid && in_sop;
  assign idle_word = in_valid && in_idle && !in_sop;
  assign second_half = in_valid && !in_sop && !in_idle;
  assign second_match = second_half && open_valid && in_link == open_link;
  assign orphan = second_half && !second_match;
  assign open_fail = open_valid && !second_match;
  assign breach = link_full[in_link];
  assign link_on = link_enable[in_link];
  assign new_place = {in_link, alloc_slot[in_link]};

  // A first half takes a place unless the link has none free. Only a well-formed cell of an
  // enabled link outside the lost-time state is kept.
  assign keep = first_half && !breach && !in_idle && link_on && !lost;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= first_half;
    end
  end

  always_ff @(posedge core_clk) begin
    open_link <= in_link;
    open_keep <= keep;
    open_place <= new_place;
  end

  // PLACE STATE
  assign alloc_valid = first_half && !breach;
  assign alloc_link = in_link;
  assign alloc_keep = keep;
  assign alloc_ts = in_data[15:0];
  assign alloc_dest = in_data[17:16];
  assign fail_valid = open_fail && open_keep;
  assign fail_place = open_place;

  assign report_valid = (idle_word || (first_half && !in_idle)) && link_on && !lost;
  assign report_link = in_link;
  assign report_time = in_data[15:0];

  // REALIGNMENT
  // First halves are written in phase 1 and second halves in phase 0. A beat that comes in the
  // other phase waits one cycle in the realignment register. A first half in the register with a
  // sop behind it belongs to a failed cell, so it is dropped and the beat behind it is written at
  // once. The sop is taken without valid, since the cell has failed either way, to keep the
  // select of the 512-bit write data one gate from its registers.
  logic              beat_write;
  logic              realign_load;
  logic              realign_valid;
  logic              realign_write;
  logic              realign_second;
  logic [5:0]        realign_place;
  logic [BEAT_W-1:0] realign_data;
  logic              realign_clk;

  assign beat_write = keep || (second_match && open_keep);
  assign realign_load = beat_write && phase == second_match;
  assign realign_write = realign_valid && (realign_second || !in_sop);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      realign_valid <= 1'b0;
    end else begin
      realign_valid <= realign_load;
    end
  end

  always_ff @(posedge core_clk) begin
    realign_second <= second_match;
    realign_place <= first_half ? new_place : open_place;
  end

  rsq_clock_gate u_realign_gate (
    .clk         (core_clk),
    .enable      (realign_load),
    .test_enable (scan_en),
    .gated_clk   (realign_clk)
  );

  always_ff @(posedge realign_clk) begin
    realign_data <= in_data;
  end

  assign write_valid = realign_write || (beat_write && !realign_load);
  assign write_second = realign_write ? realign_second : second_match;
  assign write_place = realign_write ? realign_place : (first_half ? new_place : open_place);
  assign write_data = ({BEAT_W{realign_write}} & realign_data) | ({BEAT_W{!realign_write}} & in_data);

  // DROP EVENTS
  // A beat can add a framing error of its own in the cycle that a kept first half fails, so
  // framing events queue for one cycle. Events are never more than one a beat, so the queue
  // holds at most one.
  logic [1:0] framing_events;
  logic [1:0] framing_pending;
  logic [1:0] framing_total;

  assign framing_events = 2'((first_half && !breach && in_idle) || orphan) + 2'(fail_valid);
  assign framing_total = framing_pending + framing_events;
  assign arrival_lost = first_half && !breach && !in_idle && link_on && lost;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      framing_pending <= '0;
      drop_disabled <= 1'b0;
      drop_credit <= 1'b0;
      drop_framing <= 1'b0;
    end else begin
      framing_pending <= (framing_total != '0) ? framing_total - 2'd1 : 2'd0;
      drop_disabled <= first_half && !breach && !in_idle && !link_on;
      drop_credit <= first_half && breach;
      drop_framing <= framing_total != '0;
    end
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

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !write_valid || write_second != phase);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(second_match && open_keep && !realign_valid && phase));
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    framing_pending < 2'd2);

  // The register drops only the first half of a failed cell, and never writes beside a direct beat.
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(realign_valid && !realign_write) || fail_valid);
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(realign_write && beat_write && !realign_load));
`endif

endmodule
