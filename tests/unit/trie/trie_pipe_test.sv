module trie_pipe_test;

  import fib_pkg::*;
  import fib_trie_pkg::*;

  localparam int PIPES = 2;

  // clocks, core edges on clk2x rising edges
  logic clk   = 1'b0;
  logic clk2x = 1'b1;
  logic rst_n = 1'b0;

  always #5  clk2x = ~clk2x;
  always #10 clk   = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // expected boundary cycles, overridable to show that the checks fail
  int walk_cycle    = WALK_CYCLE;
  int payload_cycle = PAYLOAD_CYCLE;

  // design under test: one pair
  logic [PIPES - 1:0]      port_valid;
  key_t                    port_key [PIPES];
  logic [PIPES - 1:0]      test_valid;
  key_t                    test_key [PIPES];
  logic [PIPES - 1:0]      test_ready;
  logic                    epoch;
  logic [1:0][1:0][63:0]   root;
  logic [7:0]              stamp_count;

  logic [16:2]             node_rd_en [PIPES];
  logic [16:2][9:0]        node_rd_addr [PIPES];
  logic [16:2][71:0]       node_rd_data [PIPES];
  logic [PIPES - 1:0]      result_rd_en;
  logic [11:0]             result_rd_addr [PIPES];
  logic [17:0]             result_rd_data [PIPES];
  logic [PIPES - 1:0]      delay_wr_en;
  payload_t                delay_wr_data [PIPES];
  logic [PIPES - 1:0]      delay_rd_en;
  payload_t                delay_rd_data [PIPES];

  logic [PIPES - 1:0]      walk_valid;
  logic [PIPES - 1:0]      walk_hit;
  logic [7:0]              walk_group [PIPES];
  logic [PIPES - 1:0]      walk_ecc_error;
  logic [PIPES - 1:0]      walk_ecc_corrected;
  logic [PIPES - 1:0]      walk_epoch;
  logic [PIPES - 1:0]      walk_ipv6;
  logic [7:0]              walk_stamp [PIPES];
  logic [PIPES - 1:0]      pay_valid;
  logic [4:0][31:0]        pay_fold [PIPES];
  logic [31:0]             pay_seq [PIPES];
  logic [31:0]             pay_tag [PIPES];
  logic [2:0]              pay_source [PIPES];
  logic [PIPES - 1:0]      ecc_valid;
  logic [PIPES - 1:0]      ecc_double;
  logic [4:0]              ecc_level [PIPES];
  logic [11:0]             ecc_addr [PIPES];

  logic                    tw_en    = 1'b0;
  logic [3:0]              tw_table = '0;
  logic [4:0]              tw_level = '0;
  logic [12:0]             tw_addr  = '0;
  logic [143:0]            tw_data  = '0;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : pipe_under_test
    fib_trie_pipe #(.PIPE(pipe)) dut (
      .clk                (clk),
      .rst_n              (rst_n),
      .port_valid         (port_valid[pipe]),
      .port_key           (port_key[pipe]),
      .test_valid         (test_valid[pipe]),
      .test_key           (test_key[pipe]),
      .test_ready         (test_ready[pipe]),
      .epoch              (epoch),
      .root               (root),
      .stamp_count        (stamp_count),
      .node_rd_en         (node_rd_en[pipe]),
      .node_rd_addr       (node_rd_addr[pipe]),
      .node_rd_data       (node_rd_data[pipe]),
      .result_rd_en       (result_rd_en[pipe]),
      .result_rd_addr     (result_rd_addr[pipe]),
      .result_rd_data     (result_rd_data[pipe]),
      .delay_wr_en        (delay_wr_en[pipe]),
      .delay_wr_data      (delay_wr_data[pipe]),
      .delay_rd_en        (delay_rd_en[pipe]),
      .delay_rd_data      (delay_rd_data[pipe]),
      .walk_valid         (walk_valid[pipe]),
      .walk_hit           (walk_hit[pipe]),
      .walk_group         (walk_group[pipe]),
      .walk_ecc_error     (walk_ecc_error[pipe]),
      .walk_ecc_corrected (walk_ecc_corrected[pipe]),
      .walk_epoch         (walk_epoch[pipe]),
      .walk_ipv6          (walk_ipv6[pipe]),
      .walk_stamp         (walk_stamp[pipe]),
      .pay_valid          (pay_valid[pipe]),
      .pay_fold           (pay_fold[pipe]),
      .pay_seq            (pay_seq[pipe]),
      .pay_tag            (pay_tag[pipe]),
      .pay_source         (pay_source[pipe]),
      .ecc_valid          (ecc_valid[pipe]),
      .ecc_double         (ecc_double[pipe]),
      .ecc_level          (ecc_level[pipe]),
      .ecc_addr           (ecc_addr[pipe])
    );
  end

  fib_node_bank bank (
    .clk              (clk),
    .clk2x            (clk2x),
    .tw_en            (tw_en),
    .tw_table         (tw_table),
    .tw_level         (tw_level),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .node_rd_en_a     (node_rd_en[0]),
    .node_rd_addr_a   (node_rd_addr[0]),
    .node_rd_data_a   (node_rd_data[0]),
    .result_rd_en_a   (result_rd_en[0]),
    .result_rd_addr_a (result_rd_addr[0]),
    .result_rd_data_a (result_rd_data[0]),
    .node_rd_en_b     (node_rd_en[1]),
    .node_rd_addr_b   (node_rd_addr[1]),
    .node_rd_data_b   (node_rd_data[1]),
    .result_rd_en_b   (result_rd_en[1]),
    .result_rd_addr_b (result_rd_addr[1]),
    .result_rd_data_b (result_rd_data[1])
  );

  fib_key_delay delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_en_a   (delay_wr_en[0]),
    .wr_data_a (delay_wr_data[0]),
    .rd_en_a   (delay_rd_en[0]),
    .rd_data_a (delay_rd_data[0]),
    .wr_en_b   (delay_wr_en[1]),
    .wr_data_b (delay_wr_data[1]),
    .rd_en_b   (delay_rd_en[1]),
    .rd_data_b (delay_rd_data[1])
  );

  // table image as written
  bit [71:0] node_image [2:16][int];
  node_t     node_clean [2:16][int];
  bit [17:0] result_image [int];
  bit [63:0] root_image [2][2];

  // reference walk
  typedef struct packed {
    bit [16:2]      read;
    bit [16:2][9:0] address;
    bit             best_valid;
    bit [11:0]      best;
    bit             hit;
    bit [7:0]       group;
    bit             corrected;
    bit             uncorrectable;
    bit [4:0]       error_level;
    bit [9:0]       error_index;
  } walk_s;

  // outcome worked out by hand for directed keys
  typedef struct packed {
    bit       valid;
    bit       hit;
    bit [7:0] group;
    bit       corrected;
    bit       uncorrectable;
    bit [4:0] level;
    bit [9:0] index;
  } hand_s;

  typedef struct packed {
    key_t       key;
    bit         epoch;
    bit [7:0]   stamp;
    walk_s      walk;
    hand_s      hand;
  } expect_s;

  function automatic int ones(bit [15:0] bits);
    int count = 0;
    for (int i = 0; i < 16; i++) count += int'(bits[i]);
    return count;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decode(bit [71:0] word, output bit [63:0] data);
    bit [7:0] syndrome;
    data = word[63:0];
    syndrome = word[71:64] ^ secded_check(word[63:0]);
    if (syndrome == 0) return 0;
    for (int i = 0; i < 64; i++)
      if (secded_column(i) == syndrome) begin
        data[i] = ~data[i];
        return 1;
      end
    if ($countones(syndrome) == 1) return 1;
    return 2;
  endfunction

  function automatic walk_s reference_walk(key_t key, bit key_epoch);
    walk_s     walk;
    node_t     node;
    bit [63:0] destination;
    bit [63:0] data;
    bit [3:0]  chunk;
    int        last;
    int        index;
    int        status;
    int        position;

    walk        = '0;
    destination = key.dst[127:64];
    last        = key.ipv6 ? 16 : 8;
    node        = root_image[key_epoch][key.ipv6];
    index       = 0;
    for (int level = 1; level <= last; level++) begin
      chunk = destination[63 - 4 * (level - 1) -: 4];
      if (level > 1) begin
        walk.read[level]    = 1'b1;
        walk.address[level] = 10'(index);
        status = decode(node_image[level].exists(index) ? node_image[level][index] : 72'h0, data);
        if (status == 2) begin
          walk.uncorrectable = 1'b1;
          walk.error_level   = 5'(level);
          walk.error_index   = 10'(index);
        end
        if (status == 1) begin
          walk.corrected = 1'b1;
          if (!walk.uncorrectable) begin
            walk.error_level = 5'(level);
            walk.error_index = 10'(index);
          end
        end
        node = node_t'(data);
      end
      for (int j = 3; j >= 0; j--) begin
        position = (1 << j) - 1 + (int'(chunk) >> (4 - j));
        if (node.int_bitmap[position]) begin
          walk.best_valid = 1'b1;
          walk.best = 12'(int'(node.result_base) + ones({1'b0, node.int_bitmap} & 16'((1 << position) - 1)));
          break;
        end
      end
      if (level == last) begin
        if (node.ext_bitmap[chunk]) begin
          walk.best_valid = 1'b1;
          walk.best = 12'(int'(node.result_base) + ones({1'b0, node.int_bitmap})
                          + ones(node.ext_bitmap & 16'((1 << chunk) - 1)));
        end
        break;
      end
      if (!node.ext_bitmap[chunk]) break;
      index = (int'(node.child_base) + ones(node.ext_bitmap & 16'((1 << chunk) - 1))) % node_depth(level + 1);
    end
    if (walk.best_valid && result_image.exists(int'(walk.best)) && result_image[int'(walk.best)][8]) begin
      walk.hit   = 1'b1;
      walk.group = result_image[int'(walk.best)][7:0];
    end
    return walk;
  endfunction

  // table writes
  task automatic table_write(logic [3:0] table_id, int level, int address, logic [143:0] data);
    @(negedge clk);
    tw_en    = 1'b1;
    tw_table = table_id;
    tw_level = 5'(level);
    tw_addr  = 13'(address);
    tw_data  = data;
    @(negedge clk);
    tw_en    = 1'b0;
  endtask

  task automatic node_write(int level, int index, bit [15:0] ext_bitmap, bit [14:0] int_bitmap,
                            int result_base, int child_base, bit [71:0] flip = '0);
    node_t     node;
    bit [71:0] word;
    node.ext_bitmap  = ext_bitmap;
    node.int_bitmap  = int_bitmap;
    node.result_base = 12'(result_base);
    node.child_base  = 10'(child_base);
    node.reserved    = '0;
    word = secded_encode(node) ^ flip;
    node_image[level][index] = word;
    node_clean[level][index] = node;
    table_write(TABLE_NODE, level, index, {72'h0, word});
  endtask

  task automatic result_write(int index, bit valid, int group);
    result_image[index] = {9'h000, valid, 8'(group)};
    table_write(TABLE_RESULT, 0, index, {126'h0, result_image[index]});
  endtask

  function automatic bit [63:0] root_word(bit [15:0] ext_bitmap, bit [14:0] int_bitmap,
                                          int result_base, int child_base);
    node_t node;
    node.ext_bitmap  = ext_bitmap;
    node.int_bitmap  = int_bitmap;
    node.result_base = 12'(result_base);
    node.child_base  = 10'(child_base);
    node.reserved    = '0;
    return node;
  endfunction

  // keys
  int unsigned sequence_number = 0;

  function automatic key_t make_key(bit ipv6, bit [63:0] upper, bit [2:0] source);
    key_t key;
    key.dst       = ipv6 ? {upper, 64'h0000_0000_0000_0001 + 64'(sequence_number)} : {upper[63:32], 96'h0};
    key.src       = ipv6 ? {~upper, upper ^ 64'h5a5a_0f0f_3c3c_9696} : {32'hc0a8_0000 + 32'(sequence_number), 96'h0};
    key.proto     = sequence_number[0] ? 8'd17 : 8'd6;
    key.sport     = 16'(16'h1000 + sequence_number * 7);
    key.dport     = 16'(16'h0050 + sequence_number * 3);
    key.ipv6      = ipv6;
    key.source    = source;
    key.reserved0 = '0;
    key.length    = 16'd64;
    key.seq       = 32'(sequence_number);
    key.tag       = 32'hdead_0000 ^ 32'(sequence_number * 977);
    sequence_number++;
    return key;
  endfunction

  function automatic key_t ipv4_key(bit [31:0] address, bit [2:0] source = 3'd0);
    return make_key(1'b0, {address, 32'h0}, source);
  endfunction

  function automatic key_t ipv6_key(bit [63:0] upper, bit [2:0] source = 3'd4);
    return make_key(1'b1, upper, source);
  endfunction

  // stimulus per pipe and cycle
  typedef struct packed {
    bit    port_valid;
    key_t  port_key;
    bit    test_valid;
    key_t  test_key;
    hand_s hand;
  } item_s;

  item_s   stimulus [PIPES][$];
  expect_s expected [PIPES][int];
  int      last_sent [PIPES];
  bit      epoch_plan [$];
  bit      planned_epoch = 1'b0;

  int errors;
  int passed = 0;
  int failed = 0;
  int keys_checked;

  function automatic void miss(string message);
    errors++;
    if (errors <= 10) $display("  cycle %0d: %s", cycle, message);
  endfunction

  // outputs of cycle t are checked at its falling edge, before new inputs go in
  always @(negedge clk) begin
    if (rst_n) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        check_reads(pipe);
        check_walk(pipe);
        check_payload(pipe);
        expected[pipe].delete(cycle - payload_cycle - 1);
      end
    end
    drive();
  end

  task automatic check_reads(int pipe);
    expect_s entry;
    int      start;
    for (int level = 2; level <= 16; level++) begin
      start = cycle - address_cycle(level);
      if (expected[pipe].exists(start)) begin
        entry = expected[pipe][start];
        if (node_rd_en[pipe][level] !== entry.walk.read[level])
          miss($sformatf("pipe %0d key of cycle %0d: level %0d read %0b, expected %0b",
                         pipe, start, level, node_rd_en[pipe][level], entry.walk.read[level]));
        else if (entry.walk.read[level] && node_rd_addr[pipe][level] !== entry.walk.address[level])
          miss($sformatf("pipe %0d key of cycle %0d: level %0d address %0d, expected %0d",
                         pipe, start, level, node_rd_addr[pipe][level], entry.walk.address[level]));
      end else if (node_rd_en[pipe][level] !== 1'b0)
        miss($sformatf("pipe %0d: level %0d read with no key", pipe, level));
    end
    start = cycle - address_cycle(17);
    if (expected[pipe].exists(start)) begin
      entry = expected[pipe][start];
      if (result_rd_en[pipe] !== entry.walk.best_valid ||
          (entry.walk.best_valid && result_rd_addr[pipe] !== entry.walk.best))
        miss($sformatf("pipe %0d key of cycle %0d: result read %0b at %0d, expected %0b at %0d",
                       pipe, start, result_rd_en[pipe], result_rd_addr[pipe],
                       entry.walk.best_valid, entry.walk.best));
    end else if (result_rd_en[pipe] !== 1'b0)
      miss($sformatf("pipe %0d: result read with no key", pipe));
  endtask

  task automatic check_walk(int pipe);
    expect_s entry;
    int      start;
    bit      event_expected;
    start = cycle - walk_cycle;
    if (!expected[pipe].exists(start)) begin
      if (walk_valid[pipe] !== 1'b0) miss($sformatf("pipe %0d: walk_valid with no key", pipe));
      if (ecc_valid[pipe] !== 1'b0) miss($sformatf("pipe %0d: ecc_valid with no key", pipe));
      return;
    end
    entry = expected[pipe][start];
    keys_checked++;
    if (walk_valid[pipe] !== 1'b1) begin
      miss($sformatf("pipe %0d key of cycle %0d: no walk_valid in cycle %0d", pipe, start, cycle));
      return;
    end
    if (walk_hit[pipe] !== entry.walk.hit || (entry.walk.hit && walk_group[pipe] !== entry.walk.group))
      miss($sformatf("pipe %0d key of cycle %0d: hit %0b group %0d, expected %0b group %0d",
                     pipe, start, walk_hit[pipe], walk_group[pipe], entry.walk.hit, entry.walk.group));
    if (walk_ecc_error[pipe] !== entry.walk.uncorrectable ||
        walk_ecc_corrected[pipe] !== entry.walk.corrected)
      miss($sformatf("pipe %0d key of cycle %0d: ecc error %0b corrected %0b, expected %0b %0b",
                     pipe, start, walk_ecc_error[pipe], walk_ecc_corrected[pipe],
                     entry.walk.uncorrectable, entry.walk.corrected));
    if (walk_epoch[pipe] !== entry.epoch || walk_ipv6[pipe] !== entry.key.ipv6 ||
        walk_stamp[pipe] !== entry.stamp)
      miss($sformatf("pipe %0d key of cycle %0d: epoch %0b ipv6 %0b stamp %0d, expected %0b %0b %0d",
                     pipe, start, walk_epoch[pipe], walk_ipv6[pipe], walk_stamp[pipe],
                     entry.epoch, entry.key.ipv6, entry.stamp));
    event_expected = entry.walk.corrected || entry.walk.uncorrectable;
    if (ecc_valid[pipe] !== event_expected)
      miss($sformatf("pipe %0d key of cycle %0d: ecc_valid %0b, expected %0b",
                     pipe, start, ecc_valid[pipe], event_expected));
    else if (event_expected &&
             (ecc_double[pipe] !== entry.walk.uncorrectable || ecc_level[pipe] !== entry.walk.error_level ||
              ecc_addr[pipe] !== {2'b00, entry.walk.error_index}))
      miss($sformatf("pipe %0d key of cycle %0d: ecc event double %0b level %0d address %0d, expected %0b %0d %0d",
                     pipe, start, ecc_double[pipe], ecc_level[pipe], ecc_addr[pipe],
                     entry.walk.uncorrectable, entry.walk.error_level, entry.walk.error_index));

    // hand-worked outcome, independent of the reference walk
    if (entry.hand.valid) begin
      if (walk_hit[pipe] !== entry.hand.hit || (entry.hand.hit && walk_group[pipe] !== entry.hand.group) ||
          walk_ecc_error[pipe] !== entry.hand.uncorrectable || walk_ecc_corrected[pipe] !== entry.hand.corrected)
        miss($sformatf("pipe %0d key of cycle %0d: hit %0b group %0d ecc %0b%0b, worked out as %0b %0d %0b%0b",
                       pipe, start, walk_hit[pipe], walk_group[pipe], walk_ecc_error[pipe],
                       walk_ecc_corrected[pipe], entry.hand.hit, entry.hand.group,
                       entry.hand.uncorrectable, entry.hand.corrected));
      if ((entry.hand.corrected || entry.hand.uncorrectable) &&
          (ecc_level[pipe] !== entry.hand.level || ecc_addr[pipe] !== {2'b00, entry.hand.index}))
        miss($sformatf("pipe %0d key of cycle %0d: ecc level %0d address %0d, worked out as %0d %0d",
                       pipe, start, ecc_level[pipe], ecc_addr[pipe], entry.hand.level, entry.hand.index));
    end
  endtask

  task automatic check_payload(int pipe);
    expect_s entry;
    int      start;
    start = cycle - payload_cycle;
    if (!expected[pipe].exists(start)) begin
      if (pay_valid[pipe] !== 1'b0) miss($sformatf("pipe %0d: pay_valid with no key", pipe));
      return;
    end
    entry = expected[pipe][start];
    if (pay_valid[pipe] !== 1'b1) begin
      miss($sformatf("pipe %0d key of cycle %0d: no pay_valid in cycle %0d", pipe, start, cycle));
      return;
    end
    if (pay_fold[pipe][FIELD_DST] !== fold_dst(entry.key.dst) ||
        pay_fold[pipe][FIELD_SRC] !== fold_src(entry.key.src) ||
        pay_fold[pipe][FIELD_PROTO] !== fold_proto(entry.key.proto) ||
        pay_fold[pipe][FIELD_SPORT] !== fold_sport(entry.key.sport) ||
        pay_fold[pipe][FIELD_DPORT] !== fold_dport(entry.key.dport))
      miss($sformatf("pipe %0d key of cycle %0d: folds differ", pipe, start));
    if (pay_seq[pipe] !== entry.key.seq || pay_tag[pipe] !== entry.key.tag ||
        pay_source[pipe] !== entry.key.source)
      miss($sformatf("pipe %0d key of cycle %0d: seq %0h tag %0h source %0d, expected %0h %0h %0d",
                     pipe, start, pay_seq[pipe], pay_tag[pipe], pay_source[pipe],
                     entry.key.seq, entry.key.tag, entry.key.source));
  endtask

  // inputs for the next cycle
  task automatic drive();
    item_s   item;
    expect_s entry;
    int      start;
    start = cycle;
    if (epoch_plan.size() > 0) epoch = epoch_plan.pop_front();
    stamp_count = 8'(start);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      item = '0;
      if (stimulus[pipe].size() > 0) item = stimulus[pipe].pop_front();
      port_valid[pipe] = item.port_valid;
      port_key[pipe]   = item.port_key;
      test_valid[pipe] = item.test_valid;
      test_key[pipe]   = item.test_key;
      if (item.port_valid || item.test_valid) begin
        entry.key   = item.port_valid ? item.port_key : item.test_key;
        entry.epoch = epoch;
        entry.stamp = 8'(start);
        entry.walk  = reference_walk(entry.key, epoch);
        entry.hand  = item.hand;
        expected[pipe][start] = entry;
        last_sent[pipe] = start;
      end
    end
    #1;
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (test_ready[pipe] !== !port_valid[pipe])
        miss($sformatf("pipe %0d: test_ready %0b with port_valid %0b", pipe, test_ready[pipe], port_valid[pipe]));
  endtask

  function automatic item_s port_item(key_t key, hand_s hand = '0);
    item_s item = '0;
    item.port_valid = 1'b1;
    item.port_key   = key;
    item.hand       = hand;
    return item;
  endfunction

  function automatic item_s test_item(key_t key, hand_s hand = '0);
    item_s item = '0;
    item.test_valid = 1'b1;
    item.test_key   = key;
    item.hand       = hand;
    return item;
  endfunction

  function automatic hand_s worked(bit hit, int group, bit corrected = 0, bit uncorrectable = 0,
                                   int level = 0, int index = 0);
    hand_s hand;
    hand.valid         = 1'b1;
    hand.hit           = hit;
    hand.group         = 8'(group);
    hand.corrected     = corrected;
    hand.uncorrectable = uncorrectable;
    hand.level         = 5'(level);
    hand.index         = 10'(index);
    return hand;
  endfunction

  task automatic run_case(string name);
    int wait_cycles;
    wait_cycles = 0;
    while ((stimulus[0].size() > 0 || stimulus[1].size() > 0) && wait_cycles < 100000) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (payload_cycle + 4) @(negedge clk);
    if (errors == 0 && keys_checked > 0) begin
      passed++;
      $display("PASS %s (%0d keys)", name, keys_checked);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches, %0d keys)", name, errors, keys_checked);
    end
    errors       = 0;
    keys_checked = 0;
  endtask

  // routes, chunks of 10.1.2.3 are 0 a 0 1 0 2 0 3
  localparam bit [63:0] V6_ROUTE = 64'h2001_0db8_0000_0001;

  task automatic load_tables();
    // ipv4 epoch 0, /0 group 1
    root_image[0][0] = root_word(16'h0001, 15'h0001, 0, 0);
    result_write(0, 1, 1);

    // level 2 children for 2, 8, 9, 10 and 11
    node_write(2, 0, 16'h0f04, 15'h0000, 0, 100);

    // 2.0.0.0/8 group 12, 8.0.0.0/8 group 26, 9.0.0.0/8 group 11, 11.0.0.0/8 group 21
    node_write(3, 100, 16'h0000, 15'h0001, 11, 0);
    node_write(3, 101, 16'h0000, 15'h0001, 14, 0);
    node_write(3, 102, 16'h0000, 15'h0001, 12, 0);
    node_write(3, 104, 16'h0000, 15'h0001, 15, 0);
    result_write(11, 1, 12);
    result_write(12, 1, 11);
    result_write(14, 1, 26);
    result_write(15, 1, 21);

    // 10.0.0.0/8 group 2, 10.128.0.0/9 group 8, children for 10.0 and 10.80
    node_write(3, 103, 16'h0021, 15'h0005, 1, 200);
    result_write(1, 1, 2);
    result_write(2, 1, 8);

    // 10.80.0.0/12 group 13
    node_write(4, 200, 16'h0002, 15'h0000, 0, 0);
    node_write(4, 201, 16'h0000, 15'h0001, 13, 0);
    result_write(13, 1, 13);

    node_write(5, 0, 16'h0001, 15'h0000, 0, 0);
    node_write(6, 0, 16'h0004, 15'h0000, 0, 0);

    // 10.1.2.0/24 group 4, 10.1.2.128/25 group 7, 10.1.2.64/26 group 18,
    // 10.1.2.128/26 group 19, 10.1.2.32/27 group 20
    node_write(7, 0, 16'h0001, 15'h0135, 30, 0);
    result_write(30, 1, 4);
    result_write(31, 1, 7);
    result_write(32, 1, 18);
    result_write(33, 1, 19);
    result_write(34, 1, 20);

    // 10.1.2.4/30 group 6, 10.1.2.6/31 group 16, 10.1.2.3/32 group 3, 10.1.2.9/32 group 14
    node_write(8, 0, 16'h0208, 15'h0410, 5, 0);
    result_write(5, 1, 6);
    result_write(6, 1, 16);
    result_write(7, 1, 3);
    result_write(8, 1, 14);

    // ipv6 epoch 0, no default: 2001:db8::/32 invalid result, 2001:db8::/48 group 9,
    // at level 16 2001:db8::/60 group 23, 2001:db8:0:8::/61 group 24, /62 group 25,
    // /63 group 22, 2001:db8:0:1::/64 group 5, 2001:db8:0:7::/64 group 15
    root_image[0][1] = root_word(16'h0004, 15'h0000, 0, 5);
    for (int level = 2; level <= 16; level++) begin
      bit [3:0]  chunk;
      bit [15:0] external;
      bit [14:0] internal;
      int        base;
      chunk    = V6_ROUTE[63 - 4 * (level - 1) -: 4];
      external = (level == 16) ? 16'h0082 : 16'(1 << chunk);
      internal = (level == 9 || level == 13) ? 15'h0001 : (level == 16) ? 15'h0825 : 15'h0000;
      base     = (level == 9) ? 20 : (level == 13) ? 21 : 22;
      node_write(level, v6_index(level), external, internal, base, (level < 16) ? v6_index(level + 1) : 0);
    end
    result_write(20, 0, 0);
    result_write(21, 1, 9);
    result_write(22, 1, 23);
    result_write(23, 1, 24);
    result_write(24, 1, 25);
    result_write(25, 1, 22);
    result_write(26, 1, 5);
    result_write(27, 1, 15);

    // epoch 1: ipv4 /0 group 10 only, ipv6 empty
    root_image[1][0] = root_word(16'h0000, 15'h0001, 10, 0);
    root_image[1][1] = '0;
    result_write(10, 1, 10);

    root = {root_image[1][1], root_image[1][0], root_image[0][1], root_image[0][0]};
  endtask

  function automatic int v6_index(int level);
    return (level == 2) ? 5 : (level * 37) % node_depth(level);
  endfunction

  // rewrite a node from its clean data, with check or data bits flipped
  task automatic rewrite_node(int level, int index, bit [71:0] flip);
    node_t node;
    node = node_clean[level][index];
    node_write(level, index, node.ext_bitmap, node.int_bitmap, int'(node.result_base), int'(node.child_base), flip);
  endtask

  // directed cases
  task automatic case_ipv4_routes();
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0203), worked(1, 3)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0209), worked(1, 14)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0205), worked(1, 6)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0206), worked(1, 16)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0202), worked(1, 4)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_02c8), worked(1, 7)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0ac8_0000), worked(1, 8)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a05_0000), worked(1, 2)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a50_0101), worked(1, 13)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0901_0101), worked(1, 11)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0202_0202), worked(1, 12)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0808_0808), worked(1, 26)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0b01_0101), worked(1, 21)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0282), worked(1, 19)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0246), worked(1, 18)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0228), worked(1, 20)));
    stimulus[0].push_back(port_item(ipv4_key(32'hc0a8_0101), worked(1, 1)));
    stimulus[1].push_back(test_item(ipv4_key(32'h0a01_0207, 3'd5), worked(1, 16)));
    stimulus[1].push_back('0);
    stimulus[1].push_back(test_item(ipv4_key(32'h0a01_0200, 3'd5), worked(1, 4)));
  endtask

  task automatic case_ipv6_routes();
    stimulus[1].push_back(port_item(ipv6_key(V6_ROUTE), worked(1, 5)));
    stimulus[1].push_back(port_item(ipv6_key(64'h2001_0db8_0000_0007), worked(1, 15)));
    stimulus[1].push_back(port_item(ipv6_key(64'h2001_0db8_0000_0002), worked(1, 23)));
    stimulus[1].push_back(port_item(ipv6_key(64'h2001_0db8_0000_0009), worked(1, 22)));
    stimulus[1].push_back(port_item(ipv6_key(64'h2001_0db8_0000_000a), worked(1, 25)));
    stimulus[1].push_back(port_item(ipv6_key(64'h2001_0db8_0000_000c), worked(1, 24)));
    stimulus[1].push_back(port_item(ipv6_key(64'h2001_0db8_0000_1000), worked(1, 9)));
    stimulus[1].push_back(port_item(ipv6_key(64'h2001_0db8_0001_0000), worked(0, 0)));
    stimulus[1].push_back(port_item(ipv6_key(64'h2001_0db8_ffff_0000), worked(0, 0)));
    stimulus[0].push_back(port_item(ipv6_key(64'h3fff_0000_0000_0000), worked(0, 0)));
    stimulus[0].push_back(port_item(ipv6_key(V6_ROUTE), worked(1, 5)));
  endtask

  task automatic case_priority();
    item_s item;
    key_t  port;
    key_t  test;
    port = ipv4_key(32'h0a01_0203);
    test = ipv4_key(32'h0a01_0202, 3'd5);
    item = port_item(port, worked(1, 3));
    item.test_valid = 1'b1;
    item.test_key   = test;
    stimulus[0].push_back(item);
    stimulus[0].push_back(test_item(test, worked(1, 4)));
    stimulus[1].push_back(test_item(ipv6_key(V6_ROUTE, 3'd5), worked(1, 5)));
  endtask

  task automatic case_latency();
    int walk_seen;
    int payload_seen;
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0203), worked(1, 3)));
    while (stimulus[0].size() > 0) @(negedge clk);
    walk_seen    = -1;
    payload_seen = -1;
    repeat (80) begin
      @(negedge clk);
      if (walk_valid[0] && walk_seen < 0) walk_seen = cycle - last_sent[0];
      if (pay_valid[0] && payload_seen < 0) payload_seen = cycle - last_sent[0];
    end
    if (walk_seen != walk_cycle || payload_seen != payload_cycle)
      miss($sformatf("walk after %0d cycles, payload after %0d, expected %0d and %0d",
                     walk_seen, payload_seen, walk_cycle, payload_cycle));
    else
      $display("  walk_valid %0d cycles and pay_valid %0d cycles after the key", walk_seen, payload_seen);
  endtask

  task automatic case_epoch();
    for (int i = 0; i < 64; i++) begin
      epoch_plan.push_back(1'((i / 5) % 2));
      stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0203)));
      stimulus[1].push_back(test_item(ipv6_key(V6_ROUTE, 3'd5)));
    end
    epoch_plan.push_back(1'b0);
  endtask

  task automatic case_ecc_data_bit();
    // int_bitmap bit 0 is data bit 33
    rewrite_node(3, 103, 72'(1) << 33);
    stimulus[0].push_back(port_item(ipv4_key(32'h0a05_0000), worked(1, 2, 1, 0, 3, 103)));
    stimulus[1].push_back(port_item(ipv4_key(32'hc0a8_0101), worked(1, 1)));
  endtask

  task automatic case_ecc_check_bit();
    rewrite_node(3, 103, '0);
    rewrite_node(5, 0, 72'(1) << 69);
    stimulus[1].push_back(port_item(ipv4_key(32'h0a01_0203), worked(1, 3, 1, 0, 5, 0)));
  endtask

  task automatic case_ecc_double();
    // ext bits 2 and 3 of the level-8 node, the /32 is lost in the raw word
    rewrite_node(5, 0, '0);
    rewrite_node(8, 0, (72'(1) << 50) | (72'(1) << 51));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0203), worked(1, 4, 0, 1, 8, 0)));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_02c8), worked(1, 7)));
  endtask

  task automatic case_ecc_both();
    rewrite_node(3, 103, 72'(1) << 40);
    stimulus[1].push_back(port_item(ipv4_key(32'h0a01_0203), worked(1, 4, 1, 1, 8, 0)));
  endtask

  task automatic case_ecc_order();
    // reserved bits 0 and 1 at level 4 cannot be corrected, a later correction keeps the record
    rewrite_node(3, 103, '0);
    rewrite_node(8, 0, '0);
    rewrite_node(4, 200, 72'h3);
    rewrite_node(7, 0, 72'(1) << 35);
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0203), worked(1, 3, 1, 1, 4, 200)));
  endtask

  task automatic case_ecc_unread();
    rewrite_node(4, 200, '0);
    rewrite_node(7, 0, '0);
    rewrite_node(10, v6_index(10), (72'(1) << 2) | (72'(1) << 70));
    stimulus[0].push_back(port_item(ipv4_key(32'h0a01_0203), worked(1, 3)));
    stimulus[0].push_back(port_item(ipv6_key(64'h2001_0db9_0000_0000), worked(0, 0)));
    stimulus[1].push_back(port_item(ipv6_key(V6_ROUTE), worked(1, 5, 0, 1, 10, v6_index(10))));
  endtask

  // random traffic over the routes, bubbles, both sources and epoch changes
  task automatic case_stream(int count);
    bit [31:0] v4_addresses [] = '{32'h0a01_0203, 32'h0a01_0204, 32'h0a01_0200, 32'h0a01_02ff,
                                   32'h0a80_0000, 32'h0a00_0000, 32'h0aff_ffff, 32'h0b00_0000,
                                   32'h0a01_0210, 32'h0a01_0300, 32'h0000_0000, 32'hffff_ffff,
                                   32'h0a01_0209, 32'h0a50_0000, 32'h0901_0000, 32'h0200_0000};
    bit [63:0] v6_addresses [] = '{V6_ROUTE, 64'h2001_0db8_0000_0000, 64'h2001_0db8_0000_000f,
                                   64'h2001_0db8_0000_1001, 64'h2001_0db8_8000_0001,
                                   64'h2001_0db8_0000_0101, 64'h2001_0000_0000_0001, 64'h0,
                                   64'h2001_0db8_0000_0007};
    item_s item;
    key_t  key;
    for (int i = 0; i < count; i++) begin
      if ($urandom % 16 == 0) planned_epoch = ~planned_epoch;
      epoch_plan.push_back(planned_epoch);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        item = '0;
        if ($urandom % 8 != 0) begin
          if ($urandom % 2 == 1)
            key = ipv4_key(($urandom % 4 != 0) ? v4_addresses[$urandom % v4_addresses.size()]
                                               : 32'($urandom), 3'($urandom % 6));
          else
            key = ipv6_key(($urandom % 4 != 0) ? v6_addresses[$urandom % v6_addresses.size()]
                                               : {$urandom, $urandom}, 3'($urandom % 6));
          case ($urandom % 3)
            0: item = port_item(key);
            1: item = test_item(key);
            default: begin
              item = port_item(key);
              item.test_valid = 1'b1;
              item.test_key   = ipv4_key(32'($urandom), 3'd5);
            end
          endcase
        end
        stimulus[pipe].push_back(item);
      end
    end
    epoch_plan.push_back(1'b0);
  endtask

  initial begin
    if ($value$plusargs("walk_cycle=%d", walk_cycle))
      $display("expecting walk_valid %0d cycles after the key", walk_cycle);
    errors       = 0;
    keys_checked = 0;
    epoch        = 1'b0;
    root         = '0;
    port_valid   = '0;
    test_valid   = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    load_tables();
    repeat (4) @(negedge clk);

    case_ipv4_routes();
    run_case("ipv4 routes /0 /8 /9 /12 /24 /25 /26 /27 /30 /31 /32");
    case_ipv6_routes();
    run_case("ipv6 routes /48 /60 /61 /62 /63 /64, invalid result, miss");
    case_priority();
    run_case("port key before test key");
    case_latency();
    run_case("latency 64 and 67 cycles");
    case_epoch();
    run_case("epoch sampled in the input cycle");
    case_ecc_data_bit();
    run_case("ecc single data bit corrected");
    case_ecc_check_bit();
    run_case("ecc single check bit corrected");
    case_ecc_double();
    run_case("ecc double error drops, latency kept");
    case_ecc_both();
    run_case("ecc corrected and uncorrectable in one walk");
    case_ecc_order();
    run_case("ecc uncorrectable record kept over a later correction");
    case_ecc_unread();
    run_case("ecc only on levels read");
    rewrite_node(10, v6_index(10), '0);
    case_stream(4000);
    run_case("random stream, both pipes");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "trie pipe test failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
