// Behavioural model of fakeram_256x128: one access a cycle, read data one cycle after the address.
`ifndef SYNTHESIS
// STORED-BIT FAULTS
// The testbench arms a fault by the value of a 64-bit word, since it cannot name a macro instance
// or a slot. Every word written with that value is stored with the armed bits inverted, in every
// copy of this model, so the same faults work on RTL and on netlists.
package fakeram_fault_pkg;

  localparam int FAULTS = 2048;

  int        faults_armed = 0;
  bit [63:0] fault_word [FAULTS];
  bit [63:0] fault_flip [FAULTS];

  function automatic bit [63:0] word_flip(logic [63:0] word);
    bit [63:0] flip;
    flip = '0;
    for (int index = 0; index < faults_armed && index < FAULTS; index++) begin
      if (word === fault_word[index]) begin
        flip |= fault_flip[index];
      end
    end
    return flip;
  endfunction

endpackage
`endif

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [255:0];

  function automatic logic [127:0] stored_flip(logic [127:0] word);
`ifndef SYNTHESIS
    if (fakeram_fault_pkg::faults_armed != 0) begin
      return {fakeram_fault_pkg::word_flip(word[127:64]), fakeram_fault_pkg::word_flip(word[63:0])};
    end
`endif
    return '0;
  endfunction

  // A write returns the old word, as the macro reads before it writes.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in ^ stored_flip(wd_in);
      end
    end
  end

endmodule
