module wrapper_test;

  timeunit 1ns;
  timeprecision 1ps;

  int failures;

  task automatic report(input string name, input int errors);
    $display("check %s %s (%0d errors)", name, errors == 0 ? "passed" : "failed", errors);
    if (errors != 0) failures++;
  endtask

  // pll model from a 25 MHz oscillator, sdram clock at 90 degrees
  logic clk_osc = 1'b0;
  logic clk_core;
  logic clk_core2x;
  logic clk_tx;
  logic clk_sdram;
  logic locked;

  always #20 clk_osc = ~clk_osc;

  fib_pll #(.SDRAM_PHASE(90)) pll (.clk_osc, .clk_core, .clk_core2x, .clk_tx, .clk_sdram, .locked);

  function automatic bit differs(input realtime first, input realtime second);
    return first - second > 0.0005 || second - first > 0.0005;
  endfunction

  realtime last_core = -1;
  realtime last_core2x = -1;
  realtime last_tx = -1;
  realtime last_sdram = -1;
  int      pll_errors = 0;
  int      core_edges = 0;

  always @(posedge clk_core2x) begin
    if (last_core2x >= 0 && differs($realtime - last_core2x, 10.0)) pll_errors++;
    last_core2x = $realtime;
  end

  always @(posedge clk_tx) begin
    if (last_tx >= 0 && differs($realtime - last_tx, 8.0)) pll_errors++;
    last_tx = $realtime;
  end

  always @(posedge clk_sdram) begin
    if (last_sdram >= 0 && differs($realtime - last_sdram, 10.0)) pll_errors++;
    last_sdram = $realtime;
  end

  // every core edge meets a core2x edge, and clk_sdram lags by 2.5 ns
  always @(posedge clk_core) begin
    #0.001;
    if (last_core >= 0 && differs($realtime - 0.001 - last_core, 20.0)) pll_errors++;
    if (differs(last_core2x, $realtime - 0.001)) pll_errors++;
    if (!locked) pll_errors++;
    last_core = $realtime - 0.001;
    core_edges++;
    #2.5;
    if (differs(last_sdram, $realtime - 0.001)) pll_errors++;
  end

  // core reset through the reset synchronizer
  logic async_rst_n = 1'b0;
  logic rst_n;
  logic upd_phase;

  fib_reset_synchronizer reset_sync (.clk(clk_core), .async_rst_n, .rst_n);
  fib_update_phase phase (.clk(clk_core), .rst_n, .upd_phase);

  // clock gate as an enable on a counter
  logic enable = 1'b0;
  logic scan_enable = 1'b0;
  logic clk_enable;
  int   gated_count = 0;

  fib_clock_gate gate (.clk(clk_core), .enable, .scan_enable, .clk_enable);

  always_ff @(posedge clk_core) if (clk_enable) gated_count <= gated_count + 1;

  // synchronizer into the core domain
  logic [3:0] sync_in = '0;
  logic [3:0] sync_out;

  fib_synchronizer #(.WIDTH(4)) sync (.clk(clk_core), .rst_n, .data_in(sync_in), .data_out(sync_out));

  // ddr output looped into a ddr input clocked 2 ns later
  logic       clk_rx;
  logic [4:0] send_rise = '0;
  logic [4:0] send_fall = '0;
  logic [4:0] wire_pads;
  logic [4:0] got_rise;
  logic [4:0] got_fall;

  assign #2 clk_rx = clk_tx;

  fib_ddr_output #(.WIDTH(5)) ddr_out (.clk(clk_tx), .data_rise(send_rise), .data_fall(send_fall), .pad(wire_pads));
  fib_ddr_input #(.WIDTH(5)) ddr_in (.clk(clk_rx), .pad(wire_pads), .data_rise(got_rise), .data_fall(got_fall));

  // single data rate pads
  logic [7:0] in_pads = '0;
  logic [7:0] in_word;
  logic [7:0] out_word = '0;
  logic [7:0] out_pads;
  logic [7:0] bidir_out = '0;
  logic       bidir_drive = 1'b0;
  logic [7:0] bidir_in;
  wire  [7:0] bidir_pads;
  logic [7:0] far_end = 8'h5a;
  logic       far_drive = 1'b0;

  assign bidir_pads = far_drive ? far_end : 8'hzz;

  fib_io_in #(.WIDTH(8)) input_pins (.clk(clk_sdram), .pad(in_pads), .q(in_word));
  fib_io_out #(.WIDTH(8), .RESET_VALUE(8'hff)) output_pins (.clk(clk_sdram), .rst_n, .d(out_word), .pad(out_pads));
  fib_io_inout #(.WIDTH(8)) bidir_pins (
    .clk(clk_sdram), .rst_n, .pad(bidir_pads), .d(bidir_out), .oe(bidir_drive), .q(bidir_in)
  );

  initial begin
    int errors;
    logic [7:0] previous;

    failures = 0;

    // pll: nothing count_before lock, then exact periods and phases
    errors = 0;
    #1;
    if (clk_core !== 1'b0 || locked !== 1'b0) errors++;
    wait (locked);
    repeat (200) @(posedge clk_core);
    #1;
    if (core_edges < 200) errors++;
    report("pll_model", errors + pll_errors);

    // reset synchronizer: asserted at once, released on the second edge
    errors = 0;
    #7.3;
    if (rst_n !== 1'b0) errors++;
    @(negedge clk_core);
    #3.1;
    async_rst_n = 1'b1;
    #0.1;
    if (rst_n !== 1'b0) errors++;
    @(posedge clk_core);
    #0.1;
    if (rst_n !== 1'b0) errors++;
    @(posedge clk_core);
    #0.1;
    if (rst_n !== 1'b1) errors++;
    #4.4;
    async_rst_n = 1'b0;
    #0.1;
    if (rst_n !== 1'b0) errors++;
    #30;
    async_rst_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.1;
    if (rst_n !== 1'b1) errors++;
    report("reset_synchronizer", errors);

    // update phase: low in the first cycle after reset, then toggling
    errors = 0;
    @(negedge clk_core);
    async_rst_n = 1'b0;
    @(negedge clk_core);
    if (upd_phase !== 1'b0) errors++;
    async_rst_n = 1'b1;
    while (rst_n !== 1'b1) begin
      @(negedge clk_core);
      if (upd_phase !== 1'b0) errors++;
    end
    previous = {7'b0, upd_phase};
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk_core);
      if (upd_phase !== ~previous[0]) errors++;
      previous = {7'b0, upd_phase};
    end
    report("update_phase", errors);

    // clock gate: either enable lets the counter count
    errors = 0;
    for (int mode = 0; mode < 4; mode++) begin
      int count_before;
      @(negedge clk_core);
      enable = mode[0];
      scan_enable = mode[1];
      #0.1;
      if (clk_enable !== (mode != 0)) errors++;
      count_before = gated_count;
      repeat (5) @(negedge clk_core);
      if (gated_count - count_before != (mode != 0 ? 5 : 0)) errors++;
    end
    report("clock_gate", errors);

    // synchronizer: a change shows after two core edges, reset clears it
    errors = 0;
    @(negedge clk_core);
    sync_in = 4'ha;
    @(negedge clk_core);
    if (sync_out !== 4'h0) errors++;
    @(negedge clk_core);
    if (sync_out !== 4'ha) errors++;
    async_rst_n = 1'b0;
    #1;
    if (sync_out !== 4'h0) errors++;
    async_rst_n = 1'b1;
    report("synchronizer", errors);

    // ddr loop: every pair comes back in order and unsplit, at one latency
    errors = 0;
    begin
      logic [9:0] sent [$];
      logic [9:0] received [$];
      int aligned;
      fork
        for (int cycle = 0; cycle < 100; cycle++) begin
          @(negedge clk_tx);
          send_rise = 5'($urandom);
          send_fall = 5'($urandom);
          sent.push_back({send_rise, send_fall});
        end
        for (int cycle = 0; cycle < 100; cycle++) begin
          @(negedge clk_rx);
          received.push_back({got_rise, got_fall});
        end
      join
      aligned = 0;
      for (int offset = 0; offset < 6; offset++) begin
        int equal;
        equal = 0;
        for (int index = 0; index < 90; index++) equal += (received[index + offset] === sent[index]);
        if (equal == 90) aligned++;
      end
      if (aligned != 1) errors++;
    end
    report("ddr_loop", errors);

    // input and output registers, one clk_sdram edge each
    errors = 0;
    async_rst_n = 1'b0;
    #1;
    if (out_pads !== 8'hff || bidir_pads !== 8'hzz) errors++;
    async_rst_n = 1'b1;
    repeat (3) @(posedge clk_sdram);
    for (int cycle = 0; cycle < 20; cycle++) begin
      logic [7:0] value;
      @(negedge clk_sdram);
      value = 8'($urandom);
      in_pads = value;
      out_word = ~value;
      @(negedge clk_sdram);
      if (in_word !== value || out_pads !== ~value) errors++;
    end
    report("io_in_out", errors);

    // bidirectional register: drives one edge after drive rises, releases one
    // edge after it falls, and samples the far end while released
    errors = 0;
    @(negedge clk_sdram);
    bidir_out = 8'hc3;
    bidir_drive = 1'b1;
    if (bidir_pads !== 8'hzz) errors++;
    @(negedge clk_sdram);
    if (bidir_pads !== 8'hc3) errors++;
    @(negedge clk_sdram);
    if (bidir_in !== 8'hc3) errors++;
    bidir_drive = 1'b0;
    @(negedge clk_sdram);
    if (bidir_pads !== 8'hzz) errors++;
    far_drive = 1'b1;
    @(negedge clk_sdram);
    if (bidir_in !== 8'h5a) errors++;
    far_drive = 1'b0;
    report("io_inout", errors);

    $finish;
  end

  initial begin
    #200us;
    $display("check wrapper_test failed (time-out)");
    $finish;
  end

endmodule
