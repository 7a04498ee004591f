module fib_resolver_ooc
  import fib_pkg::*;
#(
  parameter bit ALL_FIELDS = 1'b0
) (
  input  logic             clk,
  input  logic             clk2x,
  input  logic             rst_n,

  input  logic             walk_valid,
  input  logic             walk_hit,
  input  logic [7:0]       walk_group,
  input  logic             walk_ecc_error,
  input  logic             walk_ecc_corrected,
  input  logic             walk_epoch,
  input  logic             walk_ipv6,
  input  logic [7:0]       walk_stamp,

  input  logic             pay_valid,
  input  logic [4:0][31:0] pay_fold,
  input  logic [31:0]      pay_seq,
  input  logic [31:0]      pay_tag,
  input  logic [2:0]       pay_source,

  input  logic             rd_en_b,
  input  logic [8:0]       rd_addr_b,
  output logic [143:0]     group_rd_data_b,
  output logic [71:0]      live_rd_data_b,

  input  logic             tw_en,
  input  logic [3:0]       tw_table,
  input  logic [12:0]      tw_addr,
  input  logic [143:0]     tw_data,

  output logic             res_valid,
  output result_t          res
);

  logic         group_rd_en;
  logic [8:0]   group_rd_addr;
  logic [143:0] group_rd_data, group_to_resolver;
  logic [71:0]  live_rd_data;

  fib_ecmp_pair_tables tables (
    .clk             (clk),
    .clk2x           (clk2x),
    .rd_en_a         (group_rd_en),
    .rd_addr_a       (group_rd_addr),
    .group_rd_data_a (group_rd_data),
    .live_rd_data_a  (live_rd_data),
    .rd_en_b         (rd_en_b),
    .rd_addr_b       (rd_addr_b),
    .group_rd_data_b (group_rd_data_b),
    .live_rd_data_b  (live_rd_data_b),
    .tw_en           (tw_en),
    .tw_table        (tw_table),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data)
  );

  // all fields selected, for the cost of the field-select logic
  always_comb begin
    group_to_resolver = group_rd_data;
    if (ALL_FIELDS) group_to_resolver[131:127] = 5'b11111;
  end

  fib_resolver #(.PIPE(0)) resolver (
    .clk                (clk),
    .clk2x              (clk2x),
    .rst_n              (rst_n),
    .walk_valid         (walk_valid),
    .walk_hit           (walk_hit),
    .walk_group         (walk_group),
    .walk_ecc_error     (walk_ecc_error),
    .walk_ecc_corrected (walk_ecc_corrected),
    .walk_epoch         (walk_epoch),
    .walk_ipv6          (walk_ipv6),
    .walk_stamp         (walk_stamp),
    .pay_valid          (pay_valid),
    .pay_fold           (pay_fold),
    .pay_seq            (pay_seq),
    .pay_tag            (pay_tag),
    .pay_source         (pay_source),
    .group_rd_en        (group_rd_en),
    .group_rd_addr      (group_rd_addr),
    .group_rd_data      (group_to_resolver),
    .live_rd_data       (live_rd_data),
    .tw_en              (tw_en),
    .tw_table           (tw_table),
    .tw_addr            (tw_addr),
    .tw_data            (tw_data),
    .res_valid          (res_valid),
    .res                (res)
  );

endmodule
