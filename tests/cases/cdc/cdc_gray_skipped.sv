module cdc_gray_skipped (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       advance,
  input  logic       flush,
  output logic [3:0] seen
);

  logic rst_a_n, rst_b_n;

  fib_reset_synchronizer reset_a (.clk(clk_a), .async_rst_n(reset_n), .rst_n(rst_a_n));
  fib_reset_synchronizer reset_b (.clk(clk_b), .async_rst_n(reset_n), .rst_n(rst_b_n));

  // every second bit folded in, which is not a gray code
  logic [3:0] position, code;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) begin
      position <= '0;
      code     <= '0;
    end else if (flush) begin
      position <= '0;
      code     <= '0;
    end else begin
      if (advance) position <= position + 1'b1;
      code <= position ^ (position >> 2);
    end

  fib_synchronizer #(.WIDTH(4)) code_sync (.clk(clk_b), .rst_n(rst_b_n), .data_in(code), .data_out(seen));

endmodule
