// Egress cell resequencer: link trackers, input FIFOs, steering and four slices.
module rsq_top
  import rsq_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // FABRIC LINK GROUPS
  input  logic         fab0_valid,
  input  logic [1:0]   fab0_link,
  input  logic         fab0_sop,
  input  logic         fab0_idle,
  input  logic [511:0] fab0_data,
  output logic [3:0]   fab0_credit,
  input  logic         fab1_valid,
  input  logic [1:0]   fab1_link,
  input  logic         fab1_sop,
  input  logic         fab1_idle,
  input  logic [511:0] fab1_data,
  output logic [3:0]   fab1_credit,
  input  logic         fab2_valid,
  input  logic [1:0]   fab2_link,
  input  logic         fab2_sop,
  input  logic         fab2_idle,
  input  logic [511:0] fab2_data,
  output logic [3:0]   fab2_credit,
  input  logic         fab3_valid,
  input  logic [1:0]   fab3_link,
  input  logic         fab3_sop,
  input  logic         fab3_idle,
  input  logic [511:0] fab3_data,
  output logic [3:0]   fab3_credit,

  // EGRESS PORTS
  output logic         egr0_valid,
  output logic         egr0_sop,
  output logic [511:0] egr0_data,
  input  logic         egr0_ready,
  output logic         egr1_valid,
  output logic         egr1_sop,
  output logic [511:0] egr1_data,
  input  logic         egr1_ready,
  output logic         egr2_valid,
  output logic         egr2_sop,
  output logic [511:0] egr2_data,
  input  logic         egr2_ready,
  output logic         egr3_valid,
  output logic         egr3_sop,
  output logic [511:0] egr3_data,
  input  logic         egr3_ready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

endmodule
