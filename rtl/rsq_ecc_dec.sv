// SECDED decoder: corrects a single-bit error per word and flags double-bit errors.
module rsq_ecc_dec #(
  parameter int DATA_W = 64,
  parameter int CHECK_W = 8,
  parameter int WORDS = 8
) (
  input  logic [WORDS*DATA_W-1:0]  data,
  input  logic [WORDS*CHECK_W-1:0] check,
  output logic [WORDS*DATA_W-1:0]  corrected,
  output logic [WORDS-1:0]         single_error,
  output logic [WORDS-1:0]         double_error
);

  // CODE
  // Same column order as the encoder.
  function automatic int ones(input int value);
    int count;
    count = 0;
    for (int position = 0; position < CHECK_W; position++) begin
      count += (value >> position) & 1;
    end
    return count;
  endfunction

  function automatic logic [DATA_W*CHECK_W-1:0] columns();
    logic [DATA_W*CHECK_W-1:0] table_bits;
    int found;
    table_bits = '0;
    found = 0;
    for (int weight = 3; weight <= CHECK_W; weight += 2) begin
      for (int pattern = 0; pattern < (1 << CHECK_W); pattern++) begin
        if (found < DATA_W && ones(pattern) == weight) begin
          for (int row = 0; row < CHECK_W; row++) begin
            table_bits[found*CHECK_W + row] = pattern[row];
          end
          found++;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [DATA_W*CHECK_W-1:0] COLUMN = columns();

  logic [WORDS*CHECK_W-1:0] expected;

  rsq_ecc_enc #(
    .DATA_W  (DATA_W),
    .CHECK_W (CHECK_W),
    .WORDS   (WORDS)
  ) u_expected (
    .data  (data),
    .check (expected)
  );

  // SYNDROME AND CORRECTION
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [CHECK_W-1:0] syndrome;

    assign syndrome = check[word*CHECK_W +: CHECK_W] ^ expected[word*CHECK_W +: CHECK_W];

    for (genvar index = 0; index < DATA_W; index++) begin : g_bit
      assign corrected[word*DATA_W + index] = data[word*DATA_W + index] ^ (syndrome == COLUMN[index*CHECK_W +: CHECK_W]);
    end

    assign single_error[word] = ^syndrome;
    assign double_error[word] = |syndrome && !(^syndrome);
  end

endmodule
