// One egress port: classify, payload store with ECC, bucket lists, release and egress.
module rsq_slice
  import rsq_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,     // synchronous, from the top's reset tree

  // STEERING INPUT
  input  logic         cell_valid,
  input  logic         cell_sop,
  input  logic [511:0] cell_data,

  // SAFE TIME
  input  logic [15:0]  safe_time,
  input  logic         safe_valid,
  output logic         flushing,

  // REGISTER BUS
  input  logic         rbus_req,
  input  logic         rbus_write,
  input  logic [4:0]   rbus_addr,
  input  logic [31:0]  rbus_wdata,
  output logic         rbus_ack,
  output logic [31:0]  rbus_rdata,

  // EGRESS
  output logic         egr_valid,
  output logic         egr_sop,
  output logic [511:0] egr_data,
  input  logic         egr_ready,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
