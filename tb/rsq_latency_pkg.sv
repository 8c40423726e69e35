package rsq_latency_pkg;

  import rsq_model_pkg::*;
  import rsq_bench_pkg::*;

  // FIXED LATENCIES
  localparam int RELEASE_LIMIT = 6;       // select to the first beat on the east pins
  localparam int SAFE_UPDATE_LIMIT = 1;   // offsets to the safe time that they give

  // WORST SEEN
  int release_worst;
  longint releases_timed;
  longint releases_untimed;
  int safe_update_worst;
  longint safe_updates;

  class rsq_latency_report extends rsq_report;
    function void finish();
      $display("latency: %0d bucket releases timed, %0d not timed, %0d safe-time updates checked",
               releases_timed, releases_untimed, safe_updates);
      if (releases_timed == 0) begin
        bench_error("latency: no bucket release could be timed from its select");
      end
      if (safe_updates == 0) begin
        bench_error("latency: the safe time never moved while valid");
      end
      $display("FIGURE release_first_beat_cycles %0d", release_worst);
      $display("FIGURE safe_update_cycles %0d", safe_update_worst);
    endfunction
  endclass

endpackage
