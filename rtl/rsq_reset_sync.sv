// Reset synchronizer: asserts at once, releases two clock edges after the pin rises.
module rsq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Kept, or synthesis merges the synchronizers of one reset pin into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan tests drive the reset tree straight from the pin.
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
