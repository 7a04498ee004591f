module fib_ports
  import fib_pkg::key_t;
  import fib_pkg::result_t;
  import fib_port_pkg::*;
#(
  parameter int CLEAN_WINDOWS = 2000
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_tx,
  input  logic                rst_tx_n,
  input  logic [3:0]          rst_rx_n,

  input  logic [3:0]          rgmii_rxc,
  input  logic [3:0]          rgmii_rx_ctl,
  input  logic [3:0][3:0]     rgmii_rxd,
  output logic [3:0]          rgmii_txc,
  output logic [3:0]          rgmii_tx_ctl,
  output logic [3:0][3:0]     rgmii_txd,

  output logic [3:0]          port_valid,
  output key_t [3:0]          port_key,
  input  logic [3:0]          res_valid,
  input  result_t [3:0]       res,

  input  logic [3:0]          port_enable,
  output logic [3:0]          rx_clock_present,
  output logic [3:0]          port_up,

  input  logic                bus_valid,
  input  logic                bus_write,
  input  logic [15:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  output logic                bus_ready,
  output logic                bus_rvalid,
  output logic [31:0]         bus_rdata
);

  // copy bus, every reader to every egress queue
  copy_source_t [3:0] copy;
  logic [3:0][3:0]    queue_grant;
  logic [3:0]         queue_admit;
  logic [3:0][3:0]    reader_grant, reader_admit;

  for (genvar p = 0; p < 4; p++) begin : reader_lane
    for (genvar e = 0; e < 4; e++) begin : queue_lane
      assign reader_grant[p][e] = queue_grant[e][p];
      assign reader_admit[p][e] = queue_admit[e];
    end
  end

  // register blocks at 0x0400 + 0x40 * port
  logic [3:0]       port_select, port_ready, port_rvalid;
  logic [3:0][31:0] port_rdata;

  for (genvar p = 0; p < 4; p++) begin : select
    assign port_select[p] = bus_valid && bus_addr[15:8] == 8'h04 && bus_addr[7:6] == 2'(p);
  end

  assign bus_ready  = port_ready[bus_addr[7:6]];
  assign bus_rvalid = |port_rvalid;
  assign bus_rdata  = port_rdata[0] | port_rdata[1] | port_rdata[2] | port_rdata[3];

  for (genvar p = 0; p < 4; p++) begin : port
    fib_port #(.PORT(p), .CLEAN_WINDOWS(CLEAN_WINDOWS)) unit (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .clk_tx           (clk_tx),
      .rst_tx_n         (rst_tx_n),
      .rst_rx_n         (rst_rx_n[p]),
      .rgmii_rxc        (rgmii_rxc[p]),
      .rgmii_rx_ctl     (rgmii_rx_ctl[p]),
      .rgmii_rxd        (rgmii_rxd[p]),
      .rgmii_txc        (rgmii_txc[p]),
      .rgmii_tx_ctl     (rgmii_tx_ctl[p]),
      .rgmii_txd        (rgmii_txd[p]),
      .port_valid       (port_valid[p]),
      .port_key         (port_key[p]),
      .res_valid        (res_valid[p]),
      .res              (res[p]),
      .copy_out         (copy[p]),
      .copy_grant       (reader_grant[p]),
      .copy_admit       (reader_admit[p]),
      .copy_in          (copy),
      .queue_grant      (queue_grant[p]),
      .queue_admit      (queue_admit[p]),
      .port_enable      (port_enable[p]),
      .rx_clock_present (rx_clock_present[p]),
      .port_up          (port_up[p]),
      .bus_valid        (port_select[p]),
      .bus_write        (bus_write),
      .bus_addr         (bus_addr),
      .bus_wdata        (bus_wdata),
      .bus_ready        (port_ready[p]),
      .bus_rvalid       (port_rvalid[p]),
      .bus_rdata        (port_rdata[p])
    );
  end

endmodule
