module cdc_assert_board (
  input  logic        clk_b,
  input  logic        reset_n,
  input  logic        count_reset_n,
  input  logic        frame_end,
  output logic [15:0] seq
);

  // two board resets, and the one that clears accept does not clear seq
  logic rst_b_n, count_rst_n;

  fib_reset_synchronizer reset_b (.clk(clk_b), .async_rst_n(reset_n), .rst_n(rst_b_n));
  fib_reset_synchronizer count_reset (.clk(clk_b), .async_rst_n(count_reset_n), .rst_n(count_rst_n));

  logic accept;

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) accept <= 1'b0;
    else accept <= frame_end;

  always_ff @(posedge clk_b or negedge count_rst_n)
    if (!count_rst_n) seq <= '0;
    else if (accept) seq <= seq + 1'b1;

endmodule
