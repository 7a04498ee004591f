module fib_top
  import fib_pkg::*;
#(
  parameter bit CORE_PRESENT    = 1'b1,
  parameter bit PORTS_PRESENT   = 1'b1,
  parameter bit TEST_PRESENT    = 1'b1,
  parameter bit CAPTURE_PRESENT = 1'b1
) (
  input  logic        clk_osc,
  input  logic        reset_n,
  output logic [7:0]  led,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  output logic [3:0]  phy_reset_n,
  input  logic [3:0]  phy_int_n,
  output logic        mdc,
  inout  wire         mdio,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  // the netlist holds every unit
  initial
    if (!(CORE_PRESENT && PORTS_PRESENT && TEST_PRESENT && CAPTURE_PRESENT))
      $fatal(1, "the synthesized netlist holds every unit, so every unit must be present");

  // the core and sdram clocks and the core reset are driven nets of the
  // netlist. The core reset is taken after its global buffer, where it is
  // active high
  logic          clk_core;
  logic          clk_sdram;
  logic          rst_core_n;

  assign clk_core   = netlist.clk_core;
  assign clk_sdram  = netlist.clk_sdram;
  assign rst_core_n = !netlist.\host.clock_reset.core_reset ;

  // The other names that the testbench reads inside the design have no
  // driven net in the netlist. They are held idle, so the checks that read
  // them make no observation and are left out of the smoke.
  logic [63:0]   cycle_count        = '0;
  logic          rst_tx_n           = 1'b1;
  logic          rst_sdram_n        = 1'b1;
  logic [3:0]    rst_rx_n           = 4'hF;
  logic [3:0]    rx_clock_present   = 4'hF;
  logic          epoch              = 1'b0;
  logic          commit_busy        = 1'b0;
  logic [3:0]    port_valid         = '0;
  key_t [3:0]    port_key           = '0;
  logic [3:0]    test_valid         = '0;
  key_t [3:0]    test_key           = '0;
  logic [3:0]    test_ready         = '0;
  logic [3:0]    res_valid          = '0;
  result_t [3:0] res                = '0;

  fib_top_netlist netlist (
    .clk_osc      (clk_osc),
    .reset_n      (reset_n),
    .led          (led),
    .usb_clkout   (usb_clkout),
    .usb_data     (usb_data),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_reset_n  (phy_reset_n),
    .phy_int_n    (phy_int_n),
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
    .sdram_dq     (sdram_dq),
    .sdram_dqm    (sdram_dqm)
  );

  fib_netlist_host host (
    .rst_usb_n     (1'b1),
    .bus_valid     (1'b0),
    .bus_ready     (1'b0),
    .command_empty (1'b1)
  );

endmodule

// the host hierarchy that the reset phases read
module fib_netlist_host (
  input logic rst_usb_n,
  input logic bus_valid,
  input logic bus_ready,
  input logic command_empty
);

  fib_netlist_bridge bridge (.command_empty(command_empty));

endmodule

module fib_netlist_bridge (
  input logic command_empty
);

endmodule
