module rsq_egress_sink
  import rsq_model_pkg::*;
  import rsq_bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         valid,
  input  logic         sop,
  input  logic [511:0] data,
  output logic         ready
);

  bit started;
  int reset_edges;
  bit held_valid;             // valid and not ready at the last edge
  logic held_sop;
  logic [511:0] held_data;
  bit second_due;             // a first half moved at the last edge
  bit have_first;
  logic [511:0] first_half;

  initial begin
    started = 0;
    reset_edges = 0;
    held_valid = 0;
    second_due = 0;
    have_first = 0;
    ready = 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      if (started && valid !== 1'b0) begin
        bench_error($sformatf("egress %0d valid is not low in core reset cycle %0d", PORT, reset_edges));
      end
      if (reset_edges >= 16) begin
        started = 1;
      end
      held_valid = 0;
      second_due = 0;
      have_first = 0;
    end else if (started) begin
      reset_edges = 0;

      // protocol
      if (valid !== 1'b0 && valid !== 1'b1) begin
        bench_error($sformatf("egress %0d valid is unknown", PORT));
      end
      if (held_valid && (valid !== 1'b1 || sop !== held_sop || data !== held_data)) begin
        bench_error($sformatf("egress %0d changed a beat that was not taken", PORT));
      end
      if (second_due && !(valid === 1'b1 && sop === 1'b0)) begin
        bench_error($sformatf("egress %0d did not offer the second half right after the first", PORT));
      end
      second_due = 0;

      // beat transfer
      if (valid === 1'b1 && ready) begin
        beats_moved[PORT]++;
        if (beat_log_on[PORT]) begin
          beat_log[PORT].push_back(cycle);
        end
        if (sop) begin
          if (have_first) begin
            bench_error($sformatf("egress %0d started a cell before the second half of the last", PORT));
          end
          first_half = data;
          have_first = 1;
          second_due = 1;
        end else begin
          if (!have_first) begin
            bench_error($sformatf("egress %0d moved a second half with no first half", PORT));
          end else begin
            model.deliver(PORT, first_half, data, cycle);
          end
          have_first = 0;
        end
      end
      held_valid = (valid === 1'b1) && !ready;
      held_sop = sop;
      held_data = data;
    end

    // ready for the next edge
    case (ready_mode[PORT])
      READY_LOW: ready <= 1'b0;
      READY_RANDOM: ready <= (int'($urandom_range(99)) < ready_percent[PORT]);
      default: ready <= 1'b1;
    endcase
  end

endmodule
