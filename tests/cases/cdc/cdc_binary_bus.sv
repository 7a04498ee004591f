module cdc_binary_bus (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  output logic [3:0] count_out
);

  logic [3:0] count;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) count <= '0;
    else count <= count + 1'b1;

  fib_synchronizer #(.WIDTH(4)) count_sync (.clk(clk_b), .rst_n(rst_b_n), .data_in(count), .data_out(count_out));

endmodule
