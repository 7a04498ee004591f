module cdc_assert_hold (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        reset_n,
  input  logic        clean,
  input  logic        frame_end,
  output logic [15:0] seq
);

  logic rst_a_n, rst_b_n;

  fib_reset_synchronizer reset_a (.clk(clk_a), .async_rst_n(reset_n), .rst_n(rst_a_n));
  fib_reset_synchronizer reset_b (.clk(clk_b), .async_rst_n(reset_n), .rst_n(rst_b_n));

  // hold of the receive side from the other clock
  logic allowed;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) allowed <= 1'b0;
    else allowed <= clean;

  logic hold_n, accept_reset_n;

  assign hold_n = rst_b_n && allowed;

  fib_reset_synchronizer hold_sync (.clk(clk_b), .async_rst_n(hold_n), .rst_n(accept_reset_n));

  // the hold clears accept, but seq is kept across it
  logic accept;

  always_ff @(posedge clk_b or negedge accept_reset_n)
    if (!accept_reset_n) accept <= 1'b0;
    else accept <= frame_end;

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) seq <= '0;
    else if (accept) seq <= seq + 1'b1;

endmodule
