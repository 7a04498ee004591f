module cdc_assert_stage (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       request,
  input  logic       data_in,
  output logic       pin_out,
  output logic       seen_out
);

  logic rst_a_n, rst_b_n;

  fib_reset_synchronizer reset_a (.clk(clk_a), .async_rst_n(reset_n), .rst_n(rst_a_n));
  fib_reset_synchronizer reset_b (.clk(clk_b), .async_rst_n(reset_n), .rst_n(rst_b_n));

  logic held;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) held <= 1'b0;
    else held <= request;

  // the request clears the pin register at once and reaches the rest of
  // clk_b through a synchronizer that samples the reset itself
  logic pin_reset_n;

  fib_reset_synchronizer pin_sync (.clk(clk_b), .async_rst_n(rst_b_n && !held), .rst_n(pin_reset_n));

  always_ff @(posedge clk_b or negedge pin_reset_n)
    if (!pin_reset_n) pin_out <= 1'b1;
    else pin_out <= data_in;

  logic [1:0] stages;

  always_ff @(posedge clk_b) stages <= {stages[0], !pin_reset_n};

  assign seen_out = stages[1];

endmodule
