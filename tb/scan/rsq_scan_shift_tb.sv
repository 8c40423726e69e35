`timescale 1ns/1ps

module rsq_scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 4096,
  parameter int CHECKED_BITS = 64
);

  localparam real PERIOD = 10.0;    // 100 MHz shift
  localparam int REPORT_LIMIT = 3;

  logic shift_clk = 1'b0;

  always #(PERIOD / 2.0) shift_clk = ~shift_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN TABLE
  // One line a chain: scan port bit, length in flops, and 1 when the path inverts.
  int port [CHAINS];
  int length [CHAINS];
  int inverted [CHAINS];
  bit history [CHAINS][CYCLES+1];
  int early [CHAINS];
  int mismatches [CHAINS];
  int matched [CHAINS];
  logic [30:0] lfsr [CHAINS];

  task automatic read_table();
    string file_name;
    int file;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SHIFT chain table not given");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SHIFT chain table %s cannot be opened", file_name);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", port[chain], length[chain], inverted[chain]) != 3) begin
        $display("SHIFT chain table %s ends at line %0d", file_name, chain + 1);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // Each chain gets its own sequence, so that crossed chains are told apart. Only the bits that
  // come out within the run are random. The rest are zero, which keeps the flops still and the
  // run short.
  function automatic bit next_bit(input int chain, input int cycle);
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    return cycle < CHECKED_BITS ? lfsr[chain][0] : 1'b0;
  endfunction

  // SHIFT
  // After n rising edges a chain of length L shows at its output the bit that went in before edge
  // n - L + 1, and nothing known before that.
  initial begin
    logic observed;
    logic expected;

    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'((chain + 1) * 32'h9e37_79b9) | 31'd1;
      repeat (64) void'(next_bit(chain, CYCLES));
      early[chain] = 0;
      mismatches[chain] = 0;
      matched[chain] = 0;
      history[chain][0] = next_bit(chain, 0);
      scan_in[port[chain]] = history[chain][0];
    end

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[port[chain]];
        if (cycle < length[chain]) begin
          if (!$isunknown(observed)) begin
            early[chain]++;
            if (early[chain] <= REPORT_LIMIT) begin
              $display("SHIFT chain %0d shows a known bit after %0d shifts, before its length %0d",
                       port[chain], cycle, length[chain]);
            end
          end
        end else if (cycle < length[chain] + CHECKED_BITS) begin
          expected = history[chain][cycle - length[chain]] ^ inverted[chain][0];
          if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("SHIFT chain %0d mismatch after %0d shifts: scan_out[%0d] is %b, expected %b",
                       port[chain], cycle, port[chain], observed, expected);
            end
          end else begin
            matched[chain]++;
          end
        end
        history[chain][cycle] = next_bit(chain, cycle);
        scan_in[port[chain]] = history[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + CHECKED_BITS - 1 > CYCLES) begin
        $display("SHIFT chain %0d of length %0d is longer than the shift", port[chain], length[chain]);
      end else if (early[chain] == 0 && mismatches[chain] == 0) begin
        $display("SHIFT chain %0d passed: %0d bits after %0d shifts", port[chain], matched[chain], length[chain]);
      end else begin
        $display("SHIFT chain %0d failed: %0d bits known early, %0d of %0d bits wrong", port[chain],
                 early[chain], mismatches[chain], CHECKED_BITS);
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
