module cdc_assert_cleared (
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

  logic allowed;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) allowed <= 1'b0;
    else allowed <= clean;

  logic hold_reset_n;

  fib_reset_synchronizer hold_sync (.clk(clk_b), .async_rst_n(rst_b_n && allowed), .rst_n(hold_reset_n));

  // the hold clears seq as well, so nothing that accept steps is kept
  logic accept;

  always_ff @(posedge clk_b or negedge hold_reset_n)
    if (!hold_reset_n) accept <= 1'b0;
    else accept <= frame_end;

  always_ff @(posedge clk_b or negedge hold_reset_n)
    if (!hold_reset_n) seq <= '0;
    else if (accept) seq <= seq + 1'b1;

endmodule
