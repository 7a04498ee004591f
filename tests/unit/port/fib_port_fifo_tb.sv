module fib_port_fifo_check #(
  parameter int    WIDTH         = 36,
  parameter int    DEPTH_WIDTH   = 4,
  parameter int    WRITE_HALF    = 4000,
  parameter int    READ_HALF     = 10000,
  parameter int    CAPACITY      = 16,
  parameter int    WRITE_SPACING = 1,
  parameter int    READ_SPACING  = 4,
  parameter string NAME          = "fifo"
) (
  output int passed,
  output int failed,
  output bit done
);

  localparam int WORDS = (WIDTH + 35) / 36;

  logic             write_clk = 1'b0;
  logic             read_clk = 1'b0;
  logic             write_flush = 1'b0;
  logic             write_enable;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_full;
  logic             read_reset_n = 1'b0;
  logic             read_flush = 1'b0;
  logic             read_enable;
  logic [WIDTH-1:0] read_data;
  logic             read_empty;

  always #(WRITE_HALF) write_clk = !write_clk;
  always #(READ_HALF) read_clk = !read_clk;

  fib_port_fifo #(.WIDTH(WIDTH), .DEPTH_WIDTH(DEPTH_WIDTH)) dut (.*);

  // writers and readers of the port gate their requests with the flags
  bit want_write = 1'b0;
  bit want_read = 1'b0;
  int write_percent = 100;
  int read_percent = 100;

  assign write_enable = want_write && !write_full;
  assign read_enable  = want_read;

  logic [WIDTH-1:0] expected [$];
  int               accepted = 0;
  int               delivered = 0;
  int               mismatches = 0;
  int               hold_errors = 0;
  longint           write_cycle = 0;
  longint           read_cycle = 0;
  longint           last_write = -1;
  longint           last_read = -1;
  int               write_gap = 0;
  int               read_gap = 0;

  function automatic logic [WIDTH-1:0] random_entry();
    logic [WIDTH+31:0] value;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32)
      value[bit_index +: 32] = $urandom();
    return value[WIDTH-1:0];
  endfunction

  function automatic void check(bit condition, string name, string detail = "");
    if (condition) begin
      passed++;
      $display("pass  %s %s  %s", NAME, name, detail);
    end else begin
      failed++;
      $display("FAIL  %s %s  %s", NAME, name, detail);
    end
  endfunction

  // write side: entries recorded as they are taken
  always @(posedge write_clk) begin
    write_cycle++;
    if (write_enable && !write_flush) begin
      expected.push_back(write_data);
      accepted++;
      if (last_write >= 0)
        write_gap = int'(write_cycle - last_write);
      last_write = write_cycle;
    end
    if (write_flush) begin
      expected.delete();
      last_write = -1;
    end
    write_data <= random_entry();
  end

  // read side: order, contents, and the popped entry held for three cycles
  int               hold_left = 0;
  logic [WIDTH-1:0] hold_value;

  always @(posedge read_clk) begin
    read_cycle++;
    if (!read_reset_n || read_flush)
      hold_left = 0;
    if (hold_left > 0) begin
      if (read_data !== hold_value)
        hold_errors++;
      hold_left--;
    end
    if (read_reset_n && !read_flush && read_enable && !read_empty) begin
      delivered++;
      if (expected.size() == 0 || read_data !== expected[0]) begin
        if (mismatches < 2)
          $display("  %s entry %0d read %h expected %h", NAME, delivered, read_data,
                   expected.size() != 0 ? expected[0] : 'x);
        mismatches++;
      end
      if (expected.size() != 0)
        void'(expected.pop_front());
      if (WORDS > 1) begin
        hold_left  = 3;
        hold_value = read_data;
      end
      if (last_read >= 0)
        read_gap = int'(read_cycle - last_read);
      last_read = read_cycle;
    end
    if (read_flush)
      last_read = -1;
  end

  // flags and presented entries once both sides are out of reset, for the
  // four-state run
  int unknown = 0;
  bit checking = 1'b0;

  always @(posedge write_clk)
    if (checking && $isunknown(write_full)) begin
      $display("  %s unknown write_full at %0t", NAME, $time);
      unknown++;
    end

  always @(posedge read_clk)
    if (checking && read_reset_n && ($isunknown(read_empty) || (!read_empty && $isunknown(read_data)))) begin
      $display("  %s unknown read side at %0t %b %h", NAME, $time, read_empty, read_data);
      unknown++;
    end

  bit write_on = 1'b0;
  bit read_on = 1'b0;

  always @(posedge write_clk)
    want_write <= write_on && ($urandom_range(99) < write_percent);

  always @(posedge read_clk)
    want_read <= read_on && ($urandom_range(99) < read_percent);

  // flush in the port's order: read side first, then the write side
  task automatic flush(bit with_reset);
    @(negedge read_clk);
    read_flush = 1'b1;
    if (with_reset)
      read_reset_n = 1'b0;
    repeat (4) @(negedge read_clk);
    read_reset_n = 1'b1;
    write_on = 1'b0;
    repeat (3) @(negedge write_clk);
    write_flush = 1'b1;
    repeat (3) @(negedge write_clk);
    write_flush = 1'b0;
    repeat (3) @(negedge read_clk);
    read_flush = 1'b0;
    mismatches = 0;
    delivered  = 0;
    accepted   = 0;
  endtask

  task automatic drain();
    write_on = 1'b0;
    read_on = 1'b1;
    read_percent = 100;
    repeat (20) @(posedge write_clk);
    for (int cycle = 0; cycle < 40 * READ_SPACING * CAPACITY && (expected.size() != 0 || !read_empty); cycle++)
      @(posedge read_clk);
    repeat (4) @(posedge read_clk);
  endtask

  int taken;

  initial begin
    repeat (3) @(negedge read_clk);
    read_reset_n = 1'b1;
    repeat (3) @(posedge read_clk);
    checking = 1'b1;

    // capacity with the reader stopped
    write_percent = 100;
    write_on = 1'b1;
    repeat (40 * WORDS * CAPACITY) @(posedge write_clk);
    check(accepted == CAPACITY && write_full, "capacity", $sformatf("%0d of %0d", accepted, CAPACITY));
    drain();
    check(delivered == CAPACITY && mismatches == 0 && expected.size() == 0 && read_empty,
          "drained in order", $sformatf("%0d delivered, %0d wrong", delivered, mismatches));

    // spacing of writes into an empty fifo, and of reads from a full one
    write_gap = 0;
    read_gap = 0;
    read_on = 1'b0;
    write_on = 1'b1;
    repeat (40 * WORDS * CAPACITY) @(posedge write_clk);
    taken = write_gap;
    read_on = 1'b1;
    repeat (6 * READ_SPACING) @(posedge read_clk);
    check(taken == WRITE_SPACING, "write spacing", $sformatf("%0d write cycles", taken));
    check(read_gap == READ_SPACING, "read spacing", $sformatf("%0d read cycles", read_gap));
    drain();
    check(mismatches == 0 && hold_errors == 0 && expected.size() == 0, "back to back in order",
          $sformatf("%0d delivered", delivered));

    // random rates on both sides
    for (int round = 0; round < 4; round++) begin
      write_percent = 10 + 30 * round;
      read_percent = 100 - 25 * round;
      write_on = 1'b1;
      read_on = 1'b1;
      repeat (60 * WORDS * CAPACITY) @(posedge write_clk);
      drain();
      check(mismatches == 0 && hold_errors == 0 && expected.size() == 0 && delivered == accepted,
            $sformatf("random rates %0d%% in, %0d%% out", write_percent, read_percent),
            $sformatf("%0d of %0d", delivered, accepted));
      mismatches = 0;
      delivered  = 0;
      accepted   = 0;
    end

    // flush mid-traffic, then mid-entry, then with a read-side reset
    for (int round = 0; round < 3; round++) begin
      write_percent = 60;
      read_percent = 50;
      write_on = 1'b1;
      read_on = 1'b1;
      repeat (20 * WORDS * CAPACITY + 7 * round) @(posedge write_clk);
      if (round == 1)
        wait (dut.stage_enable === 1'b1);
      read_on = 1'b0;
      flush(round == 2);
      check(read_empty, $sformatf("flush %0d leaves the fifo empty", round));
      write_percent = 70;
      write_on = 1'b1;
      read_on = 1'b1;
      repeat (30 * WORDS * CAPACITY) @(posedge write_clk);
      drain();
      check(mismatches == 0 && hold_errors == 0 && expected.size() == 0 && delivered == accepted && accepted > 0,
            $sformatf("flush %0d traffic after it in order", round), $sformatf("%0d of %0d", delivered, accepted));
    end

    if (WORDS > 1)
      check(hold_errors == 0, "popped entry held three cycles", $sformatf("%0d changes", hold_errors));
    check(unknown == 0, "no unknown flag or presented entry", $sformatf("%0d cycles", unknown));
    done = 1'b1;
  end

endmodule

module fib_port_fifo_tb;

  int  passed [3];
  int  failed [3];
  bit  done [3];

  // key: rx to core, status: rx to tx, result: core to tx, at the port's rates
  fib_port_fifo_check #(.WIDTH(340), .DEPTH_WIDTH(4), .WRITE_HALF(3999), .READ_HALF(10000), .CAPACITY(17),
                        .WRITE_SPACING(11), .READ_SPACING(14), .NAME("key")) key (
    .passed (passed[0]), .failed (failed[0]), .done (done[0]));

  fib_port_fifo_check #(.WIDTH(55), .DEPTH_WIDTH(5), .WRITE_HALF(4000), .READ_HALF(4001), .CAPACITY(33),
                        .WRITE_SPACING(3), .READ_SPACING(6), .NAME("status")) status (
    .passed (passed[1]), .failed (failed[1]), .done (done[1]));

  fib_port_fifo_check #(.WIDTH(36), .DEPTH_WIDTH(6), .WRITE_HALF(10000), .READ_HALF(3999), .CAPACITY(64),
                        .WRITE_SPACING(1), .READ_SPACING(4), .NAME("result")) result (
    .passed (passed[2]), .failed (failed[2]), .done (done[2]));

  initial begin
    wait (done[0] && done[1] && done[2]);
    $display("%0d passed, %0d failed", passed[0] + passed[1] + passed[2], failed[0] + failed[1] + failed[2]);
    if (failed[0] + failed[1] + failed[2] != 0)
      $fatal(1, "port fifo checks failed");
    $finish;
  end

  initial begin
    #100_000_000_000;
    $display("FAIL  time-out");
    $fatal(1, "port fifo bench timed out");
  end

endmodule
