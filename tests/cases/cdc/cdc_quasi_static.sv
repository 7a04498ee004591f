module cdc_quasi_static (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       load,
  input  logic [1:0] data_in,
  output logic [7:0] count
);

  logic rst_a_n, rst_b_n;

  fib_reset_synchronizer reset_a (.clk(clk_a), .async_rst_n(reset_n), .rst_n(rst_a_n));
  fib_reset_synchronizer reset_b (.clk(clk_b), .async_rst_n(reset_n), .rst_n(rst_b_n));

  // step size, loaded on clk_a and used on clk_b as it stands
  logic [1:0] step;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) step <= 2'd1;
    else if (load) step <= data_in;

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) count <= '0;
    else count <= count + 8'(step);

endmodule
