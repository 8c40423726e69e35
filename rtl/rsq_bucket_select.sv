// Enqueue bucket select and late flag, registered beside the pointer macros.
module rsq_bucket_select
  import rsq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                store,
  input  logic                late,
  input  logic [BUCKET_W-1:0] cell_bucket,
  input  logic [BUCKET_W-1:0] safe_bucket,   // unused while late cells are dropped
  output logic                append,
  output logic [BUCKET_W-1:0] bucket,
  output logic                late_flag
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append <= 1'b0;
      late_flag <= 1'b0;
    end else begin
      append <= store;
      late_flag <= late;
    end
  end

  always_ff @(posedge clk) begin
    bucket <= cell_bucket;
  end

endmodule
