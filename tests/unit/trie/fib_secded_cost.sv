// decoder alone, between registers, with the 53 data bits that the walk uses
module fib_secded_cost (
  input  logic        clk,
  input  logic [71:0] word_in,
  output logic [54:0] decoded
);

  logic [71:0] word;
  logic [63:0] data;
  logic        corrected;
  logic        uncorrectable;

  always_ff @(posedge clk) word <= word_in;

  fib_secded_decoder decoder (
    .word          (word),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always_ff @(posedge clk) decoded <= {corrected, uncorrectable, data[63:11]};

endmodule
