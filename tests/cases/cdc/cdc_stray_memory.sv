module cdc_stray_memory (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       write,
  input  logic [3:0] write_address,
  input  logic [7:0] write_data,
  input  logic [3:0] read_address,
  output logic [7:0] read_data
);

  // written on one clock and read on the other with no pointers between them
  logic [7:0] storage [16];

  always_ff @(posedge clk_a)
    if (write) storage[write_address] <= write_data;

  always_ff @(posedge clk_b) read_data <= storage[read_address];

endmodule
