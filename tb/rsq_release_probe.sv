module rsq_release_probe
  import rsq_model_pkg::*;
  import rsq_latency_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cell_valid,
  input  logic         cell_sop,
  input  logic [127:0] cell_header,      // cell_data[127:0]: timestamp and signature
  input  logic         safe_valid,
  input  logic         flushing,
  input  logic [15:0]  release_time,
  input  logic         egr_valid,
  input  logic         egr_sop,
  input  logic [127:0] egr_header,
  input  logic         egr_ready
);

  // R can reach the bucket of an append in flight by following the safe time, and the select of
  // that bucket then leaves R where it is. A release is timed only when its first cell was on the
  // slice pins this many cycles before R moved to it, so that the move was the select.
  localparam int ARRIVAL_MARGIN = 16;
  localparam int MOVES_KEPT = 64;

  typedef struct {
    logic [15:0] time_value;
    longint      cycle;
  } move_t;

  longint      cycle;
  longint      arrival [logic [63:0]];  // by signature, the cycle of the first half at the slice pins
  logic [15:0] arrival_time [logic [63:0]];
  move_t       moves [$];
  logic [15:0] last_release;
  longint      calm_since;              // safe time valid and no flush since this cycle, or -1
  longint      clean_since;             // ready high and the port seen idle since this cycle, or -1
  bit          have_last;
  logic [15:0] last_delivered;

  // A bad case of the self-test sees the egress port some cycles late.
  typedef struct {
    logic         valid;
    logic         sop;
    logic [127:0] header;
    logic         ready;
  } egress_t;

  int           late;
  egress_t      late_egress [$];
  egress_t      seen;
  logic         held;

  task automatic clear_state();
    arrival.delete();
    arrival_time.delete();
    moves.delete();
    calm_since = -1;
    clean_since = -1;
    have_last = 0;
    held = 0;
  endtask

  initial begin
    if (!$value$plusargs("late_first_beat=%d", late)) begin
      late = 0;
    end
    cycle = 0;
    last_release = '0;
    clear_state();
  end

  always @(posedge core_clk) begin
    logic [63:0] signature;
    logic [15:0] bucket_time;
    move_t move;
    bit found;

    cycle++;
    seen.valid = egr_valid;
    seen.sop = egr_sop;
    seen.header = egr_header;
    seen.ready = egr_ready;
    late_egress.push_back(seen);
    if (late_egress.size() > late) begin
      seen = late_egress.pop_front();
    end else begin
      seen.valid = 1'b0;
      seen.ready = 1'b0;
    end

    if (!core_rst_n) begin
      clear_state();
      last_release = release_time;
    end else begin
      // arrivals and moves of R
      if (cell_valid === 1'b1 && cell_sop === 1'b1) begin
        arrival[cell_header[127:64]] = cycle;
        arrival_time[cell_header[127:64]] = cell_header[15:0];
      end
      if (release_time != last_release) begin
        move.time_value = release_time;
        move.cycle = cycle;
        moves.push_back(move);
        if (moves.size() > MOVES_KEPT) begin
          void'(moves.pop_front());
        end
        last_release = release_time;
      end

      // conditions of the specification's figure
      if (safe_valid !== 1'b1 || flushing !== 1'b0) begin
        calm_since = -1;
      end else if (calm_since < 0) begin
        calm_since = cycle;
      end
      if (seen.ready !== 1'b1) begin
        clean_since = -1;
      end else if (clean_since < 0 && seen.valid !== 1'b1) begin
        clean_since = cycle;
      end

      // first cycle of a first half on the east pins
      if (seen.valid === 1'b1 && seen.sop === 1'b1 && !held) begin
        signature = seen.header[127:64];
        bucket_time = arrival_time.exists(signature) ? arrival_time[signature] : seen.header[15:0];
        if (!have_last || bucket_time != last_delivered) begin
          found = 0;
          while (moves.size() != 0 && time_difference(moves[0].time_value, bucket_time) <= 0 && !found) begin
            move = moves.pop_front();
            found = move.time_value == bucket_time;
          end
          if (found && arrival.exists(signature) && arrival[signature] <= move.cycle - ARRIVAL_MARGIN
              && calm_since >= 0 && calm_since < move.cycle && clean_since >= 0 && clean_since < move.cycle) begin
            int latency;
            latency = int'(cycle - move.cycle + 1);
            releases_timed++;
            if (latency > release_worst) begin
              release_worst = latency;
            end
            if (latency > RELEASE_LIMIT) begin
              bench_error($sformatf("latency: port %0d moved the first beat of bucket %0d to the east pins %0d cycles after its select, over the %0d allowed",
                                    PORT, bucket_time, latency, RELEASE_LIMIT));
            end
          end else begin
            releases_untimed++;
          end
        end
        have_last = 1;
        last_delivered = bucket_time;
        arrival.delete(signature);
        arrival_time.delete(signature);
      end
      held = seen.valid === 1'b1 && seen.ready !== 1'b1;
    end
  end

endmodule
