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

  // clocks, resets and the key and result streams
  logic          clk_core;
  logic [63:0]   cycle_count;
  logic          rst_core_n;
  logic          rst_tx_n;
  logic          rst_sdram_n;
  logic [3:0]    rst_rx_n;
  logic [3:0]    rx_clock_present;
  logic          epoch;
  logic          commit_busy;
  logic [3:0]    port_valid;
  key_t [3:0]    port_key;
  logic [3:0]    test_valid;
  key_t [3:0]    test_key;
  logic [3:0]    test_ready;
  logic [3:0]    res_valid;
  result_t [3:0] res;

  // host bridge
  logic          host_rst_usb_n;
  logic          host_bus_valid;
  logic          host_bus_ready;
  logic          host_command_empty;

  // table writes and group reads of the lookup core
  logic            probe_tw_en;
  logic [3:0]      probe_tw_table;
  logic [12:0]     probe_tw_addr;
  logic [143:0]    probe_tw_data;
  logic [3:0]      probe_group_rd_en;
  logic [3:0][8:0] probe_group_rd_addr;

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
    .sdram_dqm    (sdram_dqm),
    .tap_clk_core             (clk_core),
    .tap_cycle_count          (cycle_count),
    .tap_rst_core_n           (rst_core_n),
    .tap_rst_tx_n             (rst_tx_n),
    .tap_rst_sdram_n          (rst_sdram_n),
    .tap_rst_rx_n             (rst_rx_n),
    .tap_rx_clock_present     (rx_clock_present),
    .tap_epoch                (epoch),
    .tap_commit_busy          (commit_busy),
    .tap_port_valid           (port_valid),
    .tap_port_key             (port_key),
    .tap_test_valid           (test_valid),
    .tap_test_key             (test_key),
    .tap_test_ready           (test_ready),
    .tap_res_valid            (res_valid),
    .tap_res                  (res),
    .tap_host_rst_usb_n       (host_rst_usb_n),
    .tap_host_bus_valid       (host_bus_valid),
    .tap_host_bus_ready       (host_bus_ready),
    .tap_host_command_empty   (host_command_empty),
    .tap_probe_tw_en          (probe_tw_en),
    .tap_probe_tw_table       (probe_tw_table),
    .tap_probe_tw_addr        (probe_tw_addr),
    .tap_probe_tw_data        (probe_tw_data),
    .tap_probe_group_rd_en    (probe_group_rd_en),
    .tap_probe_group_rd_addr  (probe_group_rd_addr)
  );

  fib_netlist_host host (
    .rst_usb_n     (host_rst_usb_n),
    .bus_valid     (host_bus_valid),
    .bus_ready     (host_bus_ready),
    .command_empty (host_command_empty)
  );

  // what tb/core_probe.sv reports when it is bound into the rtl core
  always_comb begin
    fib_tb_pkg::probe_live_write    = probe_tw_en && probe_tw_table == 4'd9;
    fib_tb_pkg::probe_live_address  = probe_tw_addr[8:0];
    fib_tb_pkg::probe_live_data     = probe_tw_data[63:0];
    fib_tb_pkg::probe_group_read    = probe_group_rd_en;
    fib_tb_pkg::probe_group_address = probe_group_rd_addr;
  end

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
