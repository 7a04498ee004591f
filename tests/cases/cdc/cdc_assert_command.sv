module cdc_assert_command (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       soft_reset,
  input  logic       start,
  output logic [5:0] write_pointer
);

  logic rst_a_n, link_reset, rst_b_n;

  fib_reset_synchronizer reset_a (.clk(clk_a), .async_rst_n(reset_n), .rst_n(rst_a_n));

  fib_synchronizer link_sync (.clk(clk_b), .rst_n(1'b1), .data_in(!rst_a_n), .data_out(link_reset));

  // command side reset from a register of the other clock
  logic hold;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) hold <= 1'b0;
    else hold <= soft_reset;

  fib_reset_synchronizer command_sync (.clk(clk_b), .async_rst_n(reset_n && !hold), .rst_n(rst_b_n));

  logic command_reset;

  assign command_reset = link_reset || !rst_b_n;

  // the controller state restarts, the pointer it steps does not
  logic running;

  always_ff @(posedge clk_b or posedge command_reset)
    if (command_reset) running <= 1'b0;
    else if (start) running <= 1'b1;

  always_ff @(posedge clk_b or posedge link_reset)
    if (link_reset) write_pointer <= '0;
    else if (running) write_pointer <= write_pointer + 1'b1;

endmodule
