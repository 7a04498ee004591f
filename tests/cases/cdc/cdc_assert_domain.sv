module cdc_assert_domain (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       soft_reset,
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  logic rst_a_n, rst_b_n;

  fib_reset_synchronizer reset_a (.clk(clk_a), .async_rst_n(reset_n), .rst_n(rst_a_n));

  // soft reset of the whole clk_b domain from a clk_a register
  logic hold;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) hold <= 1'b0;
    else hold <= soft_reset;

  fib_reset_synchronizer reset_b (.clk(clk_b), .async_rst_n(reset_n && !hold), .rst_n(rst_b_n));

  logic step;

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) step <= 1'b0;
    else step <= !step;

  always_ff @(posedge clk_b)
    if (step) data_out <= data_in;

endmodule
