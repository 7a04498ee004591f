module fifo_check #(
  parameter int WIDTH = 40,
  parameter int DEPTH = 16,
  parameter bit BLOCK_RAM = 1'b0,
  parameter real WRITE_HALF = 4.0,
  parameter real READ_HALF = 10.0,
  parameter string NAME = "fifo"
) (
  output logic done
);

  timeunit 1ns;
  timeprecision 1ps;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n = 1'b0;
  logic write_valid = 1'b0;
  logic write_ready;
  logic read_valid;
  logic read_ready = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] read_data;

  // clocks drift by up to 5 percent from cycle to cycle
  always begin
    #(WRITE_HALF * (0.95 + 0.1 * ($urandom % 100) / 100.0));
    write_clk = ~write_clk;
  end

  always begin
    #(READ_HALF * (0.95 + 0.1 * ($urandom % 100) / 100.0));
    read_clk = ~read_clk;
  end

  logic wr_full;
  logic rd_empty;

  assign write_ready = !wr_full;
  assign read_valid = !rd_empty;

  fib_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .BLOCK_RAM(BLOCK_RAM)) fifo (
    .wr_clk(write_clk), .wr_rst_n(write_rst_n), .wr_en(write_valid), .wr_data(write_data), .wr_full,
    .rd_clk(read_clk), .rd_rst_n(read_rst_n), .rd_en(read_ready), .rd_data(read_data), .rd_empty
  );

  logic [WIDTH-1:0] expected [$];
  int               errors = 0;
  int               received = 0;
  int               write_chance = 70;
  int               read_chance = 60;
  bit               writing = 1'b0;
  logic [31:0]      serial = 0;

  // writer: one random word per accepted cycle
  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      expected.push_back(write_data);
      serial <= serial + 1;
    end
  end

  // checked one edge into a reset, so an edge that meets the assertion is not a race
  bit write_resetting = 1'b0;
  bit read_resetting = 1'b0;

  always @(negedge write_clk) begin
    if (write_resetting && !write_rst_n && write_ready !== 1'b0) errors++;
    write_resetting <= !write_rst_n;
    if (!(write_valid && !write_ready)) begin
      write_valid <= writing && ($urandom_range(0, 99) < write_chance);
      write_data <= WIDTH'({$urandom, $urandom, serial});
    end
  end

  // reader: checks every word against the writer's order
  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      if (expected.size() == 0 || read_data !== expected[0]) begin
        errors++;
        if (errors < 5) $display("%s: read %h, expected %h", NAME, read_data, expected.size() ? expected[0] : 'x);
      end
      if (expected.size() != 0) void'(expected.pop_front());
      received++;
    end
  end

  always @(negedge read_clk) begin
    if (read_resetting && !read_rst_n && read_valid !== 1'b0) errors++;
    read_resetting <= !read_rst_n;
    read_ready <= ($urandom_range(0, 99) < read_chance);
  end

  task automatic reset_both();
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    repeat (4) @(posedge read_clk);
    repeat (4) @(posedge write_clk);
    expected.delete();
  endtask

  initial begin
    int accepted;
    int errors_before;
    done = 1'b0;

    // random traffic
    reset_both();
    @(negedge write_clk) write_rst_n = 1'b1;
    @(negedge read_clk) read_rst_n = 1'b1;
    writing = 1'b1;
    wait (received >= 3000);
    writing = 1'b0;
    while (expected.size() != 0) @(posedge read_clk);
    #100;
    $display("check %s_order %s (%0d words, %0d errors)", NAME, errors == 0 ? "passed" : "failed", received, errors);

    // fill: DEPTH words in the storage and one in the output register
    errors_before = errors;
    read_chance = 0;
    repeat (4) @(posedge read_clk);
    accepted = 0;
    writing = 1'b1;
    write_chance = 100;
    fork
      begin
        while (1) begin
          @(posedge write_clk);
          if (write_valid && write_ready) accepted++;
        end
      end
      begin
        repeat (DEPTH * 4 + 20) @(posedge write_clk);
        repeat (6) @(posedge read_clk);
      end
    join_any
    disable fork;
    writing = 1'b0;
    if (accepted != DEPTH + 1 || write_ready !== 1'b0) errors++;
    read_chance = 100;
    while (expected.size() != 0) @(posedge read_clk);
    repeat (4) @(posedge read_clk);
    if (read_valid !== 1'b0) errors++;
    $display("check %s_full %s (%0d accepted of %0d)", NAME, errors == errors_before ? "passed" : "failed",
             accepted, DEPTH + 1);

    // reset of both sides in mid-traffic, then a write in the first cycle
    errors_before = errors;
    read_chance = 30;
    write_chance = 90;
    writing = 1'b1;
    repeat (DEPTH + 7) @(posedge write_clk);
    @(negedge write_clk);
    writing = 1'b0;
    reset_both();
    if (write_ready !== 1'b0 || read_valid !== 1'b0) errors++;
    @(negedge write_clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    #0.01;
    if (write_ready !== 1'b1) errors++;
    write_valid <= 1'b1;
    write_data <= WIDTH'(32'hfeed_0001);
    @(posedge write_clk);
    if (!write_ready) errors++;
    writing = 1'b1;
    read_chance = 60;
    received = 0;
    wait (received >= 500);
    writing = 1'b0;
    while (expected.size() != 0) @(posedge read_clk);
    #100;
    $display("check %s_reset %s (%0d words after reset)", NAME, errors == errors_before ? "passed" : "failed",
             received);
    done = 1'b1;
  end

endmodule

module fifo_test;

  timeunit 1ns;
  timeprecision 1ps;

  logic [3:0] done;

  fifo_check #(.WIDTH(40), .DEPTH(16), .WRITE_HALF(4.0), .READ_HALF(10.0), .NAME("fifo_lut_fast_writer"))
    lut_fast (.done(done[0]));
  fifo_check #(.WIDTH(40), .DEPTH(16), .WRITE_HALF(10.0), .READ_HALF(4.0), .NAME("fifo_lut_fast_reader"))
    lut_slow (.done(done[1]));
  fifo_check #(.WIDTH(72), .DEPTH(512), .BLOCK_RAM(1'b1), .WRITE_HALF(4.0), .READ_HALF(10.0),
               .NAME("fifo_block_fast_writer")) block_fast (.done(done[2]));
  fifo_check #(.WIDTH(72), .DEPTH(512), .BLOCK_RAM(1'b1), .WRITE_HALF(8.33), .READ_HALF(10.0),
               .NAME("fifo_block_near")) block_near (.done(done[3]));

  initial begin
    wait (&done);
    $finish;
  end

  initial begin
    #5ms;
    $display("check fifo_test failed (time-out)");
    $finish;
  end

endmodule
