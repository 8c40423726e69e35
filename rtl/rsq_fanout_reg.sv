// One copy of a register that drives a wide bus. Synthesis keeps each copy as a module of its own,
// so that equal copies are not merged and each drives only its own part of the bus.
module rsq_fanout_reg (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
