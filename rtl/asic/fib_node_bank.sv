module fib_node_bank
  import fib_pkg::*;
  import fib_trie_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk2x,

  input  logic                 tw_en,
  input  logic [3:0]           tw_table,
  input  logic [4:0]           tw_level,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0]          tw_addr,
  input  logic [143:0]         tw_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [16:2]          node_rd_en_a,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:2][9:0]     node_rd_addr_a,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:2][71:0]    node_rd_data_a,
  input  logic                 result_rd_en_a,
  input  logic [11:0]          result_rd_addr_a,
  output logic [17:0]          result_rd_data_a,

  input  logic [16:2]          node_rd_en_b,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:2][9:0]     node_rd_addr_b,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:2][71:0]    node_rd_data_b,
  input  logic                 result_rd_en_b,
  input  logic [11:0]          result_rd_addr_b,
  output logic [17:0]          result_rd_data_b
);

  // both pairs take the same write in the same cycle
  logic [16:2] node_wr_en;
  logic        result_wr_en;

  always_comb
    for (int level = 2; level <= 16; level++)
      node_wr_en[level] = tw_en && tw_table == TABLE_NODE && tw_level == 5'(level);

  assign result_wr_en = tw_en && tw_table == TABLE_RESULT;

  // node memories
  for (genvar level = 2; level <= 16; level++) begin : level_memory
    localparam int WIDTH = index_width(level);

    fib_mem_2r1w #(.DEPTH(node_depth(level)), .WIDTH(72)) node_memory (
      .clk       (clk),
      .clk2x     (clk2x),
      .rd_en_a   (node_rd_en_a[level]),
      .rd_addr_a (node_rd_addr_a[level][WIDTH - 1:0]),
      .rd_data_a (node_rd_data_a[level]),
      .rd_en_b   (node_rd_en_b[level]),
      .rd_addr_b (node_rd_addr_b[level][WIDTH - 1:0]),
      .rd_data_b (node_rd_data_b[level]),
      .wr_en     (node_wr_en[level]),
      .wr_addr   (tw_addr[WIDTH - 1:0]),
      .wr_data   (tw_data[71:0])
    );
  end

  // result array
  fib_mem_2r1w #(.DEPTH(RESULT_DEPTH), .WIDTH(18)) result_memory (
    .clk       (clk),
    .clk2x     (clk2x),
    .rd_en_a   (result_rd_en_a),
    .rd_addr_a (result_rd_addr_a),
    .rd_data_a (result_rd_data_a),
    .rd_en_b   (result_rd_en_b),
    .rd_addr_b (result_rd_addr_b),
    .rd_data_b (result_rd_data_b),
    .wr_en     (result_wr_en),
    .wr_addr   (tw_addr[11:0]),
    .wr_data   (tw_data[17:0])
  );

endmodule
