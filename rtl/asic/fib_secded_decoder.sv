module fib_secded_decoder
  import fib_pkg::*;
(
  input  logic [71:0] word,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  typedef logic [63:0][7:0] column_table_t;
  typedef logic [7:0][63:0] mask_table_t;

  function automatic column_table_t column_table();
    column_table_t columns;
    for (int i = 0; i < 64; i++)
      columns[i] = secded_column(i);
    return columns;
  endfunction

  function automatic mask_table_t mask_table();
    mask_table_t   masks;
    column_table_t columns;
    columns = column_table();
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 64; i++)
        masks[j][i] = columns[i][j];
    return masks;
  endfunction

  // syndromes of a data column or of a single check bit
  function automatic logic [255:0] correctable_table();
    logic [255:0]  table_bits;
    column_table_t columns;
    columns    = column_table();
    table_bits = '0;
    for (int i = 0; i < 64; i++)
      table_bits[columns[i]] = 1'b1;
    for (int j = 0; j < 8; j++)
      table_bits[1 << j] = 1'b1;
    return table_bits;
  endfunction

  localparam column_table_t COLUMN      = column_table();
  localparam mask_table_t   MASK        = mask_table();
  localparam logic [255:0]  CORRECTABLE = correctable_table();

  logic [7:0]  syndrome;
  logic [15:0] low;
  logic [15:0] high;
  logic [63:0] flip;

  always_comb
    for (int j = 0; j < 8; j++)
      syndrome[j] = word[64 + j] ^ (^(word[63:0] & MASK[j]));

  // nibble decodes shared by the 64 column matches
  always_comb
    for (int value = 0; value < 16; value++) begin
      low[value]  = syndrome[3:0] == 4'(value);
      high[value] = syndrome[7:4] == 4'(value);
    end

  always_comb
    for (int i = 0; i < 64; i++)
      flip[i] = low[COLUMN[i][3:0]] && high[COLUMN[i][7:4]];

  assign data          = word[63:0] ^ flip;
  assign corrected     = CORRECTABLE[syndrome];
  assign uncorrectable = syndrome != 8'h00 && !corrected;

endmodule
