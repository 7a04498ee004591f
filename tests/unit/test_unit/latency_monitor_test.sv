module latency_monitor_test;

  timeunit 1ns;
  timeprecision 1ps;

  import fib_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic [7:0]    stamp_count = '0;
  logic [3:0]    res_valid = '0;
  result_t [3:0] res = '0;
  logic          latency_fault;

  assign latency_fault = monitor.latency_fault;

  always_ff @(posedge clk) stamp_count <= stamp_count + 1'b1;

  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;

  bus_driver bus (.clk, .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ready, .bus_rvalid, .bus_rdata);

  fib_latency_monitor monitor (
    .clk, .rst_n, .stamp_count, .res_valid, .res,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ready, .bus_rvalid, .bus_rdata
  );

  int  expected_latency = 84;
  int  results = 0;
  int  wrong = 0;
  int  faults = 0;
  int  pipe_of_last = 0;
  int  latency_of_last = 0;
  bit  last_wrong = 1'b0;
  bit  driving = 1'b0;
  int  wrong_rate = 0;

  // results with stamps stamp_count - latency, now and then a wrong one
  always @(negedge clk) begin
    res_valid = '0;
    if (driving) begin
      for (int pipe = 3; pipe >= 0; pipe--) begin
        int latency;
        result_t word;
        latency = expected_latency;
        if ($urandom_range(0, 99) < wrong_rate) latency = expected_latency + $urandom_range(1, 200);
        res_valid[pipe] = $urandom_range(0, 3) != 0;
        word = '0;
        word.stamp = stamp_count - 8'(latency);
        res[pipe] = word;
        if (res_valid[pipe]) begin
          results++;
          if (8'(latency) != 8'(expected_latency)) wrong++;
          pipe_of_last = pipe;
          latency_of_last = latency;
          last_wrong = 8'(latency) != 8'(expected_latency);
        end
      end
    end
  end

  always @(posedge clk) if (latency_fault) faults++;

  task automatic report(input string name, input int failures);
    $display("check %s %s (%0d errors)", name, failures == 0 ? "passed" : "failed", failures);
  endtask

  initial begin
    logic [31:0] value;
    int waited;
    int errors;
    int errors_before;
    errors = 0;

    repeat (3) @(posedge clk);
    #1;
    if (bus_ready !== 1'b0) errors++;
    @(negedge clk);
    rst_n = 1'b1;
    bus.read(16'h0218, value);
    if (value !== 32'd84) errors++;
    bus.read(16'h021c, value);
    if (value !== 32'd0) errors++;
    report("latency_reset_values", errors);

    // correct latencies only
    errors_before = errors;
    driving = 1'b1;
    repeat (500) @(posedge clk);
    driving = 1'b0;
    repeat (3) @(posedge clk);
    bus.read(16'h021c, value);
    if (value != results) errors++;
    bus.read(16'h0220, value);
    if (value != 0 || faults != 0) errors++;
    bus.read(16'h0224, value);
    if (value[7:0] != 8'd84 || value[9:8] != 2'(pipe_of_last) || value[16] != 1'b0) errors++;
    report("latency_correct", errors - errors_before);

    // one result in ten wrong, counted exactly, with a fault pulse for each cycle
    errors_before = errors;
    bus.write(16'h0218, 32'd84, waited);
    results = 0;
    wrong = 0;
    faults = 0;
    wrong_rate = 10;
    driving = 1'b1;
    repeat (500) @(posedge clk);
    driving = 1'b0;
    repeat (3) @(posedge clk);
    bus.read(16'h021c, value);
    if (value != results) errors++;
    bus.read(16'h0220, value);
    if (value != wrong || wrong == 0 || faults == 0 || faults > wrong) errors++;
    bus.read(16'h0224, value);
    if (value[7:0] != 8'(latency_of_last) || value[16] != last_wrong) errors++;
    report("latency_errors", errors - errors_before);

    // another expectation, compared modulo 256
    errors_before = errors;
    expected_latency = 84 + 256;
    bus.write(16'h0218, 32'd84 + 32'd256, waited);
    results = 0;
    wrong = 0;
    wrong_rate = 0;
    faults = 0;
    driving = 1'b1;
    repeat (200) @(posedge clk);
    driving = 1'b0;
    repeat (3) @(posedge clk);
    bus.read(16'h0220, value);
    if (value != 0 || faults != 0) errors++;
    bus.read(16'h0218, value);
    if (value != 32'd340) errors++;
    report("latency_modulo", errors - errors_before);

    $display("latency monitor: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("check latency_monitor_test failed (time-out)");
    $finish;
  end

endmodule
