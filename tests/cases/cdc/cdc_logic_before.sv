module cdc_logic_before (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_b_n,
  input  logic [1:0] data_in,
  output logic       both_out
);

  logic [1:0] flags;

  always_ff @(posedge clk_a) flags <= data_in;

  // two source bits meet in a gate ahead of the first stage
  fib_synchronizer both_sync (.clk(clk_b), .rst_n(rst_b_n), .data_in(flags[0] & flags[1]), .data_out(both_out));

endmodule
