// A register on each of the slices' scan paths at the top's scan pins. The scan pins sit on the
// north edge and the slices stack down to the south edge, so a register between each pin and its
// slice takes the wire down the die into a cycle of its own, apart from the pin's port budget.
// In shift mode each one adds one bit to its chain.
module rsq_scan_stage #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge core_clk) begin
    q <= d;
  end

endmodule
