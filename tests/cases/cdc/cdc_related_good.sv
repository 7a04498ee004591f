module cdc_related_good (
  input  logic        clk_core,
  input  logic        clk_core2x,
  input  logic        read_a,
  input  logic        read_b,
  input  logic [8:0]  address_a,
  input  logic [8:0]  address_b,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  output logic [35:0] data_a,
  output logic [35:0] data_b
);

  fib_mem_2r1w #(.DEPTH(512), .WIDTH(36)) memory (
    .clk(clk_core), .clk2x(clk_core2x),
    .rd_en_a(read_a), .rd_addr_a(address_a), .rd_data_a(data_a),
    .rd_en_b(read_b), .rd_addr_b(address_b), .rd_data_b(data_b),
    .wr_en(write), .wr_addr(write_address), .wr_data(write_data)
  );

endmodule
