module rsq_safe_time_probe
  import rsq_model_pkg::*;
  import rsq_latency_pkg::*;
(
  input  logic             core_clk,
  input  logic [15:0]      safe_time,
  input  logic             safe_valid,
  input  logic [15:0][9:0] offset,
  input  logic [15:0]      link_member,      // the link is in the minimum
  input  logic [15:0]      link_valid,       // the link has a time
  input  logic [15:0]      link_enable
);

  localparam int HISTORY = 8;

  // Index 0 is the cycle that has just ended, 1 the one before, and so on.
  logic [15:0] target [HISTORY];        // safe time plus the least offset
  bit          steady [HISTORY];        // no reason for the safe time to hold
  logic [15:0] seen_time [HISTORY];
  bit          seen_valid [HISTORY];
  logic [15:0] member_history [3];
  bit          enabled_without_time [3];

  int          late;
  logic [15:0] late_time [$];
  bit          late_valid [$];

  initial begin
    if (!$value$plusargs("late_safe_time=%d", late)) begin
      late = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      seen_valid[i] = 0;
      steady[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      member_history[i] = '0;
      enabled_without_time[i] = 1;
    end
  end

  always @(posedge core_clk) begin
    logic [9:0] least;
    int lag;

    least = offset[0];
    for (int l = 1; l < 16; l++) begin
      if (offset[l] < least) begin
        least = offset[l];
      end
    end
    for (int i = HISTORY - 1; i > 0; i--) begin
      target[i] = target[i-1];
      steady[i] = steady[i-1];
      seen_time[i] = seen_time[i-1];
      seen_valid[i] = seen_valid[i-1];
    end
    for (int i = 2; i > 0; i--) begin
      member_history[i] = member_history[i-1];
      enabled_without_time[i] = enabled_without_time[i-1];
    end
    member_history[0] = link_member;
    enabled_without_time[0] = (link_enable & ~link_valid) != '0;
    target[0] = safe_time + 16'(least);

    // The safe time holds by rule while a link joins the minimum, while an enabled link has no time
    // yet and while no link is in the minimum. Each flag reaches the update a cycle or two later.
    steady[0] = member_history[0] == member_history[1] && member_history[1] == member_history[2]
                && member_history[0] != '0
                && !enabled_without_time[0] && !enabled_without_time[1] && !enabled_without_time[2];

    // A bad case of the self-test sees the safe time some cycles late.
    late_time.push_back(safe_time);
    late_valid.push_back(safe_valid);
    if (late_time.size() > late) begin
      seen_time[0] = late_time.pop_front();
      seen_valid[0] = late_valid.pop_front();
    end else begin
      seen_valid[0] = 0;
    end

    if (seen_valid[0] && seen_valid[1] && seen_valid[2] && steady[1]) begin
      if (seen_time[0] == target[1]) begin
        if (seen_time[0] != seen_time[1]) begin
          safe_updates++;
          if (safe_update_worst < 1) begin
            safe_update_worst = 1;
          end
        end
      end else begin
        lag = 0;
        for (int j = 2; j < HISTORY && lag == 0; j++) begin
          if (target[j] == seen_time[0]) begin
            lag = j;
          end
        end
        safe_updates++;
        if (lag == 0) begin
          bench_error($sformatf("latency: the safe time is %0d where the offsets of the cycle before gave %0d, and none of the last %0d cycles gave it",
                                seen_time[0], target[1], HISTORY - 1));
        end else begin
          if (lag > safe_update_worst) begin
            safe_update_worst = lag;
          end
          bench_error($sformatf("latency: the safe time reached %0d, %0d cycles after the offsets gave it, over the %0d allowed",
                                seen_time[0], lag, SAFE_UPDATE_LIMIT));
        end
      end
    end
  end

endmodule
