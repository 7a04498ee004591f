module fib_ports_x_tb;

  import fib_pkg::key_t;
  import fib_pkg::result_t;

  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic [3:0] rst_rx_n = 4'h0;

  always #10000 clk_core = !clk_core;
  always #4000 clk_tx = !clk_tx;

  logic [3:0]      rgmii_rxc = 4'h0;
  logic [3:0]      rgmii_rx_ctl = 4'h0;
  logic [3:0][3:0] rgmii_rxd = '0;
  logic [3:0]      rgmii_txc, rgmii_tx_ctl;
  logic [3:0][3:0] rgmii_txd;
  logic [3:0]      port_valid, rx_clock_present, port_up;
  logic [3:0]      res_valid = 4'h0;
  logic [3:0]      port_enable = 4'hF;
  key_t [3:0]      port_key;
  result_t [3:0]   res = '0;
  logic            bus_valid = 1'b0;
  logic            bus_write = 1'b0;
  logic [15:0]     bus_addr = 16'h0;
  logic [31:0]     bus_wdata = 32'h0;
  logic            bus_ready, bus_rvalid;
  logic [31:0]     bus_rdata;

  fib_ports #(.CLEAN_WINDOWS(20)) dut (.*);

  always #4000 rgmii_rxc[0] = !rgmii_rxc[0];
  always #4001 rgmii_rxc[1] = !rgmii_rxc[1];
  always #3999 rgmii_rxc[2] = !rgmii_rxc[2];
  always #4002 rgmii_rxc[3] = !rgmii_rxc[3];

  int passed = 0;
  int failed = 0;
  int unknown = 0;
  bit checking = 1'b0;

  // control outputs sampled every core and transmit cycle once the resets have ended
  always @(posedge clk_core)
    if (checking && ((^{port_valid, rx_clock_present, port_up, bus_ready, bus_rvalid}) === 1'bx
                     || (bus_rvalid && (^bus_rdata) === 1'bx)
                     || ((|port_valid) && (^port_key) === 1'bx))) begin
      unknown++;
      if (unknown < 5)
        $display("  unknown core-side output at %0t %b %b %b %b %b %h", $time, port_valid, rx_clock_present, port_up, bus_ready, bus_rvalid, bus_rdata);
    end

  always @(posedge clk_tx)
    if (checking && (^{rgmii_txc, rgmii_tx_ctl, rgmii_txd}) === 1'bx) begin
      unknown++;
      if (unknown < 5)
        $display("  unknown transmit pin at %0t %b %b %h", $time, rgmii_txc, rgmii_tx_ctl, rgmii_txd);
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

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk_core);
    bus_valid = 1'b1;
    bus_addr = address;
    while (bus_ready !== 1'b1)
      @(negedge clk_core);
    @(negedge clk_core);
    bus_valid = 1'b0;
    while (bus_rvalid !== 1'b1)
      @(negedge clk_core);
    data = bus_rdata;
  endtask

  logic [31:0] data;

  // a planted early start checks from time zero, before any register has been reset or clocked
  initial
    if ($test$plusargs("early"))
      checking = 1'b1;

  initial begin
    #200000;
    rst_rx_n = 4'hF;
    @(posedge clk_tx);
    #1 rst_tx_n = 1'b1;
    @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    checking = 1'b1;

    #30000000;
    check(port_up === 4'hF, "ports up with four-state values");
    for (int p = 0; p < 4; p++) begin
      bus_read(16'h0424 + 16'(p * 64), data);
      check(data === 32'h3, "port status read without unknown bits");
    end
    bus_read(16'h0400, data);
    check(data === 32'h0, "idle port counts no frame");
    check(unknown == 0, "no unknown control output after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "four-state run failed");
    $finish;
  end

endmodule
