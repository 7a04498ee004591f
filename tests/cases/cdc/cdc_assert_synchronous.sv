module cdc_assert_synchronous (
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

  // the hold is taken into clk_b first, so it is asserted on a clk_b edge
  logic allowed_seen, hold_reset;

  fib_synchronizer hold_sync (.clk(clk_b), .rst_n(rst_b_n), .data_in(allowed), .data_out(allowed_seen));

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) hold_reset <= 1'b1;
    else hold_reset <= !allowed_seen;

  logic accept;

  always_ff @(posedge clk_b or posedge hold_reset)
    if (hold_reset) accept <= 1'b0;
    else accept <= frame_end;

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) seq <= '0;
    else if (accept) seq <= seq + 1'b1;

endmodule
