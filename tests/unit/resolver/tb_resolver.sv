module tb_resolver;
  import fib_pkg::*;

  timeunit 1ns;
  timeprecision 100ps;

  // walk at cycle 64, result at cycle 84
  localparam int WALK_CYCLE   = 64;
  localparam int RESULT_DELAY = LOOKUP_LATENCY - WALK_CYCLE;
  localparam int PAY_DELAY    = 3;
  localparam logic [3:0] TABLE_LIVE = 4'd9;

  logic clk = 1'b0, clk2x = 1'b0, rst_n = 1'b0;

  always begin
    clk = 1'b1; clk2x = 1'b1;
    #2.5 clk2x = 1'b0;
    #2.5 clk = 1'b0; clk2x = 1'b1;
    #2.5 clk2x = 1'b0;
    #2.5;
  end

  // devices under test
  logic             walk_valid [2];
  logic             walk_hit [2];
  logic [7:0]       walk_group [2];
  logic             walk_ecc_error [2];
  logic             walk_ecc_corrected [2];
  logic             walk_epoch [2];
  logic             walk_ipv6 [2];
  logic [7:0]       walk_stamp [2];
  logic             pay_valid [2];
  logic [4:0][31:0] pay_fold [2];
  logic [31:0]      pay_seq [2];
  logic [31:0]      pay_tag [2];
  logic [2:0]       pay_source [2];
  logic             group_rd_en [2];
  logic [8:0]       group_rd_addr [2];
  logic [143:0]     group_rd_data [2];
  logic [71:0]      live_rd_data [2];
  logic             res_valid [2];
  result_t          res [2];

  logic         tw_en = 1'b0;
  logic [3:0]   tw_table = '0;
  logic [12:0]  tw_addr = '0;
  logic [143:0] tw_data = '0;

  fib_ecmp_pair_tables tables (
    .clk             (clk),
    .clk2x           (clk2x),
    .rd_en_a         (group_rd_en[0]),
    .rd_addr_a       (group_rd_addr[0]),
    .group_rd_data_a (group_rd_data[0]),
    .live_rd_data_a  (live_rd_data[0]),
    .rd_en_b         (group_rd_en[1]),
    .rd_addr_b       (group_rd_addr[1]),
    .group_rd_data_b (group_rd_data[1]),
    .live_rd_data_b  (live_rd_data[1]),
    .tw_en           (tw_en),
    .tw_table        (tw_table),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data)
  );

  for (genvar p = 0; p < 2; p++) begin : pipe
    fib_resolver #(.PIPE(p)) resolver (
      .clk                (clk),
      .clk2x              (clk2x),
      .rst_n              (rst_n),
      .walk_valid         (walk_valid[p]),
      .walk_hit           (walk_hit[p]),
      .walk_group         (walk_group[p]),
      .walk_ecc_error     (walk_ecc_error[p]),
      .walk_ecc_corrected (walk_ecc_corrected[p]),
      .walk_epoch         (walk_epoch[p]),
      .walk_ipv6          (walk_ipv6[p]),
      .walk_stamp         (walk_stamp[p]),
      .pay_valid          (pay_valid[p]),
      .pay_fold           (pay_fold[p]),
      .pay_seq            (pay_seq[p]),
      .pay_tag            (pay_tag[p]),
      .pay_source         (pay_source[p]),
      .group_rd_en        (group_rd_en[p]),
      .group_rd_addr      (group_rd_addr[p]),
      .group_rd_data      (group_rd_data[p]),
      .live_rd_data       (live_rd_data[p]),
      .tw_en              (tw_en),
      .tw_table           (tw_table),
      .tw_addr            (tw_addr),
      .tw_data            (tw_data),
      .res_valid          (res_valid[p]),
      .res                (res[p])
    );
  end

  // table copies
  logic [143:0] group_copy [512];
  logic [71:0]  live_copy [512];
  logic [107:0] fine_copy [512];
  logic [1:0]   port_copy [4096];

  typedef struct {
    int           at;
    logic [3:0]   table_id;
    int           address;
    logic [143:0] data;
  } write_t;

  typedef struct {
    bit             hit;
    bit             ecc_error;
    bit             ecc_corrected;
    bit             epoch;
    bit             ipv6;
    bit [7:0]       group;
    bit [4:0][31:0] folds;
    bit [31:0]      seq;
    bit [31:0]      tag;
    bit [2:0]       source;
  } lookup_t;

  write_t  write_queue [$];
  lookup_t lookup_queue [2][$];
  result_t expected [2][int];
  lookup_t payload_due [2][int];
  result_t observed [bit [31:0]];

  int      cycle;
  int      collisions;
  int      next_tag;
  int      checked;
  int      passed, failed;
  string   case_name;
  int      case_errors;
  string   failed_cases [$];

  // reference selection
  typedef struct {
    int member;
    int start;
    int weight;
  } search_t;

  function automatic search_t search(group_entry_t entry, bit epoch, int x);
    search_t   found;
    fine_row_t row;
    int r, j, row_start, position;
    r = 0;
    for (int i = 0; i < 7; i++) if (int'(entry.row_end[i]) <= x) r++;
    row_start = (r == 0) ? 0 : int'(entry.row_end[r-1]);
    row = fine_row_t'(fine_copy[{epoch, 8'((int'(entry.base_row) + r) % 256)}]);
    position = x - row_start;
    j = 0;
    for (int i = 0; i < 8; i++) if (int'(row.local_sum[i]) <= position) j++;
    found.member = 8 * r + j;
    found.start  = row_start + ((j == 0) ? 0 : int'(row.local_sum[j-1]));
    found.weight = int'(row.local_sum[j]) - ((j == 0) ? 0 : int'(row.local_sum[j-1]));
    return found;
  endfunction

  function automatic result_t reference(lookup_t lookup, int walk_cycle);
    result_t      result;
    group_entry_t entry;
    bit [63:0]    live;
    bit [31:0]    key, hash;
    int           count, total, chosen, x1, x2, remaining, ring_start;
    search_t      first, second;

    result = '0;
    result.seq           = lookup.seq;
    result.tag           = lookup.tag;
    result.source        = lookup.source;
    result.ipv6          = lookup.ipv6;
    result.epoch         = lookup.epoch;
    result.stamp         = 8'((walk_cycle - WALK_CYCLE) & 255);
    result.ecc_corrected = lookup.ecc_corrected;
    if (lookup.ecc_error) begin
      result.reason = REASON_ECC;
      return result;
    end
    if (!lookup.hit) begin
      result.reason = REASON_NO_ROUTE;
      return result;
    end

    entry = group_entry_t'(group_copy[{lookup.epoch, lookup.group}]);
    key = '0;
    for (int field = 0; field < 5; field++)
      if (entry.field_select[field]) key ^= lookup.folds[field];
    hash  = hash_mix(key);
    count = int'(entry.member_count);
    total = int'(entry.total_weight);
    live  = live_copy[{lookup.epoch, lookup.group}][63:0];
    for (int m = 0; m < 64; m++) if (m >= count) live[m] = 1'b0;
    result.group = lookup.group;
    result.hash  = hash;

    chosen = -1;
    if (count > 0) begin
      x1 = (int'(hash[31:16]) * total) >> 16;
      first = search(entry, lookup.epoch, x1);
      if (first.member < 64 && live[first.member]) chosen = first.member;
      if (chosen < 0 && count >= 2) begin
        remaining = total - first.weight;
        x2 = (int'(hash[15:0]) * remaining) >> 16;
        if (x2 >= first.start) x2 += first.weight;
        second = search(entry, lookup.epoch, x2);
        if (second.member < 64 && live[second.member]) chosen = second.member;
      end
      if (chosen < 0) begin
        ring_start = (int'(hash[31:16] ^ hash[15:0]) * count) >> 16;
        for (int i = 0; i < count && chosen < 0; i++)
          if (live[(ring_start + i) % count]) chosen = (ring_start + i) % count;
      end
    end

    if (chosen < 0) begin
      result.reason = REASON_GROUP_DOWN;
      return result;
    end
    result.reason = REASON_NONE;
    result.member = 6'(chosen);
    result.slot   = 11'((int'(entry.base_row) * 8 + chosen) % 2048);
    result.port   = port_copy[{lookup.epoch, result.slot}];
    return result;
  endfunction

  // cycle engine
  task automatic error(string message);
    if (case_errors < 8) $display("  error in %s at cycle %0d: %s", case_name, cycle, message);
    case_errors++;
  endtask

  task automatic apply_write(write_t write);
    tw_en    = 1'b1;
    tw_table = write.table_id;
    tw_addr  = 13'(write.address);
    tw_data  = write.data;
    case (write.table_id)
      TABLE_GROUP:       group_copy[write.address[8:0]] = write.data;
      TABLE_FINE_ROW:    fine_copy[write.address[8:0]]  = write.data[107:0];
      TABLE_MEMBER_PORT: port_copy[write.address[11:0]] = write.data[1:0];
      TABLE_LIVE:        live_copy[write.address[8:0]]  = write.data[71:0];
      default: ;
    endcase
  endtask

  task automatic check_outputs();
    for (int p = 0; p < 2; p++) begin
      if (res_valid[p] !== 1'b1 && res_valid[p] !== 1'b0) error($sformatf("pipe %0d res_valid unknown", p));
      if (res_valid[p] === 1'b1) begin
        if (!expected[p].exists(cycle)) begin
          error($sformatf("pipe %0d unexpected result tag %0d", p, res[p].tag));
        end else begin
          if (res[p] !== expected[p][cycle])
            error($sformatf("pipe %0d tag %0d got %p expected %p", p, res[p].tag, res[p], expected[p][cycle]));
          if (8'(cycle - LOOKUP_LATENCY) !== res[p].stamp)
            error($sformatf("pipe %0d tag %0d latency %0d", p, res[p].tag, 8'(cycle - int'(res[p].stamp))));
          observed[res[p].tag] = res[p];
          expected[p].delete(cycle);
          checked++;
        end
      end else if (expected[p].exists(cycle)) begin
        error($sformatf("pipe %0d missing result tag %0d", p, expected[p][cycle].tag));
        expected[p].delete(cycle);
      end
    end
  endtask

  task automatic step(int start, int bubble_percent);
    lookup_t lookup;
    @(posedge clk);
    #1;
    cycle++;
    check_outputs();

    tw_en = 1'b0;
    for (int p = 0; p < 2; p++) begin
      walk_valid[p] = 1'b0;
      pay_valid[p]  = 1'b0;
      if (payload_due[p].exists(cycle)) begin
        lookup        = payload_due[p][cycle];
        pay_valid[p]  = 1'b1;
        pay_fold[p]   = lookup.folds;
        pay_seq[p]    = lookup.seq;
        pay_tag[p]    = lookup.tag;
        pay_source[p] = lookup.source;
        payload_due[p].delete(cycle);
      end
      if (lookup_queue[p].size() > 0 && $urandom_range(99) >= bubble_percent) begin
        lookup = lookup_queue[p].pop_front();
        walk_valid[p]         = 1'b1;
        walk_hit[p]           = lookup.hit;
        walk_group[p]         = lookup.group;
        walk_ecc_error[p]     = lookup.ecc_error;
        walk_ecc_corrected[p] = lookup.ecc_corrected;
        walk_epoch[p]         = lookup.epoch;
        walk_ipv6[p]          = lookup.ipv6;
        walk_stamp[p]         = 8'(cycle - WALK_CYCLE);
        expected[p][cycle + RESULT_DELAY] = reference(lookup, cycle);
        payload_due[p][cycle + PAY_DELAY] = lookup;
      end else begin
        walk_hit[p]   = 1'($urandom);
        walk_group[p] = 8'($urandom);
        walk_epoch[p] = 1'($urandom);
      end
    end

    // a write sampled with a group read of the same word is not seen by that read
    if (write_queue.size() > 0 && write_queue[0].at <= cycle - start) begin
      for (int p = 0; p < 2; p++)
        if (walk_valid[p] && walk_hit[p] && !walk_ecc_error[p] && write_queue[0].table_id inside {TABLE_GROUP, TABLE_LIVE}
            && write_queue[0].address == int'({walk_epoch[p], walk_group[p]}))
          collisions++;
      apply_write(write_queue.pop_front());
    end
  endtask

  task automatic run(int bubble_percent = 0);
    int start;
    start = cycle;
    while (lookup_queue[0].size() > 0 || lookup_queue[1].size() > 0 || write_queue.size() > 0
           || expected[0].size() > 0 || expected[1].size() > 0)
      step(start, bubble_percent);
    repeat (RESULT_DELAY + 4) step(start, 0);
  endtask

  // table loading
  task automatic queue_write(logic [3:0] table_id, logic [12:0] address, logic [143:0] data, int at = 0);
    write_t write;
    write = '{at: at, table_id: table_id, address: int'(address), data: data};
    write_queue.push_back(write);
  endtask

  task automatic load_group(bit bank, int group, int base_row, int weights [$], bit [4:0] select,
                            bit [63:0] live = '1);
    group_entry_t entry;
    fine_row_t    row;
    int count, rows, sum, row_sum;
    count = weights.size();
    rows  = (count + 7) / 8;
    sum   = 0;
    entry = '0;
    for (int r = 0; r < rows; r++) begin
      row = '0;
      row_sum = 0;
      for (int j = 0; j < 8; j++) begin
        if (8 * r + j < count) begin
          row_sum += weights[8 * r + j];
          row.local_sum[j] = 11'(row_sum);
          queue_write(TABLE_MEMBER_PORT, {bank, 11'(base_row * 8 + 8 * r + j)}, 144'($urandom_range(3)));
        end else begin
          row.local_sum[j] = 11'h7ff;
        end
      end
      sum += row_sum;
      entry.row_end[r] = 14'(sum);
      queue_write(TABLE_FINE_ROW, {bank, 8'(base_row + r)}, 144'(row));
    end
    for (int r = rows; r < 7; r++) entry.row_end[r] = 14'(sum);
    entry.base_row     = 8'(base_row);
    entry.member_count = 7'(count);
    entry.total_weight = 14'(sum);
    entry.field_select = select;
    queue_write(TABLE_GROUP, {bank, 8'(group)}, 144'(entry));
    queue_write(TABLE_LIVE, {bank, 8'(group)}, 144'(live));
  endtask

  task automatic set_live(bit bank, int group, bit [63:0] live, int at = 0);
    queue_write(TABLE_LIVE, {bank, 8'(group)}, 144'(live), at);
  endtask

  function automatic void random_weights(ref int weights [$], input int count);
    weights.delete();
    for (int m = 0; m < count; m++) weights.push_back($urandom_range(255, 1));
  endfunction

  // flows
  function automatic lookup_t flow(int group, bit epoch = 1'b0);
    lookup_t     lookup;
    logic [127:0] dst, src;
    lookup = '{default: '0};
    lookup.ipv6 = 1'($urandom);
    dst = {$urandom, $urandom, $urandom, $urandom};
    src = {$urandom, $urandom, $urandom, $urandom};
    if (!lookup.ipv6) begin
      dst[95:0] = '0;
      src[95:0] = '0;
    end
    lookup.folds[FIELD_DST]   = fold_dst(dst);
    lookup.folds[FIELD_SRC]   = fold_src(src);
    lookup.folds[FIELD_PROTO] = fold_proto(($urandom_range(1) == 1) ? 8'd17 : 8'd6);
    lookup.folds[FIELD_SPORT] = fold_sport(16'($urandom));
    lookup.folds[FIELD_DPORT] = fold_dport(16'($urandom));
    lookup.hit    = 1'b1;
    lookup.group  = 8'(group);
    lookup.epoch  = epoch;
    lookup.seq    = $urandom;
    lookup.source = 3'($urandom_range(5));
    return lookup;
  endfunction

  function automatic lookup_t with_tag(lookup_t lookup);
    lookup_t copy;
    copy = lookup;
    copy.tag = 32'(next_tag);
    next_tag++;
    return copy;
  endfunction

  function automatic void send(int pipe, lookup_t lookup);
    lookup_queue[pipe].push_back(lookup);
  endfunction

  function automatic void send_flows(int group, int count, bit epoch = 1'b0);
    for (int i = 0; i < count; i++) send(i % 2, with_tag(flow(group, epoch)));
  endfunction

  // cases
  task automatic begin_case(string name);
    case_name   = name;
    case_errors = 0;
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      failed_cases.push_back(case_name);
      $display("FAIL %s (%0d errors)", case_name, case_errors);
    end
  endtask

  task automatic expect_true(bit condition, string message);
    if (!condition) error(message);
  endtask

  int weights [$];
  int group_base [256];

  task automatic case_group(string name, int group, int count, int flows, bit [63:0] live);
    begin_case(name);
    random_weights(weights, count);
    load_group(1'b0, group, group_base[group], weights, 5'h1f, live);
    run();
    send_flows(group, flows);
    run();
    end_case();
  endtask

  bit [63:0] down_mask;
  int        first_choice [int];
  int        moved, stayed, to_light, to_heavy, lost;
  real       share, sigma;

  initial begin
    int seed;
    lookup_t lookup, other, kept [$];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int p = 0; p < 2; p++) begin
      walk_valid[p] = 1'b0;
      pay_valid[p]  = 1'b0;
    end
    for (int g = 0; g < 256; g++) group_base[g] = 0;

    // reset
    begin_case("reset");
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int a = 0; a < 512; a++) begin
      queue_write(TABLE_GROUP, a, '0);
      queue_write(TABLE_LIVE, a, '0);
      queue_write(TABLE_FINE_ROW, a, '0);
    end
    for (int a = 0; a < 4096; a++) queue_write(TABLE_MEMBER_PORT, a, '0);
    run();
    expect_true(checked == 0, "result without a lookup");
    end_case();

    // first fine row of each group
    group_base[1]  = 0;
    group_base[8]  = 1;
    group_base[9]  = 2;
    group_base[12] = 4;
    group_base[64] = 6;
    group_base[65] = 14;
    group_base[70] = 22;
    group_base[71] = 23;
    group_base[72] = 24;
    group_base[73] = 25;
    group_base[74] = 28;
    group_base[75] = 30;
    group_base[80] = 40;
    group_base[81] = 48;
    group_base[90] = 56;

    case_group("group_1", 1, 1, 400, '1);
    case_group("group_8", 8, 8, 2000, '1);
    case_group("group_9", 9, 9, 2000, '1);
    case_group("group_12", 12, 12, 2000, '1);
    case_group("group_64", 64, 64, 4000, '1);

    begin_case("group_64_full_weight");
    weights.delete();
    for (int m = 0; m < 64; m++) weights.push_back(255);
    load_group(1'b0, 65, group_base[65], weights, 5'h1f);
    run();
    send_flows(65, 2000);
    run();
    end_case();

    begin_case("group_1_down");
    set_live(1'b0, 1, '0);
    run();
    send_flows(1, 200);
    run();
    set_live(1'b0, 1, '1);
    run();
    end_case();

    // random down masks, both searches and the ring
    begin_case("members_down");
    for (int round = 0; round < 12; round++) begin
      down_mask = {$urandom, $urandom} & {$urandom, $urandom};
      if (round % 3 == 2) down_mask = down_mask | {$urandom, $urandom};
      set_live(1'b0, 8,  ~down_mask);
      set_live(1'b0, 9,  ~down_mask);
      set_live(1'b0, 12, ~down_mask);
      set_live(1'b0, 64, ~down_mask);
      run();
      send_flows(8, 300);
      send_flows(9, 300);
      send_flows(12, 300);
      send_flows(64, 600);
      run(10);
    end
    end_case();

    begin_case("ring_fallback");
    for (int round = 0; round < 8; round++) begin
      down_mask = '1;
      for (int m = 0; m < 64; m++) if ($urandom_range(9) == 0) down_mask[m] = 1'b0;
      set_live(1'b0, 64, ~down_mask);
      set_live(1'b0, 12, 64'h1 << $urandom_range(11));
      run();
      send_flows(64, 500);
      send_flows(12, 500);
      run();
    end
    end_case();

    begin_case("all_down");
    set_live(1'b0, 8, '0);
    set_live(1'b0, 64, '0);
    run();
    send_flows(8, 300);
    send_flows(64, 300);
    run();
    foreach (observed[tag]) if (tag >= next_tag - 600) expect_true(observed[tag].reason == REASON_GROUP_DOWN, "forwarded");
    end_case();

    begin_case("live_above_count");
    random_weights(weights, 5);
    load_group(1'b0, 70, group_base[70], weights, 5'h1f, {59'h7ffffffffffffff, 5'b00000});
    run();
    send_flows(70, 300);
    run();
    set_live(1'b0, 70, {59'h7ffffffffffffff, 5'b00100});
    run();
    send_flows(70, 300);
    run();
    end_case();

    begin_case("member_count_0");
    weights.delete();
    load_group(1'b0, 71, group_base[71], weights, 5'h1f, '1);
    run();
    send_flows(71, 300);
    run();
    end_case();

    begin_case("field_select_0");
    random_weights(weights, 12);
    load_group(1'b0, 72, group_base[72], weights, 5'h00);
    run();
    send_flows(72, 500);
    run();
    foreach (observed[tag])
      if (tag >= next_tag - 500) expect_true(observed[tag].hash == 0 && observed[tag].member == 0, "hash not zero");
    end_case();

    begin_case("field_select_each");
    for (int field = 0; field < 5; field++) begin
      random_weights(weights, 12);
      load_group(1'b0, 73, group_base[73], weights, 5'(1 << field));
      run();
      lookup = flow(73);
      for (int i = 0; i < 200; i++) begin
        other = with_tag(flow(73));
        other.folds[field] = lookup.folds[field];
        kept.push_back(other);
        send(i % 2, other);
      end
      run();
      for (int i = 1; i < kept.size(); i++)
        expect_true(observed[kept[i].tag].hash == observed[kept[0].tag].hash,
                    $sformatf("field %0d hash depends on another field", field));
      kept.delete();
      send_flows(73, 400);
      run();
    end
    for (int round = 0; round < 8; round++) begin
      random_weights(weights, 9);
      load_group(1'b0, 74, group_base[74], weights, 5'($urandom_range(31)));
      run();
      send_flows(74, 300);
      run();
    end
    end_case();

    begin_case("reasons");
    random_weights(weights, 8);
    load_group(1'b0, 75, group_base[75], weights, 5'h1f);
    run();
    for (int i = 0; i < 2000; i++) begin
      lookup = with_tag(flow(75));
      lookup.hit           = 1'($urandom);
      lookup.ecc_error     = ($urandom_range(3) == 0);
      lookup.ecc_corrected = 1'($urandom);
      if (i % 7 == 0) set_live(1'b0, 75, {$urandom, $urandom}, i / 2);
      send(i % 2, lookup);
    end
    run();
    end_case();

    // same group number, different contents per bank
    begin_case("banks");
    random_weights(weights, 12);
    load_group(1'b0, 80, group_base[80], weights, 5'h1f, 64'h0f5);
    random_weights(weights, 64);
    load_group(1'b1, 80, group_base[81], weights, 5'h07, {$urandom, $urandom});
    run();
    for (int i = 0; i < 3000; i++) send(i % 2, with_tag(flow(80, 1'($urandom))));
    run(20);
    end_case();

    // shadow bank written under traffic on the active bank
    begin_case("shadow_writes");
    random_weights(weights, 9);
    load_group(1'b0, 90, group_base[90], weights, 5'h1f, 64'h1ff);
    run();
    send_flows(90, 3000);
    for (int w = 0; w < 40; w++) begin
      random_weights(weights, 9);
      load_group(1'b1, 90, group_base[90], weights, 5'($urandom_range(31)), {$urandom, $urandom});
    end
    for (int i = 0; i < write_queue.size(); i++) write_queue[i].at = 20 + 3 * i;
    run();
    end_case();

    // member flaps in the active bank at full rate, including same-cycle collisions
    begin_case("member_flap");
    collisions = 0;
    for (int i = 0; i < 6000; i++) send(i % 2, with_tag(flow((i % 4 == 0) ? 64 : 9)));
    for (int w = 0; w < 300; w++) begin
      set_live(1'b0, 64, ~({$urandom, $urandom} & {$urandom, $urandom}), 4 + 10 * w);
      set_live(1'b0, 9, 64'($urandom), 9 + 10 * w);
    end
    run();
    $display("  member_flap: %0d live writes met a read of the same word", collisions);
    expect_true(collisions >= 20, "too few same-cycle collisions");
    set_live(1'b0, 64, '1);
    set_live(1'b0, 9, '1);
    run();
    end_case();

    // heavy member down, its flows split 1:19 and no other flow moves
    begin_case("heavy_member");
    weights = {80, 1, 19};
    load_group(1'b0, 3, 32, weights, 5'h1f);
    run();
    for (int i = 0; i < 40000; i++) kept.push_back(flow(3));
    foreach (kept[i]) begin
      kept[i] = with_tag(kept[i]);
      send(i % 2, kept[i]);
    end
    run();
    foreach (kept[i]) first_choice[i] = int'(observed[kept[i].tag].member);
    set_live(1'b0, 3, 64'b110);
    run();
    foreach (kept[i]) begin
      kept[i] = with_tag(kept[i]);
      send(i % 2, kept[i]);
    end
    run();
    moved = 0; stayed = 0; to_light = 0; to_heavy = 0; lost = 0;
    foreach (kept[i]) begin
      if (observed[kept[i].tag].reason != REASON_NONE || observed[kept[i].tag].member == 0) lost++;
      else if (first_choice[i] == 0) begin
        moved++;
        if (observed[kept[i].tag].member == 1) to_light++;
        else to_heavy++;
      end else if (observed[kept[i].tag].member == 6'(first_choice[i])) stayed++;
    end
    share = real'(to_light) / real'(moved);
    sigma = $sqrt(0.05 * 0.95 / real'(moved));
    $display("  heavy_member: %0d moved, %0d to weight 1, %0d to weight 19, share %0.4f (expected 0.0500, sigma %0.4f), %0d stayed",
             moved, to_light, to_heavy, share, sigma, stayed);
    expect_true(lost == 0, "flows dropped or left on the down member");
    expect_true(moved + stayed == kept.size(), "a flow on a live member moved");
    expect_true(moved > 30000, "too few flows on the heavy member");
    expect_true(share > 0.05 - 4.0 * sigma && share < 0.05 + 4.0 * sigma, "share of the light member outside 4 sigma");
    set_live(1'b0, 3, 64'b111);
    run();
    foreach (kept[i]) begin
      kept[i] = with_tag(kept[i]);
      send(i % 2, kept[i]);
    end
    run();
    foreach (kept[i])
      expect_true(observed[kept[i].tag].member == 6'(first_choice[i]), "flow did not return after the member came back");
    kept.delete();
    end_case();

    // every key 84 cycles, bubbles and back-to-back
    begin_case("latency");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 2000; i++) send(i % 2, with_tag(flow((i % 3 == 0) ? 12 : 65)));
      run(round * 30);
    end
    end_case();

    $display("%0d lookups checked", checked);
    $display("%0d passed, %0d failed", passed, failed);
    foreach (failed_cases[i]) $display("  failed: %s", failed_cases[i]);
    if (failed != 0) $fatal(1, "resolver unit test failed");
    $finish;
  end

endmodule
