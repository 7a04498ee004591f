module fib_ecmp_pair_tables
  import fib_pkg::*;
(
  input  logic         clk,
  input  logic         clk2x,

  input  logic         rd_en_a,
  input  logic [8:0]   rd_addr_a,
  output logic [143:0] group_rd_data_a,
  output logic [71:0]  live_rd_data_a,

  input  logic         rd_en_b,
  input  logic [8:0]   rd_addr_b,
  output logic [143:0] group_rd_data_b,
  output logic [71:0]  live_rd_data_b,

  input  logic         tw_en,
  input  logic [3:0]   tw_table,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0]  tw_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [143:0] tw_data
);

  // live-mask writes come from the manager only, under a code outside table_t
  localparam logic [3:0] TABLE_LIVE = 4'd9;

  fib_mem_2r1w #(.DEPTH(512), .WIDTH(144)) group_table (
    .clk       (clk),
    .clk2x     (clk2x),
    .rd_en_a   (rd_en_a),
    .rd_addr_a (rd_addr_a),
    .rd_data_a (group_rd_data_a),
    .rd_en_b   (rd_en_b),
    .rd_addr_b (rd_addr_b),
    .rd_data_b (group_rd_data_b),
    .wr_en     (tw_en && tw_table == TABLE_GROUP),
    .wr_addr   (tw_addr[8:0]),
    .wr_data   (tw_data)
  );

  fib_mem_2r1w #(.DEPTH(512), .WIDTH(72)) live_table (
    .clk       (clk),
    .clk2x     (clk2x),
    .rd_en_a   (rd_en_a),
    .rd_addr_a (rd_addr_a),
    .rd_data_a (live_rd_data_a),
    .rd_en_b   (rd_en_b),
    .rd_addr_b (rd_addr_b),
    .rd_data_b (live_rd_data_b),
    .wr_en     (tw_en && tw_table == TABLE_LIVE),
    .wr_addr   (tw_addr[8:0]),
    .wr_data   (tw_data[71:0])
  );

endmodule
