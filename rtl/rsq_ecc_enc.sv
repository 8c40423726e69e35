// SECDED check-bit encoder for a row of equal data words.
module rsq_ecc_enc #(
  parameter int DATA_W = 64,
  parameter int CHECK_W = 8,
  parameter int WORDS = 8
) (
  input  logic [WORDS*DATA_W-1:0]  data,
  output logic [WORDS*CHECK_W-1:0] check
);

  // CODE
  // Hsiao code: every data column has odd weight of three or more, and the check columns weight one.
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

  // Row r holds the data bits that check bit r covers.
  function automatic logic [CHECK_W*DATA_W-1:0] row_masks();
    logic [DATA_W*CHECK_W-1:0] table_bits;
    logic [CHECK_W*DATA_W-1:0] masks;
    table_bits = columns();
    for (int index = 0; index < DATA_W; index++) begin
      for (int row = 0; row < CHECK_W; row++) begin
        masks[row*DATA_W + index] = table_bits[index*CHECK_W + row];
      end
    end
    return masks;
  endfunction

  localparam logic [CHECK_W*DATA_W-1:0] ROW_MASK = row_masks();

  // CHECK BITS
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    for (genvar row = 0; row < CHECK_W; row++) begin : g_row
      assign check[word*CHECK_W + row] = ^(data[word*DATA_W +: DATA_W] & ROW_MASK[row*DATA_W +: DATA_W]);
    end
  end

endmodule
