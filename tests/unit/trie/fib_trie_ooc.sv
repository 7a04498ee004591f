module fib_trie_ooc
  import fib_pkg::*;
  import fib_trie_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk2x,
  input  logic                  rst_n,

  input  logic                  port_valid,
  input  key_t                  port_key,
  input  logic                  test_valid,
  input  key_t                  test_key,
  input  logic                  epoch,
  input  logic [1:0][1:0][63:0] root,

  input  logic                  tw_en,
  input  logic [3:0]            tw_table,
  input  logic [4:0]            tw_level,
  input  logic [12:0]           tw_addr,
  input  logic [143:0]          tw_data,

  // the other pipe of the pair
  input  logic [16:2]           node_rd_en_b,
  input  logic [16:2][9:0]      node_rd_addr_b,
  input  logic                  result_rd_en_b,
  input  logic [11:0]           result_rd_addr_b,

  output logic [71:0]           fold
);

  // every path starts and ends in a flip-flop
  logic                  port_valid_q;
  key_t                  port_key_q;
  logic                  test_valid_q;
  key_t                  test_key_q;
  logic                  epoch_q;
  logic [1:0][1:0][63:0] root_q;
  logic                  tw_en_q;
  logic [3:0]            tw_table_q;
  logic [4:0]            tw_level_q;
  logic [12:0]           tw_addr_q;
  logic [143:0]          tw_data_q;
  logic [16:2]           node_rd_en_b_q;
  logic [16:2][9:0]      node_rd_addr_b_q;
  logic                  result_rd_en_b_q;
  logic [11:0]           result_rd_addr_b_q;
  logic [7:0]            stamp_count;

  always_ff @(posedge clk) begin
    port_valid_q       <= port_valid;
    port_key_q         <= port_key;
    test_valid_q       <= test_valid;
    test_key_q         <= test_key;
    epoch_q            <= epoch;
    root_q             <= root;
    tw_en_q            <= tw_en;
    tw_table_q         <= tw_table;
    tw_level_q         <= tw_level;
    tw_addr_q          <= tw_addr;
    tw_data_q          <= tw_data;
    node_rd_en_b_q     <= node_rd_en_b;
    node_rd_addr_b_q   <= node_rd_addr_b;
    result_rd_en_b_q   <= result_rd_en_b;
    result_rd_addr_b_q <= result_rd_addr_b;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stamp_count <= '0;
    else        stamp_count <= stamp_count + 1'b1;

  // pipe, bank and delay line
  logic [16:2]       node_rd_en;
  logic [16:2][9:0]  node_rd_addr;
  logic [16:2][71:0] node_rd_data;
  logic [16:2][71:0] node_rd_data_b;
  logic              result_rd_en;
  logic [11:0]       result_rd_addr;
  logic [17:0]       result_rd_data;
  logic [17:0]       result_rd_data_b;
  logic              delay_wr_en;
  payload_t          delay_wr_data;
  logic              delay_rd_en;
  payload_t          delay_rd_data;
  payload_t          delay_rd_data_b;

  logic              walk_valid_d, walk_hit_d, walk_ecc_error_d, walk_ecc_corrected_d;
  logic              walk_epoch_d, walk_ipv6_d, pay_valid_d, ecc_valid_d, ecc_double_d;
  logic [7:0]        walk_group_d, walk_stamp_d;
  logic [4:0][31:0]  pay_fold_d;
  logic [31:0]       pay_seq_d, pay_tag_d;
  logic [2:0]        pay_source_d;
  logic [4:0]        ecc_level_d;
  logic [11:0]       ecc_addr_d;
  logic              test_ready_d;

  fib_trie_pipe #(.PIPE(0)) pipe (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_valid         (port_valid_q),
    .port_key           (port_key_q),
    .test_valid         (test_valid_q),
    .test_key           (test_key_q),
    .test_ready         (test_ready_d),
    .epoch              (epoch_q),
    .root               (root_q),
    .stamp_count        (stamp_count),
    .node_rd_en         (node_rd_en),
    .node_rd_addr       (node_rd_addr),
    .node_rd_data       (node_rd_data),
    .result_rd_en       (result_rd_en),
    .result_rd_addr     (result_rd_addr),
    .result_rd_data     (result_rd_data),
    .delay_wr_en        (delay_wr_en),
    .delay_wr_data      (delay_wr_data),
    .delay_rd_en        (delay_rd_en),
    .delay_rd_data      (delay_rd_data),
    .walk_valid         (walk_valid_d),
    .walk_hit           (walk_hit_d),
    .walk_group         (walk_group_d),
    .walk_ecc_error     (walk_ecc_error_d),
    .walk_ecc_corrected (walk_ecc_corrected_d),
    .walk_epoch         (walk_epoch_d),
    .walk_ipv6          (walk_ipv6_d),
    .walk_stamp         (walk_stamp_d),
    .pay_valid          (pay_valid_d),
    .pay_fold           (pay_fold_d),
    .pay_seq            (pay_seq_d),
    .pay_tag            (pay_tag_d),
    .pay_source         (pay_source_d),
    .ecc_valid          (ecc_valid_d),
    .ecc_double         (ecc_double_d),
    .ecc_level          (ecc_level_d),
    .ecc_addr           (ecc_addr_d)
  );

  fib_node_bank bank (
    .clk              (clk),
    .clk2x            (clk2x),
    .tw_en            (tw_en_q),
    .tw_table         (tw_table_q),
    .tw_level         (tw_level_q),
    .tw_addr          (tw_addr_q),
    .tw_data          (tw_data_q),
    .node_rd_en_a     (node_rd_en),
    .node_rd_addr_a   (node_rd_addr),
    .node_rd_data_a   (node_rd_data),
    .result_rd_en_a   (result_rd_en),
    .result_rd_addr_a (result_rd_addr),
    .result_rd_data_a (result_rd_data),
    .node_rd_en_b     (node_rd_en_b_q),
    .node_rd_addr_b   (node_rd_addr_b_q),
    .node_rd_data_b   (node_rd_data_b),
    .result_rd_en_b   (result_rd_en_b_q),
    .result_rd_addr_b (result_rd_addr_b_q),
    .result_rd_data_b (result_rd_data_b)
  );

  // the odd pipe's payload slot carries a copy, so the line keeps its full width
  fib_key_delay delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_en_a   (delay_wr_en),
    .wr_data_a (delay_wr_data),
    .rd_en_a   (delay_rd_en),
    .rd_data_a (delay_rd_data),
    .wr_en_b   (delay_wr_en),
    .wr_data_b (~delay_wr_data),
    .rd_en_b   (delay_rd_en),
    .rd_data_b (delay_rd_data_b)
  );

  // outputs registered, then folded so that no port net is shared with a merged register
  logic [71:0]     fold_b;
  logic            test_ready;
  logic            walk_valid, walk_hit, walk_ecc_error, walk_ecc_corrected, walk_epoch, walk_ipv6;
  logic [7:0]      walk_group, walk_stamp;
  logic            pay_valid, ecc_valid, ecc_double;
  logic [4:0][31:0] pay_fold;
  logic [31:0]     pay_seq, pay_tag;
  logic [2:0]      pay_source;
  logic [4:0]      ecc_level;
  logic [11:0]     ecc_addr;

  always_ff @(posedge clk) begin
    logic [71:0] sum;
    sum = {54'h0, result_rd_data_b};
    for (int i = 0; i < $bits(payload_t); i++) sum[i % 72] ^= delay_rd_data_b[i];
    for (int level = 2; level <= 16; level++) sum ^= node_rd_data_b[level];
    fold_b <= sum;

    test_ready         <= test_ready_d;
    walk_valid         <= walk_valid_d;
    walk_hit           <= walk_hit_d;
    walk_group         <= walk_group_d;
    walk_ecc_error     <= walk_ecc_error_d;
    walk_ecc_corrected <= walk_ecc_corrected_d;
    walk_epoch         <= walk_epoch_d;
    walk_ipv6          <= walk_ipv6_d;
    walk_stamp         <= walk_stamp_d;
    pay_valid          <= pay_valid_d;
    pay_fold           <= pay_fold_d;
    pay_seq            <= pay_seq_d;
    pay_tag            <= pay_tag_d;
    pay_source         <= pay_source_d;
    ecc_valid          <= ecc_valid_d;
    ecc_double         <= ecc_double_d;
    ecc_level          <= ecc_level_d;
    ecc_addr           <= ecc_addr_d;
  end

  always_ff @(posedge clk) begin
    logic [269:0] outputs;
    logic [71:0]  sum;
    outputs = {test_ready, walk_valid, walk_hit, walk_ecc_error, walk_ecc_corrected, walk_epoch,
               walk_ipv6, walk_group, walk_stamp, pay_valid, ecc_valid, ecc_double, pay_fold,
               pay_seq, pay_tag, pay_source, ecc_level, ecc_addr};
    sum = fold_b;
    for (int i = 0; i < 270; i++) sum[i % 72] ^= outputs[i];
    fold <= sum;
  end

endmodule
