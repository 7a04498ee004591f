module cdc_single_flop (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       data_in,
  output logic [3:0] count
);

  // one stage only, and it steers a counter at once
  logic flag, seen;

  always_ff @(posedge clk_a) flag <= data_in;
  always_ff @(posedge clk_b) seen <= flag;

  always_ff @(posedge clk_b)
    if (seen) count <= count + 1'b1;

endmodule
