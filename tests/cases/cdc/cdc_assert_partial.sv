module cdc_assert_partial (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       clean,
  input  logic [7:0] data_in,
  output logic [7:0] data_out,
  output logic       valid_out
);

  logic rst_a_n, rst_b_n;

  fib_reset_synchronizer reset_a (.clk(clk_a), .async_rst_n(reset_n), .rst_n(rst_a_n));
  fib_reset_synchronizer reset_b (.clk(clk_b), .async_rst_n(reset_n), .rst_n(rst_b_n));

  logic allowed;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) allowed <= 1'b0;
    else allowed <= clean;

  logic hold_reset_n;

  fib_reset_synchronizer hold_sync (.clk(clk_b), .async_rst_n(rst_b_n && allowed), .rst_n(hold_reset_n));

  // the hold clears the step, the word it loads has no reset
  logic step;

  always_ff @(posedge clk_b or negedge hold_reset_n)
    if (!hold_reset_n) step <= 1'b0;
    else step <= !step;

  always_ff @(posedge clk_b)
    if (step) data_out <= data_in;

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) valid_out <= 1'b0;
    else valid_out <= 1'b1;

endmodule
