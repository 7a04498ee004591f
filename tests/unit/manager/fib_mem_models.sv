// asic view of the 1r1w macro, bound to its behavioral model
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
