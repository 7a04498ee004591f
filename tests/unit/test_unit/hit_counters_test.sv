module hit_counters_test;

  timeunit 1ns;
  timeprecision 1ps;

  import fib_pkg::*;

  // figures of the interface document, in core cycles. A status poll adds up
  // to two cycles to a measured read. A read under full random traffic has
  // no bound, so LOAD_LIMIT only ends a run that hangs.
  localparam int BUS_TIMEOUT    = 1024;
  localparam int READ_CYCLES    = 8;
  localparam int STATUS_CYCLES  = 6;
  localparam int REREAD_CYCLES  = 3;
  localparam int CLEAR_CYCLES   = 1030;
  localparam int POLL           = 2;
  localparam int READ_LIMIT     = READ_CYCLES + POLL;
  localparam int LOAD_LIMIT     = 50000;

  logic clk;
  logic clk2x;

  // rising edges of both clocks coincide, as at the pll outputs
  initial begin
    clk = 1'b0;
    clk2x = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      clk2x = 1'b1;
      #5;
      clk2x = 1'b0;
      #5;
      clk2x = 1'b1;
      #5;
      clk = 1'b0;
      clk2x = 1'b0;
    end
  end

  logic          rst_n = 1'b0;
  logic [3:0]    res_valid = '0;
  result_t [3:0] res = '0;

  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;

  bus_driver bus (.clk, .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ready, .bus_rvalid, .bus_rdata);

  fib_hit_counters counters (
    .clk, .clk2x, .rst_n, .res_valid, .res,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ready, .bus_rvalid, .bus_rdata
  );

  // reference counts, and each slot's count cycle by cycle for the bounds
  longint      reference [2048];
  longint      history [64][8];
  int          cycle = 0;
  int          pattern = 0;
  int          forward_rate = 100;
  int          valid_rate = 100;
  logic [10:0] slots [8] = '{11'd3, 11'd4, 11'd100, 11'd2047, 11'd0, 11'd512, 11'd1024, 11'd77};

  initial for (int slot = 0; slot < 2048; slot++) reference[slot] = 0;

  // patterns: 0 idle, 1 one slot on all pipes, 2 random over eight slots,
  // 3 pairs of equal slots back to back, 4 distinct slots on every pipe,
  // 5 random over every slot, 6 a fixed slot per pipe, 7 hot_slot on all
  // pipes, 8 random over slots 1100 to 1999, none of which is in slots,
  // 9 as 8 on the even pipes only
  int          one_slot_cycles = 0;
  logic [10:0] fixed_slots [4] = '{11'd3, 11'd4, 11'd100, 11'd2047};
  logic [10:0] hot_slot = 11'd0;

  always @(negedge clk) begin
    if (pattern == 1) one_slot_cycles++;
    for (int pipe = 0; pipe < 4; pipe++) begin
      result_t word;
      word = '0;
      res_valid[pipe] = pattern != 0 && !(pattern == 9 && pipe % 2 == 1) && $urandom_range(0, 99) < valid_rate;
      word.reason = $urandom_range(0, 99) < forward_rate ? REASON_NONE : 3'($urandom_range(1, 3));
      case (pattern)
        1: word.slot = 11'd77;
        2: word.slot = slots[$urandom_range(0, 7)];
        3: word.slot = slots[(cycle / 2 + pipe / 2) % 8];
        4: word.slot = 11'((cycle * 4 + pipe) % 2048);
        5: word.slot = 11'($urandom_range(0, 2047));
        6: word.slot = fixed_slots[pipe];
        7: word.slot = hot_slot;
        8, 9: word.slot = 11'($urandom_range(1100, 1999));
        default: word.slot = '0;
      endcase
      res[pipe] = word;
    end
  end

  // history[cycle % 64] holds the counts after that cycle's results
  always @(posedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      result_t word;
      word = res[pipe];
      if (rst_n && res_valid[pipe] && word.reason == REASON_NONE) reference[word.slot]++;
    end
    for (int index = 0; index < 8; index++) history[cycle % 64][index] = reference[slots[index]];
    cycle++;
  end

  function automatic longint counted(input int at_cycle, input logic [10:0] slot);
    for (int index = 0; index < 8; index++)
      if (slots[index] == slot) return history[at_cycle % 64][index];
    return -1;
  endfunction

  // every write must be taken at once. A write that waits the register bus
  // time-out is withdrawn, as the decoder would end it.
  int bus_waits = 0;
  int longest_read = 0;

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    int waited;
    bus.write_within(address, data, BUS_TIMEOUT, waited);
    if (waited != 0) begin
      bus_waits++;
      $display("write of %h to %h waited %0d cycles", data, address, waited);
    end
  endtask

  // polls until the count is valid. done_cycle is the cycle of the poll
  // that saw it, -1 if none did within limit cycles of from_cycle.
  task automatic wait_count(input int from_cycle, input int limit, output longint value, output int done_cycle);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    do bus.read(16'h023c, status); while (!status[0] && cycle - from_cycle <= limit);
    done_cycle = status[0] ? cycle - 1 : -1;
    bus.read(16'h0234, low);
    bus.read(16'h0238, high);
    value = {high[4:0], low};
  endtask

  // a read of a slot: the write, then polls until the count is valid. floor
  // is the tracked count two cycles before the write.
  task automatic read_count(input logic [10:0] slot, input int limit, output longint value,
                            output int write_cycle, output int done_cycle, output longint floor);
    write_register(16'h0230, 32'(slot));
    write_cycle = cycle;
    floor = counted(write_cycle - 3, slot);
    wait_count(write_cycle, limit, value, done_cycle);
  endtask

  // a read that must end within limit cycles and give the exact count
  task automatic read_exact(input logic [10:0] slot, input int limit, inout int errors);
    longint value;
    longint floor;
    int write_cycle;
    int done_cycle;
    read_count(slot, limit, value, write_cycle, done_cycle, floor);
    if (done_cycle < 0) begin
      errors++;
      $display("slot %0d: count never valid", slot);
    end else if (value != reference[slot]) begin
      errors++;
      $display("slot %0d: count %0d, expected %0d", slot, value, reference[slot]);
    end
  endtask

  // a count taken while the tracked slots are hit must lie between the count
  // two cycles before the write and the count when valid is seen
  task automatic check_between(input logic [10:0] slot, input longint value, input longint floor,
                               input int write_cycle, input int done_cycle, input int limit, inout int errors);
    if (done_cycle < 0) begin
      errors++;
      $display("read of slot %0d not valid within %0d cycles", slot, limit);
    end else begin
      if (done_cycle - write_cycle > longest_read) longest_read = done_cycle - write_cycle;
      if (value < floor || value > counted(done_cycle - 1, slot)) begin
        errors++;
        $display("read of slot %0d: %0d outside [%0d, %0d]", slot, value, floor, counted(done_cycle - 1, slot));
      end
    end
  endtask

  task automatic read_between(input logic [10:0] slot, input int limit, inout int errors);
    longint value;
    longint floor;
    int write_cycle;
    int done_cycle;
    read_count(slot, limit, value, write_cycle, done_cycle, floor);
    check_between(slot, value, floor, write_cycle, done_cycle, limit, errors);
  endtask

  // the status must show a read in progress and no count for at least
  // cycles cycles, while every access is taken at once
  task automatic check_pending(input int cycles, input string what, inout int errors);
    logic [31:0] status;
    int start;
    start = cycle;
    while (cycle - start < cycles) begin
      bus.read(16'h023c, status);
      if (status[2:0] !== 3'b100) begin
        errors++;
        $display("%s: HIT_STATUS %h after %0d cycles", what, status, cycle - start);
        break;
      end
      write_register(16'h0244, 32'h0);
      repeat (20) @(posedge clk);
    end
  endtask

  // HIT_SLOT writes in consecutive cycles, each to another of the eight
  // slots than the one before. write_cycle and floor are those of the last
  // write, as in read_count.
  logic [7:0][31:0] burst;

  task automatic fill_burst(input int count);
    int index;
    int previous;
    previous = -1;
    for (int write = 0; write < count; write++) begin
      do index = $urandom_range(0, 7); while (index == previous);
      burst[write] = 32'(slots[index]);
      previous = index;
    end
  endtask

  task automatic write_burst(input int count, output int write_cycle, output longint floor);
    int waited;
    bus.write_burst(16'h0230, burst, count, BUS_TIMEOUT, waited);
    write_cycle = cycle;
    floor = counted(write_cycle - 3, 11'(burst[count - 1]));
    if (waited != 0) begin
      bus_waits++;
      $display("burst of %0d HIT_SLOT writes waited %0d cycles", count, waited);
    end
  endtask

  // a HIT_SLOT write a few cycles ahead of a burst, so that its read is in
  // flight when the burst starts
  task automatic write_lead(input int gap);
    write_register(16'h0230, 32'(slots[$urandom_range(0, 7)]));
    repeat (gap) @(posedge clk);
  endtask

  task automatic read_hit_count(output longint value);
    logic [31:0] low;
    logic [31:0] high;
    bus.read(16'h0234, low);
    bus.read(16'h0238, high);
    value = {high[4:0], low};
  endtask

  // after a burst of count writes, every status poll shows the read in
  // progress until the count is valid, and with a deadline every poll taken
  // that many cycles or more after the last write shows the count valid.
  // The count must then be that of the last slot written, exact or between
  // the bounds.
  task automatic check_burst(input int count, input int write_cycle, input longint floor, input int deadline,
                             input int limit, input logic exact, inout int errors);
    logic [10:0] slot;
    logic [31:0] status;
    logic        wrong;
    longint      value;
    int          done_cycle;
    slot = 11'(burst[count - 1]);
    status = '0;
    wrong = 1'b0;
    while (status[0] !== 1'b1 && cycle - write_cycle <= limit) begin
      bus.read(16'h023c, status);
      if (!wrong && (status[0] === 1'b1 ? status[2:0] !== 3'b001 :
                     status[2:0] !== 3'b100 || (deadline > 0 && cycle - write_cycle >= deadline))) begin
        wrong = 1'b1;
        $display("burst of %0d ending with slot %0d: HIT_STATUS %h %0d cycles after the last write", count, slot,
                 status, cycle - write_cycle);
      end
    end
    if (wrong) errors++;
    done_cycle = status[0] === 1'b1 ? cycle - 1 : -1;
    read_hit_count(value);
    if (!exact) begin
      check_between(slot, value, floor, write_cycle, done_cycle, limit, errors);
    end else if (done_cycle < 0) begin
      errors++;
      $display("burst of %0d ending with slot %0d: count never valid", count, slot);
    end else begin
      if (done_cycle - write_cycle > longest_read) longest_read = done_cycle - write_cycle;
      if (value != reference[slot]) begin
        errors++;
        $display("burst of %0d ending with slot %0d: count %0d, expected %0d, %0d cycles after the last write",
                 count, slot, value, reference[slot], done_cycle - write_cycle);
      end
    end
  endtask

  // writes that waited count against the check they fall in
  int waits_reported = 0;

  task automatic report(input string name, input int errors);
    int failures;
    failures = errors + bus_waits - waits_reported;
    waits_reported = bus_waits;
    $display("check %s %s (%0d errors)", name, failures == 0 ? "passed" : "failed", failures);
  endtask

  task automatic settle();
    pattern = 0;
    repeat (8) @(posedge clk);
  endtask

  // after the traffic stops every count is exact
  task automatic check_all(inout int errors);
    for (int index = 0; index < 8; index++) read_exact(slots[index], READ_LIMIT, errors);
  endtask

  task automatic check_every(inout int errors);
    for (int slot = 0; slot < 2048; slot++) read_exact(11'(slot), READ_LIMIT, errors);
  endtask

  // waits for the clear, which must end within limit cycles
  task automatic wait_clear(input int limit, inout int errors);
    logic [31:0] status;
    int start;
    start = cycle;
    do bus.read(16'h023c, status); while (status[1] && cycle - start <= limit);
    if (status[1]) begin
      errors++;
      $display("clear still busy after %0d cycles", cycle - start);
    end
    for (int slot = 0; slot < 2048; slot++) reference[slot] = 0;
  endtask

  initial begin
    logic [31:0] status;
    longint value;
    longint floor;
    int write_cycle;
    int done_cycle;
    int errors;
    int errors_before;
    int start;
    errors = 0;

    // every reset clears the counters, busy until done
    repeat (4) @(posedge clk);
    #1;
    if (bus_ready !== 1'b0) errors++;
    @(negedge clk);
    rst_n = 1'b1;
    bus.read(16'h023c, status);
    if (status[1] !== 1'b1) errors++;
    wait_clear(CLEAR_CYCLES, errors);
    check_all(errors);
    report("hits_reset_clears", errors);

    // with no traffic, a status read taken six cycles after the write
    errors_before = errors;
    for (int round = 0; round < 4; round++) begin
      write_register(16'h0230, 32'(slots[round]));
      repeat (5) @(posedge clk);
      bus.read(16'h023c, status);
      if (status[2:0] !== 3'b001) begin
        errors++;
        $display("HIT_STATUS %h six cycles after HIT_SLOT", status);
      end
    end
    report("hits_read_cycles", errors - errors_before);

    // back-to-back increments of one slot on all four pipes, the bypass case
    errors_before = errors;
    pattern = 1;
    repeat (1000) @(posedge clk);
    settle();
    check_all(errors);
    if (reference[77] != 4 * one_slot_cycles || one_slot_cycles < 990) begin
      errors++;
      $display("slot 77: %0d counted, %0d cycles", reference[77], one_slot_cycles);
    end
    report("hits_one_slot_bypass", errors - errors_before);

    // equal slots in pairs back to back, and random slots with drops and bubbles
    errors_before = errors;
    pattern = 3;
    repeat (1000) @(posedge clk);
    pattern = 2;
    valid_rate = 80;
    forward_rate = 70;
    repeat (3000) @(posedge clk);
    settle();
    check_all(errors);
    report("hits_mixed_slots", errors - errors_before);

    // reads while results arrive on every pipe in every cycle
    errors_before = errors;
    valid_rate = 100;
    forward_rate = 100;
    pattern = 2;
    repeat (20) @(posedge clk);
    for (int round = 0; round < 40; round++) read_between(slots[$urandom_range(0, 7)], LOAD_LIMIT, errors);
    settle();
    check_all(errors);
    report("hits_reads_under_traffic", errors - errors_before);

    // reason other than forwarded, and invalid results, are never counted
    errors_before = errors;
    forward_rate = 0;
    pattern = 2;
    repeat (500) @(posedge clk);
    forward_rate = 100;
    valid_rate = 0;
    repeat (500) @(posedge clk);
    valid_rate = 100;
    settle();
    check_all(errors);
    report("hits_only_forwarded", errors - errors_before);

    // clear: busy for about 1,024 core cycles, then every count is zero
    errors_before = errors;
    write_register(16'h0240, 32'h0);
    bus.read(16'h023c, status);
    if (status[1] !== 1'b1) errors++;
    wait_clear(CLEAR_CYCLES, errors);
    check_all(errors);
    pattern = 4;
    repeat (600) @(posedge clk);
    settle();
    for (int slot = 0; slot < 2048; slot += 97) read_exact(11'(slot), READ_LIMIT, errors);
    report("hits_clear", errors - errors_before);

    // a core reset in mid-traffic, and a HIT_CLEAR in the first cycle after
    // it, while the reset's own clear runs: taken at once, and a second
    // clear follows the first
    errors_before = errors;
    pattern = 5;
    repeat (300) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    pattern = 0;
    start = cycle;
    write_register(16'h0240, 32'h0);
    bus.read(16'h023c, status);
    if (status[1:0] !== 2'b10) errors++;
    wait_clear(2 * CLEAR_CYCLES, errors);
    if (cycle - start < 2 * CLEAR_CYCLES - 20) begin
      errors++;
      $display("the HIT_CLEAR after the reset ran no second clear (%0d cycles)", cycle - start);
    end
    for (int slot = 0; slot < 2048; slot += 13) read_exact(11'(slot), READ_LIMIT, errors);
    pattern = 5;
    repeat (500) @(posedge clk);
    settle();
    for (int slot = 0; slot < 2048; slot += 13) read_exact(11'(slot), READ_LIMIT, errors);
    report("hits_clear_after_reset", errors - errors_before);

    // reads while all four pipes forward to random slots in every cycle,
    // written back to back: every write is taken at once, only the last one
    // answers, and every count is exact once the traffic stops
    errors_before = errors;
    pattern = 5;
    repeat (20) @(posedge clk);
    for (int round = 0; round < 12; round++) read_between(slots[round % 8], LOAD_LIMIT, errors);
    for (int round = 0; round < 12; round++) begin
      for (int write = 0; write < 4; write++) write_register(16'h0230, 32'(slots[(round + write + 3) % 8]));
      read_between(slots[round % 8], LOAD_LIMIT, errors);
    end
    settle();
    check_every(errors);
    report("hits_reads_under_load", errors - errors_before);

    // every pipe on its own fixed slot, so that neither pair ever has an edge
    // for slot 0: the read stays in progress while the bus takes every
    // access, and ends with the exact count once the traffic stops
    errors_before = errors;
    pattern = 6;
    repeat (20) @(posedge clk);
    write_register(16'h0230, 32'(slots[4]));
    check_pending(3000, "read of an idle slot under a fixed pattern", errors);
    start = cycle;
    settle();
    wait_count(start, 8 + READ_LIMIT, value, done_cycle);
    if (done_cycle < 0 || value != reference[slots[4]]) begin
      errors++;
      $display("read of slot 0 after the traffic stopped: %0d, expected %0d, done %0d", value,
               reference[slots[4]], done_cycle);
    end
    check_all(errors);
    report("hits_read_waits_fixed_pattern", errors - errors_before);

    // a HIT_SLOT written while a read waits replaces it. The new slot is hit
    // by pair 0 only, so pair 0 answers and pair 1 waits; its answer must
    // not be taken for a third slot that only pair 1 hits. Once pair 1 hits
    // the slot read as well, the read ends under the traffic.
    errors_before = errors;
    pattern = 6;
    repeat (20) @(posedge clk);
    write_register(16'h0230, 32'(slots[4]));
    repeat (50) @(posedge clk);
    write_register(16'h0230, 32'(slots[0]));
    check_pending(500, "read of a slot that pair 1 never hits", errors);
    write_register(16'h0230, 32'(slots[2]));
    write_cycle = cycle;
    floor = counted(write_cycle - 3, slots[2]);
    check_pending(500, "read of a slot that pair 0 never hits", errors);
    fixed_slots[1] = slots[2];
    start = cycle;
    wait_count(start, READ_LIMIT + 4, value, done_cycle);
    check_between(slots[2], value, floor, write_cycle, done_cycle, cycle - write_cycle, errors);
    fixed_slots[1] = slots[1];
    write_register(16'h0230, 32'(slots[4]));
    check_pending(200, "read of an idle slot", errors);
    fixed_slots[3] = slots[0];
    write_register(16'h0230, 32'(slots[0]));
    write_cycle = cycle;
    floor = counted(write_cycle - 3, slots[0]);
    wait_count(write_cycle, READ_LIMIT + 4, value, done_cycle);
    check_between(slots[0], value, floor, write_cycle, done_cycle, READ_LIMIT + 4, errors);
    fixed_slots[3] = slots[3];
    settle();
    check_all(errors);
    report("hits_read_replaced", errors - errors_before);

    // requests that meet: a second HIT_SLOT during a read reads the second
    // slot, a HIT_SLOT during a clear is read after it, a HIT_CLEAR during a
    // clear runs one more, and a HIT_CLEAR during a read makes the read again
    errors_before = errors;
    pattern = 2;
    repeat (200) @(posedge clk);
    settle();
    for (int round = 0; round < 8; round++) begin
      write_register(16'h0230, 32'(slots[(round + 1) % 8]));
      read_exact(slots[round], READ_LIMIT, errors);
    end
    write_register(16'h0240, 32'h0);
    start = cycle;
    read_count(slots[2], CLEAR_CYCLES + READ_LIMIT, value, write_cycle, done_cycle, floor);
    if (done_cycle < 0 || value != 0 || done_cycle - start < 1000) begin
      errors++;
      $display("HIT_SLOT during a clear: %0d after %0d cycles", value, done_cycle - start);
    end
    wait_clear(CLEAR_CYCLES, errors);
    pattern = 2;
    repeat (200) @(posedge clk);
    settle();
    start = cycle;
    write_register(16'h0240, 32'h0);
    repeat (100) @(posedge clk);
    write_register(16'h0240, 32'h0);
    write_register(16'h0240, 32'h0);
    wait_clear(2 * CLEAR_CYCLES, errors);
    if (cycle - start < 2 * CLEAR_CYCLES - 20) begin
      errors++;
      $display("HIT_CLEAR during a clear ran no second clear (%0d cycles)", cycle - start);
    end
    check_all(errors);
    pattern = 2;
    repeat (200) @(posedge clk);
    settle();
    write_register(16'h0230, 32'(slots[3]));
    write_register(16'h0240, 32'h0);
    start = cycle;
    wait_count(start, CLEAR_CYCLES + READ_LIMIT, value, done_cycle);
    if (done_cycle < 0 || value != 0 || done_cycle - start < 1000) begin
      errors++;
      $display("HIT_CLEAR during a read: count %0d, done %0d cycles after", value, done_cycle - start);
    end
    wait_clear(CLEAR_CYCLES, errors);

    // the same with pair 0 answered and pair 1 waiting under traffic when
    // HIT_CLEAR is written: pair 0's count from before the clear is dropped
    pattern = 6;
    fixed_slots[0] = slots[5];
    repeat (200) @(posedge clk);
    write_register(16'h0230, 32'(slots[5]));
    check_pending(100, "read that pair 1 cannot answer", errors);
    write_register(16'h0240, 32'h0);
    pattern = 0;
    start = cycle;
    wait_count(start, CLEAR_CYCLES + READ_LIMIT, value, done_cycle);
    if (done_cycle < 0 || value != 0 || done_cycle - start < 1000) begin
      errors++;
      $display("HIT_CLEAR during a waiting read: count %0d, done %0d cycles after", value, done_cycle - start);
    end
    fixed_slots[0] = 11'd3;
    wait_clear(CLEAR_CYCLES, errors);
    report("hits_requests_meet", errors - errors_before);

    // HIT_SLOT writes in consecutive cycles with no traffic, most of them
    // while the read of a write two to six cycles earlier is in flight. The
    // eight slots get their own counts first, so that a count taken for an
    // earlier write of the burst would show. Status polls are two cycles
    // apart, so every other round starts polling a cycle later to poll the
    // deadline on both phases.
    errors_before = errors;
    pattern = 7;
    for (int index = 0; index < 8; index++) begin
      hot_slot = slots[index];
      repeat (20 * (index + 1)) @(posedge clk);
    end
    settle();
    for (int count = 2; count <= 8; count++) begin
      for (int round = 0; round < 8; round++) begin
        fill_burst(count);
        if (round >= 3) write_lead(round - 3);
        write_burst(count, write_cycle, floor);
        repeat (round % 2) @(posedge clk);
        check_burst(count, write_cycle, floor, STATUS_CYCLES + REREAD_CYCLES, READ_LIMIT + REREAD_CYCLES, 1'b1,
                    errors);
      end
    end
    report("hits_slot_bursts", errors - errors_before);

    // the same under traffic to other slots: first on the even pipes only,
    // so that every read is made on the edge between core edges and the tag
    // can advance four times before its compare, then on all pipes with each
    // pair's edges free at random, and last under full traffic to the slots
    // read
    errors_before = errors;
    pattern = 9;
    for (int round = 0; round < 28; round++) begin
      fill_burst(2 + round % 7);
      write_burst(2 + round % 7, write_cycle, floor);
      check_burst(2 + round % 7, write_cycle, floor, 0, LOAD_LIMIT, 1'b1, errors);
    end
    pattern = 8;
    for (int round = 0; round < 252; round++) begin
      valid_rate = 40 + 20 * (round % 3);
      fill_burst(2 + round % 7);
      if (round % 2 == 1) write_lead($urandom_range(0, 4));
      write_burst(2 + round % 7, write_cycle, floor);
      check_burst(2 + round % 7, write_cycle, floor, 0, LOAD_LIMIT, 1'b1, errors);
    end
    valid_rate = 100;
    pattern = 2;
    for (int round = 0; round < 42; round++) begin
      fill_burst(2 + round % 7);
      if (round % 2 == 1) write_lead($urandom_range(0, 4));
      write_burst(2 + round % 7, write_cycle, floor);
      check_burst(2 + round % 7, write_cycle, floor, 0, LOAD_LIMIT, 1'b0, errors);
    end
    settle();
    check_all(errors);
    report("hits_slot_bursts_traffic", errors - errors_before);

    // bursts while a read waits under a fixed pattern of other slots, in odd
    // rounds after pair 0 has answered it. The read of the last slot stays in
    // progress with HIT_COUNT unchanged, and ends once the traffic stops or
    // leaves edges free.
    errors_before = errors;
    fixed_slots = '{11'd1100, 11'd1101, 11'd1102, 11'd1103};
    for (int round = 0; round < 14; round++) begin
      logic [10:0] waiting;
      longint      completed;
      waiting = slots[round % 8];
      fixed_slots[0] = round % 2 == 1 ? waiting : 11'd1100;
      pattern = 6;
      read_hit_count(completed);
      repeat (20) @(posedge clk);
      write_register(16'h0230, 32'(waiting));
      repeat (20) @(posedge clk);
      fill_burst(2 + round % 7);
      write_burst(2 + round % 7, write_cycle, floor);
      check_pending(60, "burst while a read waits", errors);
      read_hit_count(value);
      if (value != completed) begin
        errors++;
        $display("HIT_COUNT %0d while a burst's read waits, %0d before it", value, completed);
      end
      valid_rate = 60;
      pattern = round % 4 < 2 ? 8 : 0;
      check_burst(2 + round % 7, write_cycle, floor, 0, LOAD_LIMIT, 1'b0, errors);
      valid_rate = 100;
    end
    fixed_slots = '{11'd3, 11'd4, 11'd100, 11'd2047};
    settle();
    check_all(errors);
    report("hits_slot_bursts_waiting", errors - errors_before);

    $display("hit counters: %0d errors, %0d writes waited, longest read %0d cycles", errors, bus_waits,
             longest_read);
    $finish;
  end

  initial begin
    #20ms;
    $display("check hit_counters_test failed (time-out)");
    $finish;
  end

endmodule
