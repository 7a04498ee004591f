module hit_counters_test;

  timeunit 1ns;
  timeprecision 1ps;

  import fib_pkg::*;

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
  // 3 pairs of equal slots back to back, 4 distinct slots on every pipe
  int one_slot_cycles = 0;

  always @(negedge clk) begin
    if (pattern == 1) one_slot_cycles++;
    for (int pipe = 0; pipe < 4; pipe++) begin
      result_t word;
      word = '0;
      res_valid[pipe] = pattern != 0 && $urandom_range(0, 99) < valid_rate;
      word.reason = $urandom_range(0, 99) < forward_rate ? REASON_NONE : 3'($urandom_range(1, 3));
      case (pattern)
        1: word.slot = 11'd77;
        2: word.slot = slots[$urandom_range(0, 7)];
        3: word.slot = slots[(cycle / 2 + pipe / 2) % 8];
        4: word.slot = 11'((cycle * 4 + pipe) % 2048);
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
      if (res_valid[pipe] && word.reason == REASON_NONE) reference[word.slot]++;
    end
    for (int index = 0; index < 8; index++) history[cycle % 64][index] = reference[slots[index]];
    cycle++;
  end

  function automatic longint counted(input int at_cycle, input logic [10:0] slot);
    for (int index = 0; index < 8; index++)
      if (slots[index] == slot) return history[at_cycle % 64][index];
    return -1;
  endfunction

  task automatic read_count(input logic [10:0] slot, output longint value, output int write_cycle,
                            output int done_cycle);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int waited;
    bus.write(16'h0230, 32'(slot), waited);
    write_cycle = cycle;
    do bus.read(16'h023c, status); while (!status[0]);
    done_cycle = cycle;
    bus.read(16'h0234, low);
    bus.read(16'h0238, high);
    value = {high[4:0], low};
  endtask

  task automatic report(input string name, input int failures);
    $display("check %s %s (%0d errors)", name, failures == 0 ? "passed" : "failed", failures);
  endtask

  task automatic settle();
    pattern = 0;
    repeat (8) @(posedge clk);
  endtask

  // after the traffic stops every count is exact
  task automatic check_all(inout int errors);
    longint value;
    int write_cycle;
    int done_cycle;
    for (int index = 0; index < 8; index++) begin
      read_count(slots[index], value, write_cycle, done_cycle);
      if (value != reference[slots[index]]) begin
        errors++;
        $display("slot %0d: count %0d, expected %0d", slots[index], value, reference[slots[index]]);
      end
    end
  endtask

  task automatic wait_clear(inout int errors);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      bus.read(16'h023c, status);
      polls++;
    end while (status[1] && polls < 5000);
    if (status[1]) errors++;
    for (int slot = 0; slot < 2048; slot++) reference[slot] = 0;
  endtask

  initial begin
    logic [31:0] status;
    longint value;
    int write_cycle;
    int done_cycle;
    int waited;
    int errors;
    int errors_before;
    errors = 0;

    // every reset clears the counters, busy until done
    repeat (4) @(posedge clk);
    #1;
    if (bus_ready !== 1'b0) errors++;
    @(negedge clk);
    rst_n = 1'b1;
    bus.read(16'h023c, status);
    if (status[1] !== 1'b1) errors++;
    wait_clear(errors);
    check_all(errors);
    report("hits_reset_clears", errors);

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

    // reads while results arrive on every pipe in every cycle: each read lies
    // between the count two cycles before the request and the count when
    // valid is seen, and nothing is lost
    errors_before = errors;
    valid_rate = 100;
    forward_rate = 100;
    pattern = 2;
    repeat (20) @(posedge clk);
    for (int round = 0; round < 40; round++) begin
      logic [10:0] slot;
      slot = slots[$urandom_range(0, 7)];
      read_count(slot, value, write_cycle, done_cycle);
      if (value < counted(write_cycle - 3, slot) || value > counted(done_cycle - 1, slot)) begin
        errors++;
        $display("read of slot %0d: %0d outside [%0d, %0d]", slot, value, counted(write_cycle - 3, slot),
                 counted(done_cycle - 1, slot));
      end
    end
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
    bus.write(16'h0240, 32'h0, waited);
    bus.read(16'h023c, status);
    if (status[1] !== 1'b1) errors++;
    wait_clear(errors);
    check_all(errors);
    pattern = 4;
    repeat (600) @(posedge clk);
    settle();
    for (int slot = 0; slot < 2048; slot += 97) begin
      read_count(11'(slot), value, write_cycle, done_cycle);
      if (value != reference[slot]) errors++;
    end
    report("hits_clear", errors - errors_before);

    $display("hit counters: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("check hit_counters_test failed (time-out)");
    $finish;
  end

endmodule
