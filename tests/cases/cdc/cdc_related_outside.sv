module cdc_related_outside (
  input  logic       clk_core,
  input  logic       clk_core2x,
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // related clocks, but outside the memory wrappers and hit counters
  logic [7:0] word;

  always_ff @(posedge clk_core) word <= data_in;
  always_ff @(posedge clk_core2x) data_out <= word + 1'b1;

endmodule
