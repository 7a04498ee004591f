module fib_resolver
  import fib_pkg::*;
#(
  parameter int PIPE = 0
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

  output logic             group_rd_en,
  output logic [8:0]       group_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [143:0]     group_rd_data,
  input  logic [71:0]      live_rd_data,

  input  logic             tw_en,
  input  logic [3:0]       tw_table,
  input  logic [12:0]      tw_addr,
  input  logic [143:0]     tw_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic             res_valid,
  output result_t          res
);

  typedef struct packed {
    logic hit;
    logic ecc_error;
    logic epoch;
  } walk_t;

  typedef struct packed {
    logic       ecc_corrected;
    logic       ipv6;
    logic [7:0] stamp;
    logic [7:0] group;
  } walk_data_t;

  typedef struct packed {
    logic [31:0] seq;
    logic [31:0] tag;
    logic [2:0]  source;
    logic        epoch;
    walk_data_t  walk;
  } payload_t;

  typedef struct packed {
    logic [6:0][13:0] row_end;
    logic [7:0]       base_row;
  } coarse_t;

  typedef struct packed {
    logic [13:0] total_weight;
    logic [7:0]  base_row;
  } weight_t;

  typedef struct packed {
    logic             multiple;
    logic [7:0]       base_row;
    logic [6:0][13:0] row_end;
    logic [63:0]      live;
  } second_t;

  typedef struct packed {
    logic        live;
    logic [5:0]  member;
    logic [10:0] slot;
  } choice_t;

  typedef struct packed {
    logic [2:0]  reason;
    logic [5:0]  member;
    logic [10:0] slot;
  } decision_t;

  function automatic logic [2:0] coarse_count(input logic [6:0][13:0] row_end, input logic [13:0] position);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < 7; i++)
      count += 3'(row_end[i] <= position);
    return count;
  endfunction

  // The sums of a well-formed row rise and its last sum exceeds the position, so the
  // compare results form a thermometer and the first sum above the position is one-hot.
  function automatic logic [7:0] fine_pick(input logic [7:0][10:0] local_sum, input logic [13:0] position);
    logic [7:0] below, pick;
    for (int i = 0; i < 7; i++)
      below[i] = 14'(local_sum[i]) <= position;
    below[7] = 1'b0;
    pick[0] = ~below[0];
    for (int k = 1; k < 8; k++)
      pick[k] = below[k-1] & ~below[k];
    return pick;
  endfunction

  function automatic logic [2:0] encode_eight(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < 8; k++)
      if (one_hot[k]) index |= 3'(k);
    return index;
  endfunction

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int b = 7; b >= 0; b--)
      if (mask[b]) index = 3'(b);
    return index;
  endfunction

  // first live member at or after start, else the first live member, as {found, index}
  function automatic logic [6:0] ring_search(input logic [63:0] live, input logic [6:0] start);
    logic [7:0]      group_found, tail, later;
    logic [7:0][2:0] group_index;
    logic [2:0]      group;
    logic [5:0]      index;
    for (int g = 0; g < 8; g++) begin
      group_found[g] = |live[8*g +: 8];
      group_index[g] = lowest_of_eight(live[8*g +: 8]);
    end
    tail  = start[6] ? 8'd0 : live[{start[5:3], 3'b000} +: 8] & ({8{1'b1}} << start[2:0]);
    later = start[6] ? 8'd0 : group_found & ({8{1'b1}} << (4'(start[5:3]) + 4'd1));
    if (|tail) begin
      index = {start[5:3], lowest_of_eight(tail)};
    end else begin
      group = (|later) ? lowest_of_eight(later) : lowest_of_eight(group_found);
      index = {group, group_index[group]};
    end
    return {|group_found, index};
  endfunction

  // shift-add product, so that the resolver needs only two multiplier blocks
  function automatic logic [22:0] scale_small(input logic [15:0] value, input logic [2:0] factor, input int shift);
    logic [22:0] sum;
    sum = '0;
    for (int i = 0; i < 3; i++)
      if (factor[i]) sum += 23'(value) << (i + shift);
    return sum;
  endfunction

  // stages indexed by the cycle in which they are visible, values that only
  // wait are held in delay lines instead
  logic       valid_stage [65:83];
  walk_t      walk_stage [65:80];
  walk_data_t walk_data_stage [65:67];

  assign group_rd_en   = walk_valid & walk_hit & ~walk_ecc_error;
  assign group_rd_addr = {walk_epoch, walk_group};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int c = 65; c <= 83; c++) valid_stage[c] <= 1'b0;
    else begin
      valid_stage[65] <= walk_valid;
      for (int c = 66; c <= 83; c++) valid_stage[c] <= valid_stage[c-1];
    end

  always_ff @(posedge clk) begin
    walk_stage[65]      <= '{hit: walk_hit, ecc_error: walk_ecc_error, epoch: walk_epoch};
    walk_data_stage[65] <= '{ecc_corrected: walk_ecc_corrected, ipv6: walk_ipv6, stamp: walk_stamp,
                             group: walk_group};
    for (int c = 66; c <= 80; c++) walk_stage[c] <= walk_stage[c-1];
    for (int c = 66; c <= 67; c++) walk_data_stage[c] <= walk_data_stage[c-1];
  end

  // cycle 67: field select and hash
  // verilator lint_off UNUSEDSIGNAL
  group_entry_t group_67;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]  key_67;
  logic [63:0]  live_67;

  assign group_67 = group_entry_t'(group_rd_data);

  always_comb begin
    key_67 = '0;
    for (int field = 0; field < 5; field++)
      if (group_67.field_select[field]) key_67 ^= pay_fold[field];
  end

  assign live_67 = live_rd_data[63:0] & ~({64{1'b1}} << group_67.member_count);

  logic [31:0] hash_68;
  logic [13:0] total_weight_68;
  logic [6:0]  count_68;

  always_ff @(posedge clk) begin
    hash_68         <= hash_mix(key_67);
    total_weight_68 <= group_67.total_weight;
    count_68        <= group_67.member_count;
  end

  // waiting group entry fields, each line read in the cycle that needs it
  coarse_t     coarse_69;
  logic [63:0] live_70;
  weight_t     weight_73;
  second_t     second_75;

  fib_delay_line #(.WIDTH($bits(coarse_t)), .DELAY(2)) coarse_line (
    .clk (clk),
    .in  (coarse_t'{row_end: group_67.row_end, base_row: group_67.base_row}),
    .out (coarse_69)
  );

  fib_delay_line #(.WIDTH(64), .DELAY(3)) live_line (
    .clk (clk),
    .in  (live_67),
    .out (live_70)
  );

  fib_delay_line #(.WIDTH($bits(weight_t)), .DELAY(6)) weight_line (
    .clk (clk),
    .in  (weight_t'{total_weight: group_67.total_weight, base_row: group_67.base_row}),
    .out (weight_73)
  );

  fib_delay_line #(.WIDTH($bits(second_t)), .DELAY(8)) second_line (
    .clk (clk),
    .in  (second_t'{multiple: group_67.member_count >= 7'd2, base_row: group_67.base_row,
                    row_end: group_67.row_end, live: live_67}),
    .out (second_75)
  );

  // payload and hash to the result register
  payload_t    payload_83;
  logic [31:0] hash_83;
  logic [15:0] hash_low_73;

  fib_delay_line #(.WIDTH($bits(payload_t)), .DELAY(16)) payload_line (
    .clk (clk),
    .in  (payload_t'{seq: pay_seq, tag: pay_tag, source: pay_source, epoch: walk_stage[67].epoch,
                     walk: walk_data_stage[67]}),
    .out (payload_83)
  );

  fib_delay_line #(.WIDTH(32), .DELAY(15)) hash_line (
    .clk (clk),
    .in  (hash_68),
    .out (hash_83)
  );

  fib_delay_line #(.WIDTH(16), .DELAY(5)) hash_low_line (
    .clk (clk),
    .in  (hash_68[15:0]),
    .out (hash_low_73)
  );

  // cycle 68: scale h1 by the total weight, start the ring product
  logic [15:0] ring_hash_68;
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] product1_68;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0] x1_69;
  logic [22:0] ring_low_69, ring_high_69;

  assign ring_hash_68 = hash_68[31:16] ^ hash_68[15:0];
  assign product1_68  = hash_68[31:16] * total_weight_68;

  always_ff @(posedge clk) begin
    x1_69        <= product1_68[29:16];
    ring_low_69  <= scale_small(ring_hash_68, count_68[2:0], 0) + scale_small(ring_hash_68, {2'b00, count_68[3]}, 3);
    ring_high_69 <= scale_small(ring_hash_68, count_68[6:4], 4);
  end

  // cycle 69: coarse search 1, fine row a address
  logic [2:0]  row1_69;
  logic [7:0]  row_a_69;
  logic        fine_rd_en_a;
  // verilator lint_off UNUSEDSIGNAL
  fine_row_t   fine_a, fine_b;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]  ring_start_70;
  logic [13:0] x1_70;
  logic [2:0]  row1_70;
  logic [7:0]  row_a_70;
  logic [6:0][13:0] row_end_70;

  assign row1_69  = coarse_count(coarse_69.row_end, x1_69);
  assign row_a_69 = coarse_69.base_row + 8'(row1_69);
  assign fine_rd_en_a = valid_stage[69] & walk_stage[69].hit & ~walk_stage[69].ecc_error;

  always_ff @(posedge clk) begin
    ring_start_70 <= 7'((ring_low_69 + ring_high_69) >> 16);
    x1_70         <= x1_69;
    row1_70       <= row1_69;
    row_a_70      <= row_a_69;
    row_end_70    <= coarse_69.row_end;
  end

  // cycle 70: row start and live bits of row 1, ring search
  logic [13:0] x1_71, row_start1_71;
  logic [2:0]  row1_71;
  logic [7:0]  row_a_71, row_live1_71;
  logic [6:0]  ring_71;

  always_ff @(posedge clk) begin
    row_start1_71 <= (row1_70 == 3'd0) ? 14'd0 : row_end_70[row1_70 - 3'd1];
    row_live1_71  <= live_70[{row1_70, 3'b000} +: 8];
    ring_71       <= ring_search(live_70, ring_start_70);
    x1_71         <= x1_70;
    row1_71       <= row1_70;
    row_a_71      <= row_a_70;
  end

  // cycle 71: position in row 1, ring member
  logic [13:0] position1_72, row_start1_72;
  logic [2:0]  row1_72;
  logic [7:0]  row_a_72, row_live1_72;
  logic [5:0]  ring_member_72;
  logic        ring_live_72;

  always_ff @(posedge clk) begin
    position1_72   <= x1_71 - row_start1_71;
    row_start1_72  <= row_start1_71;
    row1_72        <= row1_71;
    row_a_72       <= row_a_71;
    row_live1_72   <= row_live1_71;
    ring_member_72 <= ring_71[5:0];
    ring_live_72   <= ring_71[6];
  end

  // cycle 72: fine search 1
  logic [7:0]  pick1_72;
  logic [2:0]  column1_73, row1_73;
  logic [10:0] low1_72, high1_72, low1_73, high1_73;
  logic [13:0] row_start1_73;
  logic [7:0]  row_a_73, row_live1_73;
  logic [5:0]  ring_member_73;
  logic        ring_live_73;

  assign pick1_72 = fine_pick(fine_a.local_sum, position1_72);

  always_comb begin
    low1_72  = '0;
    high1_72 = '0;
    for (int k = 0; k < 8; k++)
      if (pick1_72[k]) begin
        high1_72 |= fine_a.local_sum[k];
        if (k > 0) low1_72 |= fine_a.local_sum[k-1];
      end
  end

  always_ff @(posedge clk) begin
    column1_73     <= encode_eight(pick1_72);
    low1_73        <= low1_72;
    high1_73       <= high1_72;
    row1_73        <= row1_72;
    row_start1_73  <= row_start1_72;
    row_a_73       <= row_a_72;
    row_live1_73   <= row_live1_72;
    ring_member_73 <= ring_member_72;
    ring_live_73   <= ring_live_72;
  end

  // cycle 73: member 1, interval to skip, remaining weight
  logic [10:0] weight1_73;
  logic [13:0] weight1_74, start1_74, remaining_74;
  logic [15:0] hash_low_74;
  choice_t     first_74, ring_74, first_80, ring_80;
  logic        first_live_75;

  assign weight1_73 = high1_73 - low1_73;

  always_ff @(posedge clk) begin
    weight1_74    <= 14'(weight1_73);
    start1_74     <= row_start1_73 + 14'(low1_73);
    remaining_74  <= weight_73.total_weight - 14'(weight1_73);
    hash_low_74   <= hash_low_73;
    first_74      <= '{live: row_live1_73[column1_73], member: {row1_73, column1_73},
                       slot: {row_a_73, column1_73}};
    ring_74       <= '{live: ring_live_73, member: ring_member_73,
                       slot: {weight_73.base_row, 3'b000} + 11'(ring_member_73)};
    first_live_75 <= first_74.live;
  end

  fib_delay_line #(.WIDTH(2 * $bits(choice_t)), .DELAY(6)) choice_line (
    .clk (clk),
    .in  ({first_74, ring_74}),
    .out ({first_80, ring_80})
  );

  // cycle 74: scale h2 by the remaining weight, skip the interval of member 1
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] product2_74;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0] x2_scaled_74, x2_75;

  assign product2_74  = hash_low_74 * remaining_74;
  assign x2_scaled_74 = product2_74[29:16];

  always_ff @(posedge clk)
    x2_75 <= (x2_scaled_74 < start1_74) ? x2_scaled_74 : x2_scaled_74 + weight1_74;

  // cycle 75: coarse search 2, fine row b address, live bits of row 2
  logic [2:0]  row2_75, row2_76;
  logic [7:0]  row_b_75, row_b_76, row_live2_76;
  logic        fine_rd_en_b, multiple_76;
  logic [13:0] x2_76;
  logic [6:0][13:0] row_end_76;

  assign row2_75  = coarse_count(second_75.row_end, x2_75);
  assign row_b_75 = second_75.base_row + 8'(row2_75);
  assign fine_rd_en_b = valid_stage[75] & walk_stage[75].hit & ~walk_stage[75].ecc_error
                      & ~first_live_75 & second_75.multiple;

  always_ff @(posedge clk) begin
    row_live2_76 <= second_75.live[{row2_75, 3'b000} +: 8];
    multiple_76  <= second_75.multiple;
    row_end_76   <= second_75.row_end;
    x2_76        <= x2_75;
    row2_76      <= row2_75;
    row_b_76     <= row_b_75;
  end

  // cycles 76 and 77: position in row 2, wait for fine row b
  logic [13:0] row_start2_76, position2_77, position2_78;
  logic [2:0]  row2_77, row2_78;
  logic [7:0]  row_b_77, row_b_78, row_live2_77, row_live2_78;
  logic        multiple_77, multiple_78;

  assign row_start2_76 = (row2_76 == 3'd0) ? 14'd0 : row_end_76[row2_76 - 3'd1];

  always_ff @(posedge clk) begin
    position2_77 <= x2_76 - row_start2_76;
    row2_77      <= row2_76;
    row_b_77     <= row_b_76;
    row_live2_77 <= row_live2_76;
    multiple_77  <= multiple_76;
    position2_78 <= position2_77;
    row2_78      <= row2_77;
    row_b_78     <= row_b_77;
    row_live2_78 <= row_live2_77;
    multiple_78  <= multiple_77;
  end

  // cycle 78: fine search 2
  logic [7:0] pick2_78;
  choice_t    second_79, second_80;
  logic       multiple_79, multiple_80;

  assign pick2_78 = fine_pick(fine_b.local_sum, position2_78);

  always_ff @(posedge clk) begin
    second_79   <= '{live: |(row_live2_78 & pick2_78), member: {row2_78, encode_eight(pick2_78)},
                     slot: {row_b_78, encode_eight(pick2_78)}};
    multiple_79 <= multiple_78;
    second_80   <= second_79;
    multiple_80 <= multiple_79;
  end

  // cycle 80: selection and member-port address
  decision_t decision_80;
  decision_t decision_stage [81:83];
  logic      port_rd_en;
  logic [1:0] port_83;

  always_comb begin
    decision_80 = '{reason: REASON_NONE, member: first_80.member, slot: first_80.slot};
    if (walk_stage[80].ecc_error)
      decision_80.reason = REASON_ECC;
    else if (!walk_stage[80].hit)
      decision_80.reason = REASON_NO_ROUTE;
    else if (!first_80.live) begin
      if (multiple_80 && second_80.live)
        decision_80 = '{reason: REASON_NONE, member: second_80.member, slot: second_80.slot};
      else if (ring_80.live)
        decision_80 = '{reason: REASON_NONE, member: ring_80.member, slot: ring_80.slot};
      else
        decision_80.reason = REASON_GROUP_DOWN;
    end
  end

  assign port_rd_en = valid_stage[80] & (decision_80.reason == REASON_NONE);

  always_ff @(posedge clk) begin
    decision_stage[81] <= decision_80;
    for (int c = 82; c <= 83; c++) decision_stage[c] <= decision_stage[c-1];
  end

  // cycle 83: result register
  logic forwarded_83, group_read_83;

  assign forwarded_83  = decision_stage[83].reason == REASON_NONE;
  assign group_read_83 = forwarded_83 | (decision_stage[83].reason == REASON_GROUP_DOWN);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      res_valid <= 1'b0;
      res       <= '0;
    end else begin
      res_valid <= valid_stage[83];
      if (valid_stage[83])
        res <= '{seq: payload_83.seq, tag: payload_83.tag, source: payload_83.source,
                 ipv6: payload_83.walk.ipv6, epoch: payload_83.epoch, stamp: payload_83.walk.stamp,
                 reason: decision_stage[83].reason, ecc_corrected: payload_83.walk.ecc_corrected,
                 group: group_read_83 ? payload_83.walk.group : 8'd0,
                 member: forwarded_83 ? decision_stage[83].member : 6'd0,
                 slot: forwarded_83 ? decision_stage[83].slot : 11'd0,
                 port: forwarded_83 ? port_83 : 2'd0,
                 hash: group_read_83 ? hash_83 : 32'd0};
    end

  // own tables
  fib_mem_2r1w #(.DEPTH(512), .WIDTH(108)) fine_table (
    .clk       (clk),
    .clk2x     (clk2x),
    .rd_en_a   (fine_rd_en_a),
    .rd_addr_a ({walk_stage[69].epoch, row_a_69}),
    .rd_data_a (fine_a),
    .rd_en_b   (fine_rd_en_b),
    .rd_addr_b ({walk_stage[75].epoch, row_b_75}),
    .rd_data_b (fine_b),
    .wr_en     (tw_en && tw_table == TABLE_FINE_ROW),
    .wr_addr   (tw_addr[8:0]),
    .wr_data   (tw_data[107:0])
  );

  fib_mem_1r1w #(.DEPTH(4096), .WIDTH(2)) port_table (
    .clk     (clk),
    .rd_en   (port_rd_en),
    .rd_addr ({walk_stage[80].epoch, decision_80.slot}),
    .rd_data (port_83),
    .wr_en   (tw_en && tw_table == TABLE_MEMBER_PORT),
    .wr_addr (tw_addr[11:0]),
    .wr_data (tw_data[1:0])
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (pay_valid !== valid_stage[67])
      $error("resolver %0d: payload out of step with its walk", PIPE);
`endif

endmodule
