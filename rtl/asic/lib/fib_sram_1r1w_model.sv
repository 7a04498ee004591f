module fib_sram_1r1w_model #(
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

  logic [WIDTH-1:0] storage [DEPTH];

  // contents start cleared, as the fpga blocks do
  initial begin
    for (int i = 0; i < DEPTH; i++) storage[i] = '0;
  end

  logic             valid;
  logic             ready;
  logic [WIDTH-1:0] word;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] data = '0;

  // the array is read before the write of the same edge lands
  always_ff @(posedge clk) begin
    if (rd_en) word <= storage[rd_addr];
    valid <= rd_en;

    if (valid) held <= word;
    ready <= valid;

    if (ready) data <= held;

    if (wr_en) storage[wr_addr] <= wr_data;
  end

  assign rd_data = data;

endmodule
