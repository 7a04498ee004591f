// This testbench runs on the Yosys translation of the rtl (scripts/xstate),
// not on its source text. An unknown select in the netlist merges both arms
// of a multiplexer where the source's if would take the else branch, and the
// simulation-only checks of the source are absent.
module fib_tb_x;

  timeunit 1ns;
  timeprecision 1ps;

  // board clocks, each receive clock a little off the others. The reset pin
  // is released before the pll locks, so every domain leaves reset two edges
  // of its own clock after the lock, the fewest that its reset can give it.
  logic       clk_osc    = 1'b0;
  logic       usb_clkout = 1'b0;
  logic [3:0] rgmii_rxc  = 4'h0;
  logic       reset_n    = 1'b0;

  always #20.0007 clk_osc = !clk_osc;
  always #8.3331 usb_clkout = !usb_clkout;
  always #4.0003 rgmii_rxc[0] = !rgmii_rxc[0];
  always #3.9998 rgmii_rxc[1] = !rgmii_rxc[1];
  always #4.0002 rgmii_rxc[2] = !rgmii_rxc[2];
  always #3.9997 rgmii_rxc[3] = !rgmii_rxc[3];

  initial #200 reset_n = 1'b1;

  // the bridge chip and the sdram never drive their buses here, and mdio
  // has its board pull-up
  wire  [7:0]  usb_data;
  wire  [31:0] sdram_dq;
  tri1         mdio;

  logic [7:0]  led;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_siwu_n;
  logic [3:0]  rgmii_txc;
  logic [3:0]  rgmii_tx_ctl;
  logic [15:0] rgmii_txd;
  logic [3:0]  phy_reset_n;
  logic        mdc;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;

  fib_top dut (
    .clk_osc      (clk_osc),
    .reset_n      (reset_n),
    .led          (led),
    .usb_clkout   (usb_clkout),
    .usb_data     (usb_data),
    .usb_rxf_n    (1'b1),
    .usb_txe_n    (1'b1),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (4'h0),
    .rgmii_rxd    (16'h0),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_reset_n  (phy_reset_n),
    .phy_int_n    (4'hF),
    .mdc          (mdc),
    .mdio         (mdio),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_addr   (sdram_addr),
    .sdram_dqm    (sdram_dqm)
  );

  // domain clocks and resets
  wire clk_core    = dut.host.clock_reset.clk_core;
  wire clk_tx      = dut.host.clock_reset.clk_tx;
  wire clk_sdram   = dut.host.clock_reset.clk_sdram;
  wire rst_core_n  = dut.host.clock_reset.rst_core_n;
  wire rst_tx_n    = dut.host.clock_reset.rst_tx_n;
  wire rst_sdram_n = dut.host.clock_reset.rst_sdram_n;
  wire rst_usb_n   = dut.host.clock_reset.rst_usb_n;

  // Each pin is checked from the edge of its domain clock that ends the
  // domain reset, with no settling cycles. Every pin register is either reset
  // asynchronously or, like both stages of a ddr output cell, reloaded at
  // every edge from reset logic, and the reset synchronizer holds a domain
  // for two edges of its own clock after the pll locks.
  localparam int FIRST_EDGE = 1;

  // Every pin is sampled 1 ns after each edge of its own clock, so that a pin
  // that changes on both edges is seen in both halves of the cycle.
  localparam realtime SAMPLE_DELAY = 1.0;

  typedef enum int { USB, TX, SDRAM, BOARD } group_t;

  localparam int GROUPS = 4;

  string group_names [GROUPS] = '{"usb", "tx", "sdram", "board"};

  // Icarus gives $isunknown of a concatenation as 1 whatever its bits, so
  // the bits are tested one by one. Buses that the design releases may float.
  function automatic bit unknown(logic [63:0] value, bit float_allowed);
    for (int i = 0; i < 64; i++)
      if (value[i] === 1'bx || (value[i] === 1'bz && !float_allowed)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string unknown_pins(group_t group);
    string pins = "";
    case (group)
      USB: begin
        if (unknown({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}, 1'b0))
          pins = $sformatf("%s rd_n %b wr_n %b oe_n %b siwu_n %b", pins, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n);
        if (unknown(usb_data, 1'b1))
          pins = $sformatf("%s data %b", pins, usb_data);
      end
      TX:
        if (unknown({rgmii_txc, rgmii_tx_ctl, rgmii_txd}, 1'b0))
          pins = $sformatf("%s txc %b tx_ctl %b txd %b", pins, rgmii_txc, rgmii_tx_ctl, rgmii_txd);
      SDRAM: begin
        if (unknown({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, 1'b0))
          pins = $sformatf("%s clk %b cke %b cs_n %b ras_n %b cas_n %b we_n %b", pins, sdram_clk, sdram_cke,
                           sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n);
        if (unknown({sdram_ba, sdram_addr, sdram_dqm}, 1'b0))
          pins = $sformatf("%s ba %b addr %b dqm %b", pins, sdram_ba, sdram_addr, sdram_dqm);
        if (unknown(sdram_dq, 1'b1))
          pins = $sformatf("%s dq %b", pins, sdram_dq);
      end
      BOARD:
        if (unknown({led, phy_reset_n, mdc, mdio}, 1'b0))
          pins = $sformatf("%s led %b phy_reset_n %b mdc %b mdio %b", pins, led, phy_reset_n, mdc, mdio);
    endcase
    return pins;
  endfunction

  // per group: edges since the reset ended, samples, unknown samples and
  // the first of them
  realtime release_time    [GROUPS];
  int      edges           [GROUPS];
  int      samples         [GROUPS];
  int      unknown_samples [GROUPS];
  string   first           [GROUPS];
  int      commands = 0;
  bit      running  = 1'b1;
  string   edge_names [2] = '{"falling", "rising"};

  task automatic sample(group_t group, bit rising, logic reset_done);
    string pins;

    #(SAMPLE_DELAY);
    if (!running) return;
    if (rising) begin
      if (reset_done !== 1'b1) begin
        edges[group] = 0;
        return;
      end
      edges[group]++;
      if (edges[group] == 1) release_time[group] = $realtime - SAMPLE_DELAY;
    end
    if (edges[group] < FIRST_EDGE) return;

    samples[group]++;
    if (group == SDRAM && rising && sdram_cs_n === 1'b0)
      commands++;

    pins = unknown_pins(group);
    if (pins != "") begin
      if (unknown_samples[group] == 0)
        first[group] = $sformatf("%0.3f us after the %0s edge %0d:%s", $realtime / 1000.0,
                                 edge_names[rising], edges[group], pins);
      unknown_samples[group]++;
    end
  endtask

  always @(posedge usb_clkout) sample(USB, 1'b1, rst_usb_n);
  always @(negedge usb_clkout) sample(USB, 1'b0, rst_usb_n);
  always @(posedge clk_tx) sample(TX, 1'b1, rst_tx_n);
  always @(negedge clk_tx) sample(TX, 1'b0, rst_tx_n);
  always @(posedge clk_sdram) sample(SDRAM, 1'b1, rst_sdram_n);
  always @(negedge clk_sdram) sample(SDRAM, 1'b0, rst_sdram_n);
  always @(posedge clk_core) sample(BOARD, 1'b1, rst_core_n);
  always @(negedge clk_core) sample(BOARD, 1'b0, rst_core_n);

  // verdict
  initial begin
    int core_cycles;
    int failed;
    string detail;

    // run length in core cycles after the core reset ends
    if (!$value$plusargs("core_cycles=%d", core_cycles))
      core_cycles = 6000;

    fork
      begin
        wait (rst_core_n === 1'b1);
        repeat (core_cycles) @(posedge clk_core);
      end
      #(core_cycles * 20.0 + 50000.0);
    join_any
    running = 1'b0;
    #(SAMPLE_DELAY * 2);

    failed = 0;
    detail = "";
    for (int group = 0; group < GROUPS; group++) begin
      if (samples[group] == 0) begin
        failed++;
        detail = {detail, $sformatf("\n     %s: never sampled, its reset did not end or its clock did not run",
                                    group_names[group])};
      end else if (unknown_samples[group] != 0) begin
        failed++;
        detail = {detail, $sformatf("\n     %s: %0d of %0d samples unknown, first %s", group_names[group],
                                    unknown_samples[group], samples[group], first[group])};
      end else begin
        detail = {detail, $sformatf("\n     %s: %0d samples known, reset ended at %0.3f us", group_names[group],
                                    samples[group], release_time[group] / 1000.0)};
      end
    end
    detail = {detail, $sformatf("\n     sdram: %0d commands issued", commands)};

    if (failed != 0)
      $display("FAIL four_state: %0d of %0d pin groups unknown after reset%s", failed, GROUPS, detail);
    else
      $display("PASS four_state: every control output known from the end of its domain reset, %0d core cycles%s",
               core_cycles, detail);
    $finish;
  end

endmodule
