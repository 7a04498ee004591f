module fib_sram_2r1w_model #(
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

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] first_a;
  logic [WIDTH-1:0] first_b;
  logic [WIDTH-1:0] second_a;
  logic [WIDTH-1:0] second_b;
  logic [1:0]       valid_a;
  logic [1:0]       valid_b;

  // deliberately wrong: a read that meets a write to its address returns the new word
  always_ff @(posedge clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
    first_a <= (wr_en && wr_addr == rd_addr_a) ? wr_data : memory[rd_addr_a];
    first_b <= (wr_en && wr_addr == rd_addr_b) ? wr_data : memory[rd_addr_b];
    valid_a <= {valid_a[0], rd_en_a};
    valid_b <= {valid_b[0], rd_en_b};
    second_a <= first_a;
    second_b <= first_b;
    if (valid_a[1]) rd_data_a <= second_a;
    if (valid_b[1]) rd_data_b <= second_b;
  end

endmodule
