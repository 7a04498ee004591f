module cdc_foreign_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic data_in,
  input  logic clear,
  output logic data_out
);

  // a register of clk_a resets clk_b logic directly
  logic clear_a;

  always_ff @(posedge clk_a) clear_a <= clear;

  always_ff @(posedge clk_b or posedge clear_a)
    if (clear_a) data_out <= 1'b0;
    else data_out <= data_in;

endmodule
