module lookup_core_test;

  import fib_pkg::*;

  logic clk   = 1'b0;
  logic clk2x = 1'b1;
  logic rst_n = 1'b0;

  always #5  clk2x = ~clk2x;
  always #10 clk   = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // the core's cycle counter starts with the reset release
  int release_cycle = 0;

  // update phase, low in the first cycle after reset
  logic upd_phase;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) upd_phase <= 1'b0;
    else        upd_phase <= ~upd_phase;

  logic [3:0]    port_valid = '0;
  key_t [3:0]    port_key   = '0;
  logic [3:0]    test_valid = '0;
  key_t [3:0]    test_key   = '0;
  logic [3:0]    test_ready;
  logic [3:0]    res_valid;
  result_t [3:0] res;
  logic          bus_valid = 1'b0;
  logic          bus_write = 1'b0;
  logic [15:0]   bus_addr  = '0;
  logic [31:0]   bus_wdata = '0;
  logic          bus_ready;
  logic          bus_rvalid;
  logic [31:0]   bus_rdata;
  logic          epoch;
  logic          commit_busy;

  fib_lookup_core dut (
    .clk         (clk),
    .clk2x       (clk2x),
    .rst_n       (rst_n),
    .upd_phase   (upd_phase),
    .port_valid  (port_valid),
    .port_key    (port_key),
    .test_valid  (test_valid),
    .test_key    (test_key),
    .test_ready  (test_ready),
    .res_valid   (res_valid),
    .res         (res),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ready   (bus_ready),
    .bus_rvalid  (bus_rvalid),
    .bus_rdata   (bus_rdata),
    .epoch       (epoch),
    .commit_busy (commit_busy)
  );

  // expected latency, overridable to show that the checks fail
  int latency = LOOKUP_LATENCY;

  int errors = 0;
  int passed = 0;
  int failed = 0;

  function automatic void miss(string message);
    errors++;
    if (errors <= 10) $display("  cycle %0d: %s", cycle, message);
  endfunction

  // register bus
  task automatic bus_write_word(logic [15:0] address, logic [31:0] data);
    @(negedge clk);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr  = address;
    bus_wdata = data;
    do @(posedge clk); while (!bus_ready);
    @(negedge clk);
    bus_valid = 1'b0;
  endtask

  task automatic bus_read_word(logic [15:0] address, output logic [31:0] data);
    @(negedge clk);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_addr  = address;
    do @(posedge clk); while (!bus_ready);
    @(negedge clk);
    bus_valid = 1'b0;
    while (!bus_rvalid) @(negedge clk);
    data = bus_rdata;
  endtask

  task automatic stage(table_t table_id, int level, int address, logic [143:0] data);
    for (int word = 0; word < 5; word++)
      bus_write_word(16'h0100 + 16'(4 * word), data[32 * word +: 32]);
    bus_write_word(16'h0114, {4'(table_id), 7'b0, 5'(level), 3'b0, 13'(address)});
  endtask

  task automatic commit_and_wait();
    logic [31:0] status;
    logic [15:0] commits_before;
    bus_read_word(16'h0118, status);
    commits_before = status[31:16];
    stage(TABLE_COMMIT, 0, 0, '0);
    do bus_read_word(16'h0118, status); while (status[31:16] == commits_before);
  endtask

  function automatic logic [63:0] node_word(logic [15:0] ext_bitmap, logic [14:0] int_bitmap,
                                            int result_base, int child_base);
    node_t node;
    node.ext_bitmap  = ext_bitmap;
    node.int_bitmap  = int_bitmap;
    node.result_base = 12'(result_base);
    node.child_base  = 10'(child_base);
    node.reserved    = '0;
    return node;
  endfunction

  // 10.0.0.0/8 to group 5 with members on ports 1 and 2, 0.0.0.0/0 to the empty group 6
  task automatic load_tables();
    group_entry_t entry;
    fine_row_t    row;

    stage(TABLE_ROOT, 0, 0, {80'h0, node_word(16'h0001, 15'h0001, 1, 0)});
    stage(TABLE_NODE, 2, 0, {80'h0, node_word(16'h0400, 15'h0000, 0, 0)});
    stage(TABLE_NODE, 3, 0, {80'h0, node_word(16'h0000, 15'h0001, 0, 0)});
    stage(TABLE_RESULT, 0, 0, {126'h0, 9'h000, 1'b1, 8'd5});
    stage(TABLE_RESULT, 0, 1, {126'h0, 9'h000, 1'b1, 8'd6});

    entry              = '0;
    entry.base_row     = 8'd0;
    entry.member_count = 7'd2;
    entry.total_weight = 14'd2;
    for (int i = 0; i < 7; i++) entry.row_end[i] = 14'd2;
    entry.field_select = 5'h1f;
    stage(TABLE_GROUP, 0, 5, entry);

    row.reserved = '0;
    for (int j = 0; j < 8; j++) row.local_sum[j] = 11'h7ff;
    row.local_sum[0] = 11'd1;
    row.local_sum[1] = 11'd2;
    stage(TABLE_FINE_ROW, 0, 0, {36'h0, row});

    stage(TABLE_MEMBER_PORT, 0, 0, 144'd1);
    stage(TABLE_MEMBER_PORT, 0, 1, 144'd2);
    stage(TABLE_MEMBER_STATE, 0, 5, {130'h0, 2'(BANK_BOTH), 3'b000, 1'b1, 2'b00, 6'd0});
    stage(TABLE_MEMBER_STATE, 0, 5, {130'h0, 2'(BANK_BOTH), 3'b000, 1'b1, 2'b00, 6'd1});
    commit_and_wait();
  endtask

  // keys and their expected outcome, by pipe and input cycle
  typedef struct packed {
    key_t       key;
    logic [7:0] stamp;
    logic [2:0] reason;
    logic [7:0] group;
  } expect_s;

  expect_s expected [4][int];
  int      results_seen;
  int      member_seen [2];

  function automatic key_t ipv4_key(logic [31:0] address, int sequence_number, int pipe);
    key_t key;
    key        = '0;
    key.dst    = {address, 96'h0};
    key.src    = {32'hc0a8_0000 + 32'(sequence_number), 96'h0};
    key.proto  = 8'd17;
    key.sport  = 16'(sequence_number * 13);
    key.dport  = 16'd4789;
    key.source = 3'(pipe);
    key.seq    = 32'(sequence_number);
    key.tag    = 32'h5eed_0000 + 32'(sequence_number);
    return key;
  endfunction

  task automatic send(int count, logic [31:0] address, logic [2:0] reason, logic [7:0] group);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      for (int pipe = 0; pipe < 4; pipe++) begin
        expect_s entry;
        entry.key    = ipv4_key(address ^ 32'(i << 4), i, pipe);
        entry.stamp  = 8'(cycle - release_cycle);
        entry.reason = reason;
        entry.group  = group;
        port_valid[pipe] = 1'b1;
        port_key[pipe]   = entry.key;
        expected[pipe][cycle] = entry;
      end
    end
    @(negedge clk);
    port_valid = '0;
    repeat (LOOKUP_LATENCY + 4) @(negedge clk);
  endtask

  // results, checked against the key of cycle t - 84
  always @(negedge clk) begin
    if (rst_n)
      for (int pipe = 0; pipe < 4; pipe++) begin
        int start;
        start = cycle - latency;
        if (expected[pipe].exists(start)) begin
          expect_s entry;
          entry = expected[pipe][start];
          expected[pipe].delete(start);
          results_seen++;
          if (res_valid[pipe] !== 1'b1)
            miss($sformatf("pipe %0d: no result for the key of cycle %0d", pipe, start));
          else begin
            if (res[pipe].reason !== entry.reason || (entry.reason != REASON_NO_ROUTE && entry.reason != REASON_ECC
                                                      && res[pipe].group !== entry.group))
              miss($sformatf("pipe %0d key of cycle %0d: reason %0d group %0d, expected %0d group %0d",
                             pipe, start, res[pipe].reason, res[pipe].group, entry.reason, entry.group));
            if (res[pipe].stamp !== entry.stamp || res[pipe].seq !== entry.key.seq ||
                res[pipe].tag !== entry.key.tag || res[pipe].source !== entry.key.source)
              miss($sformatf("pipe %0d key of cycle %0d: stamp %0d seq %0d tag %0h source %0d differ",
                             pipe, start, res[pipe].stamp, res[pipe].seq, res[pipe].tag, res[pipe].source));
            if (entry.reason == REASON_NONE && res[pipe].member < 6'd2) member_seen[res[pipe].member]++;
            if (entry.reason == REASON_NONE &&
                !((res[pipe].member == 6'd0 && res[pipe].port == 2'd1 && res[pipe].slot == 11'd0) ||
                  (res[pipe].member == 6'd1 && res[pipe].port == 2'd2 && res[pipe].slot == 11'd1)))
              miss($sformatf("pipe %0d key of cycle %0d: member %0d slot %0d port %0d",
                             pipe, start, res[pipe].member, res[pipe].slot, res[pipe].port));
          end
        end else if (res_valid[pipe] !== 1'b0)
          miss($sformatf("pipe %0d: result with no key", pipe));
      end
  end

  task automatic finish_case(string name);
    if (errors == 0 && results_seen > 0) begin
      passed++;
      $display("PASS %s (%0d results)", name, results_seen);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches, %0d results)", name, errors, results_seen);
    end
    errors       = 0;
    results_seen = 0;
  endtask

  initial begin
    logic [31:0] value;
    results_seen = 0;
    if ($value$plusargs("latency=%d", latency))
      $display("expecting results %0d cycles after the key", latency);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;

    send(8, 32'h0a01_0203, REASON_NO_ROUTE, 8'd0);
    finish_case("empty tables, no route in 84 cycles");

    load_tables();
    send(40, 32'h0a01_0203, REASON_NONE, 8'd5);
    if (member_seen[0] == 0 || member_seen[1] == 0)
      miss($sformatf("members chosen %0d and %0d times, expected both", member_seen[0], member_seen[1]));
    finish_case("forwarded through the trie, two members");

    send(8, 32'hc0a8_0001, REASON_GROUP_DOWN, 8'd6);
    finish_case("default route to an empty group");

    // two check bits flipped in the level-3 node
    bus_write_word(16'h0128, 32'h0000_0003);
    stage(TABLE_NODE, 3, 0, {80'h0, node_word(16'h0000, 15'h0001, 0, 0)});
    bus_write_word(16'h0128, 32'h0000_0000);
    repeat (8) @(negedge clk);
    send(4, 32'h0a01_0203, REASON_ECC, 8'd0);
    bus_read_word(16'h0134, value);
    if (value != 32'd16) miss($sformatf("ECC_UNCORRECTABLE %0d, expected 16", value));
    bus_read_word(16'h0138, value);
    if (value[31] !== 1'b1 || value[20:16] !== 5'd3 || value[11:0] !== 12'd0)
      miss($sformatf("ECC_LAST %08h, expected level 3 address 0", value));
    finish_case("double error drops with reason ecc and is counted");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lookup core test failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
