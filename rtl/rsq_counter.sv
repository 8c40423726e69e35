// Saturating 32-bit event counter, cleared by a register write.
module rsq_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_in,
  output logic [31:0] count
);

  // An event in the cycle of the clear is counted after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {31'd0, event_in};
    end else if (event_in && count != 32'hffff_ffff) begin
      count <= count + 32'd1;
    end
  end

endmodule
