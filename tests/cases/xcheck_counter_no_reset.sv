// Event counter whose reset has been removed, which the reset check must reject.
// expect: rbus_rdata of the read of 0x02 is
module rsq_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_in,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= {31'd0, event_in};
    end else if (event_in && count != 32'hffff_ffff) begin
      count <= count + 32'd1;
    end
  end

endmodule
