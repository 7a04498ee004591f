module fib_sram_2r1w_model #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 72,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // the macro has one clock, clk2x is in the port list for the fpga wrapper
  input  logic                     clk2x,
  /* verilator lint_on UNUSEDSIGNAL */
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

  logic [WIDTH-1:0] storage [DEPTH];

  // contents start cleared, as the fpga blocks do
  initial begin
    for (int i = 0; i < DEPTH; i++) storage[i] = '0;
  end

  logic             valid_a;
  logic             valid_b;
  logic             ready_a;
  logic             ready_b;
  logic [WIDTH-1:0] word_a;
  logic [WIDTH-1:0] word_b;
  logic [WIDTH-1:0] held_a;
  logic [WIDTH-1:0] held_b;
  logic [WIDTH-1:0] data_a = '0;
  logic [WIDTH-1:0] data_b = '0;

  // the array is read before the write of the same edge lands
  always_ff @(posedge clk) begin
    if (rd_en_a) word_a <= storage[rd_addr_a];
    if (rd_en_b) word_b <= storage[rd_addr_b];
    valid_a <= rd_en_a;
    valid_b <= rd_en_b;

    if (valid_a) held_a <= word_a;
    if (valid_b) held_b <= word_b;
    ready_a <= valid_a;
    ready_b <= valid_b;

    if (ready_a) data_a <= held_a;
    if (ready_b) data_b <= held_b;

    if (wr_en) storage[wr_addr] <= wr_data;
  end

  assign rd_data_a = data_a;
  assign rd_data_b = data_b;

endmodule
