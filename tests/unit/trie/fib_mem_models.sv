// asic view of the macros, bound to their behavioral models
module fib_mem_2r1w #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 72,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     clk2x,
  input  logic                     rd_en_a,
  input  logic [ADDRESS_WIDTH-1:0] rd_addr_a,
  output logic [WIDTH-1:0]         rd_data_a,
  input  logic                     rd_en_b,
  input  logic [ADDRESS_WIDTH-1:0] rd_addr_b,
  output logic [WIDTH-1:0]         rd_data_b,
  input  logic                     wr_en,
  input  logic [ADDRESS_WIDTH-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data
);

  fib_sram_2r1w_model #(.DEPTH(DEPTH), .WIDTH(WIDTH)) model (.*);

endmodule

module fib_mem_1r1w #(
  parameter int DEPTH = 4096,
  parameter int WIDTH = 2,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     rd_en,
  input  logic [ADDRESS_WIDTH-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data,
  input  logic                     wr_en,
  input  logic [ADDRESS_WIDTH-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data
);

  fib_sram_1r1w_model #(.DEPTH(DEPTH), .WIDTH(WIDTH)) model (.*);

endmodule
