module fib_tb_x #(
  parameter bit CORE_PRESENT    = 1'b0,
  parameter bit PORTS_PRESENT   = 1'b0,
  parameter bit TEST_PRESENT    = 1'b0,
  parameter bit CAPTURE_PRESENT = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  // board clocks, each receive clock a little off the others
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

  wire  [7:0]  usb_data;
  wire         mdio;
  wire  [31:0] sdram_dq;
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

  fib_top #(
    .CORE_PRESENT    (CORE_PRESENT),
    .PORTS_PRESENT   (PORTS_PRESENT),
    .TEST_PRESENT    (TEST_PRESENT),
    .CAPTURE_PRESENT (CAPTURE_PRESENT)
  ) dut (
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

  // control outputs, sampled on every core edge once the resets are over
  logic [65:0] controls;
  assign controls = {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, rgmii_txc, rgmii_tx_ctl, phy_reset_n, mdc, led,
                     sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr,
                     sdram_dqm, rgmii_txd};

  int    samples = 0;
  int    unknown = 0;
  string first   = "";
  bit    watching = 1'b0;

  always @(posedge dut.clk_core)
    if (watching) begin
      samples++;
      if ($isunknown(controls)) begin
        if (unknown == 0)
          first = $sformatf("at %0t rd_n %b wr_n %b oe_n %b siwu_n %b txc %b tx_ctl %b phy_reset_n %b mdc %b led %b sdram %b%b%b%b%b%b ba %b addr %b dqm %b txd %b",
                            $time, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, rgmii_txc, rgmii_tx_ctl, phy_reset_n, mdc,
                            led, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                            sdram_addr, sdram_dqm, rgmii_txd);
        unknown++;
      end
    end

  initial begin
    #2000;
    reset_n = 1'b1;
    wait (dut.rst_core_n === 1'b1);
    #2000;
    watching = 1'b1;
    #20000;
    watching = 1'b0;
    if (samples == 0)
      $display("FAIL four_state: the core clock never ran");
    else if (unknown != 0)
      $display("FAIL four_state: %0d of %0d core cycles with an unknown control output, first %s", unknown, samples, first);
    else
      $display("PASS four_state: %0d core cycles with every control output known", samples);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL four_state: the core reset was not released");
    $finish;
  end

endmodule
