module fib_sdram_x_tb;

  import fib_pkg::key_t;
  import fib_pkg::result_t;

  logic clk_core = 1'b0;
  logic clk_core2x = 1'b0;
  logic clk_sdram = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sdram_n = 1'b0;

  always #10000 clk_core = !clk_core;
  always #5000 clk_core2x = !clk_core2x;

  // clk_sdram 153 degrees behind clk_core2x
  initial begin
    #4250;
    forever #5000 clk_sdram = !clk_sdram;
  end

  logic [31:0]   cycle_count = '0;
  logic [3:0]    res_valid = 4'h0;
  result_t [3:0] res = '0;
  logic          replay_valid;
  key_t          replay_key;
  logic          replay_ready = 1'b1;
  logic          bus_valid = 1'b0;
  logic          bus_write = 1'b0;
  logic [15:0]   bus_addr = 16'h0;
  logic [31:0]   bus_wdata = 32'h0;
  logic          bus_ready;
  logic          bus_rvalid;
  logic [31:0]   bus_rdata;
  wire           sdram_clk;
  wire           sdram_cke;
  wire           sdram_cs_n;
  wire           sdram_ras_n;
  wire           sdram_cas_n;
  wire           sdram_we_n;
  wire  [1:0]    sdram_ba;
  wire  [12:0]   sdram_addr;
  wire  [31:0]   sdram_dq;
  wire  [3:0]    sdram_dqm;

  // without a device the data pins read the board's pull-downs
  assign (weak0, weak1) sdram_dq = 32'h0;

  fib_sdram_subsystem #(.INIT_WAIT(200)) dut (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clk_sdram   (clk_sdram),
    .rst_sdram_n (rst_sdram_n),
    .*
  );

  always @(posedge clk_core) cycle_count <= cycle_count + 1;

  int passed = 0;
  int failed = 0;
  int unknown = 0;
  bit checking = 1'b0;

  // control outputs sampled every cycle of both domains once the resets have ended
  always @(posedge clk_sdram)
    if (checking && (^{sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr,
                       sdram_dqm, dut.data_pins.release_pad}) === 1'bx) begin
      unknown++;
      if (unknown < 5)
        $display("  unknown sdram pin at %0t %b %b %b%b%b%b %b %h %b", $time, sdram_clk, sdram_cke, sdram_cs_n,
                 sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr, sdram_dqm);
    end

  always @(posedge clk_core)
    if (checking && ((^{replay_valid, bus_ready, bus_rvalid}) === 1'bx
                     || (bus_rvalid && (^bus_rdata) === 1'bx)
                     || (replay_valid && (^{replay_key.source, replay_key.tag}) === 1'bx))) begin
      unknown++;
      if (unknown < 5)
        $display("  unknown core-side output at %0t %b %b %b %h", $time, replay_valid, bus_ready, bus_rvalid, bus_rdata);
    end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  task automatic bus_access(input bit write, input logic [7:0] offset, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    @(negedge clk_core);
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr  = {8'h03, offset};
    bus_wdata = data_in;
    @(negedge clk_core);
    bus_valid = 1'b0;
    data_out  = bus_rdata;
  endtask

  logic [31:0] data;
  int          offered = 0;

  // a planted early start checks from time zero, before any register has been reset or clocked
  initial
    if ($test$plusargs("early"))
      checking = 1'b1;

  initial begin
    #200000;
    @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    @(posedge clk_sdram);
    #1 rst_sdram_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checking = 1'b1;

    data = '0;
    while (data[1] !== 1'b1) begin
      repeat (20) @(posedge clk_core);
      bus_access(1'b0, 8'h3C, '0, data);
    end
    check(data === 32'h2, "controller ready, status read without unknown bits");

    // one host write and read
    bus_access(1'b1, 8'h30, 32'h000100, data);
    bus_access(1'b1, 8'h34, 32'h12345678, data);
    bus_access(1'b1, 8'h3C, 32'd2, data);
    repeat (40) @(posedge clk_core);
    bus_access(1'b1, 8'h30, 32'h000100, data);
    bus_access(1'b1, 8'h3C, 32'd1, data);
    repeat (40) @(posedge clk_core);
    bus_access(1'b0, 8'h38, '0, data);
    check(data === 32'h0, "host read of the pulled-down pins returns zero");

    // a few port results and a replay of two keys
    bus_access(1'b1, 8'h00, 32'h3, data);
    @(negedge clk_core);
    res[0].source = 3'd0;
    res[1].source = 3'd1;
    res[2].source = 3'd2;
    res[3].source = 3'd3;
    res_valid = 4'hF;
    @(negedge clk_core);
    res_valid = 4'h0;
    bus_access(1'b1, 8'h10, 32'd2, data);
    bus_access(1'b1, 8'h20, 32'd1, data);
    repeat (400) begin
      @(posedge clk_core);
      if (replay_valid && replay_ready) offered++;
    end
    check(offered == 2, "two replay keys offered");
    bus_access(1'b0, 8'h08, '0, data);
    check(data === 32'h4, "four records counted without unknown bits");
    check(unknown == 0, "no unknown control output after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "four-state run failed");
    $finish;
  end

endmodule
