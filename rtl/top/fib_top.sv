module fib_top
  import fib_pkg::*;
  import fib_host_pkg::*;
#(
  // units not yet in the build are tied off below with their outputs inactive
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  output logic [3:0]  phy_reset_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  phy_int_n,
  // verilator lint_on UNUSEDSIGNAL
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

  localparam logic [TARGETS-1:0] PRESENT = {
    PORTS_PRESENT, CAPTURE_PRESENT, TEST_PRESENT, TEST_PRESENT, TEST_PRESENT, CORE_PRESENT, 1'b1
  };

  // some nets have no reader while their unit is tied off
  // verilator lint_off UNUSEDSIGNAL

  // host bridge, register bus, clocks and resets
  logic                     clk_core;
  logic                     clk_core2x;
  logic                     clk_tx;
  logic                     clk_sdram;
  logic                     pll_locked;
  logic                     rst_board_n;
  logic                     rst_core_n;
  logic                     rst_tx_n;
  logic                     rst_sdram_n;
  logic [3:0]               rst_rx_n;
  logic                     upd_phase;
  logic [3:0]               rx_clock_present;
  logic [3:0]               port_up;
  logic [3:0]               port_enable;
  logic [63:0]              cycle_count;

  logic [TARGETS-1:1]       target_valid;
  logic                     target_write;
  logic [15:0]              target_addr;
  logic [31:0]              target_wdata;
  logic [TARGETS-1:1]       target_ready;
  logic [TARGETS-1:1]       target_rvalid;
  logic [TARGETS-1:1][31:0] target_rdata;
  logic [TARGETS-1:1]       target_hold;

  // nextpnr gives globals 0 to 7, the only ones that reach block RAM, to its
  // own DCCAs first, from the smallest clock up, and a clock that reaches only
  // clock pins takes the lowest free global. The USB clock (no block RAM)
  // therefore has a DCCA of its own in the netlist, which comes after the eight
  // clocks that reach block RAM and takes global 8. Left to nextpnr it took
  // global 0 and left clk_core to general routing, and on general routing its
  // skew broke hold (scripts/pnr/check_globals.py)
  logic usb_clock;

  fib_global_buffer usb_clock_buffer (
    .in  (usb_clkout),
    .out (usb_clock)
  );

  fib_host #(.PRESENT(PRESENT), .SDRAM_PHASE(fib_sdram_pkg::CLOCK_PHASE)) host (
    .clk_osc          (clk_osc),
    .reset_n          (reset_n),
    .usb_clkout       (usb_clock),
    .usb_data         (usb_data),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_siwu_n       (usb_siwu_n),
    .clk_rx           (rgmii_rxc),
    .rx_clock_present (rx_clock_present),
    .port_up          (port_up),
    .clk_core         (clk_core),
    .clk_core2x       (clk_core2x),
    .clk_tx           (clk_tx),
    .clk_sdram        (clk_sdram),
    .pll_locked       (pll_locked),
    .rst_board_n      (rst_board_n),
    .rst_core_n       (rst_core_n),
    .rst_tx_n         (rst_tx_n),
    .rst_sdram_n      (rst_sdram_n),
    .rst_rx_n         (rst_rx_n),
    .upd_phase        (upd_phase),
    .port_enable      (port_enable),
    .cycle_count      (cycle_count),
    .target_valid     (target_valid),
    .target_write     (target_write),
    .target_addr      (target_addr),
    .target_wdata     (target_wdata),
    .target_ready     (target_ready),
    .target_rvalid    (target_rvalid),
    .target_rdata     (target_rdata),
    .target_hold      (target_hold),
    .mdc              (mdc),
    .mdio             (mdio)
  );

  // only the manager holds the bus on purpose
  assign target_hold[TARGETS-1:TARGET_MANAGER+1] = '0;

  // lookup core
  logic [3:0] port_valid;
  key_t [3:0] port_key;
  logic [3:0] test_valid;
  key_t [3:0] test_key;
  logic [3:0] test_ready;
  logic [3:0] res_valid;
  result_t [3:0] res;
  logic       epoch;
  logic       commit_busy;

  if (CORE_PRESENT) begin : core
    fib_lookup_core lookup_core (
      .clk         (clk_core),
      .clk2x       (clk_core2x),
      .rst_n       (rst_core_n),
      .upd_phase   (upd_phase),
      .port_valid  (port_valid),
      .port_key    (port_key),
      .test_valid  (test_valid),
      .test_key    (test_key),
      .test_ready  (test_ready),
      .res_valid   (res_valid),
      .res         (res),
      .bus_valid   (target_valid[TARGET_MANAGER]),
      .bus_write   (target_write),
      .bus_addr    (target_addr),
      .bus_wdata   (target_wdata),
      .bus_ready   (target_ready[TARGET_MANAGER]),
      .bus_rvalid  (target_rvalid[TARGET_MANAGER]),
      .bus_rdata   (target_rdata[TARGET_MANAGER]),
      .bus_hold    (target_hold[TARGET_MANAGER]),
      .epoch       (epoch),
      .commit_busy (commit_busy)
    );
  end else begin : core_tie_off
    assign test_ready                    = '0;
    assign res_valid                     = '0;
    assign res                           = '0;
    assign epoch                         = 1'b0;
    assign commit_busy                   = 1'b0;
    assign target_ready[TARGET_MANAGER]  = 1'b1;
    assign target_rvalid[TARGET_MANAGER] = 1'b0;
    assign target_rdata[TARGET_MANAGER]  = '0;
    assign target_hold[TARGET_MANAGER]   = 1'b0;
  end

  // rgmii ports
  if (PORTS_PRESENT) begin : ports
    fib_ports rgmii_ports (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .clk_tx           (clk_tx),
      .rst_tx_n         (rst_tx_n),
      .rst_rx_n         (rst_rx_n),
      .rgmii_rxc        (rgmii_rxc),
      .rgmii_rx_ctl     (rgmii_rx_ctl),
      .rgmii_rxd        (rgmii_rxd),
      .rgmii_txc        (rgmii_txc),
      .rgmii_tx_ctl     (rgmii_tx_ctl),
      .rgmii_txd        (rgmii_txd),
      .port_valid       (port_valid),
      .port_key         (port_key),
      .res_valid        (res_valid),
      .res              (res),
      .port_enable      (port_enable),
      .rx_clock_present (rx_clock_present),
      .port_up          (port_up),
      .bus_valid        (target_valid[TARGET_PORTS]),
      .bus_write        (target_write),
      .bus_addr         (target_addr),
      .bus_wdata        (target_wdata),
      .bus_ready        (target_ready[TARGET_PORTS]),
      .bus_rvalid       (target_rvalid[TARGET_PORTS]),
      .bus_rdata        (target_rdata[TARGET_PORTS])
    );
  end else begin : ports_tie_off
    assign rgmii_txc                   = '0;
    assign rgmii_tx_ctl                = '0;
    assign rgmii_txd                   = '0;
    assign rx_clock_present            = '0;
    assign port_up                     = '0;
    assign port_valid                  = '0;
    assign port_key                    = '0;
    assign target_ready[TARGET_PORTS]  = 1'b1;
    assign target_rvalid[TARGET_PORTS] = 1'b0;
    assign target_rdata[TARGET_PORTS]  = '0;
  end

  // phys leave reset with the board
  assign phy_reset_n = {4{rst_board_n}};

  // test sources, replay before the generator
  logic       replay_valid;
  key_t       replay_key;
  logic       replay_ready;
  logic [3:0] gen_valid;
  key_t [3:0] gen_key;
  logic [3:0] gen_ready;

  // verilator lint_on UNUSEDSIGNAL

  fib_test_merge test_merge (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .replay_valid (replay_valid),
    .replay_key   (replay_key),
    .replay_ready (replay_ready),
    .gen_valid    (gen_valid),
    .gen_key      (gen_key),
    .gen_ready    (gen_ready),
    .test_valid   (test_valid),
    .test_key     (test_key),
    .test_ready   (test_ready)
  );

  // key generator, latency monitor and hit counters
  if (TEST_PRESENT) begin : test
    fib_key_generator key_generator (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .cycle_count (cycle_count[31:0]),
      .gen_valid   (gen_valid),
      .gen_key     (gen_key),
      .gen_ready   (gen_ready),
      .bus_valid   (target_valid[TARGET_GENERATOR]),
      .bus_write   (target_write),
      .bus_addr    (target_addr),
      .bus_wdata   (target_wdata),
      .bus_ready   (target_ready[TARGET_GENERATOR]),
      .bus_rvalid  (target_rvalid[TARGET_GENERATOR]),
      .bus_rdata   (target_rdata[TARGET_GENERATOR])
    );

    fib_latency_monitor latency_monitor (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .stamp_count (cycle_count[7:0]),
      .res_valid   (res_valid),
      .res         (res),
      .bus_valid   (target_valid[TARGET_LATENCY]),
      .bus_write   (target_write),
      .bus_addr    (target_addr),
      .bus_wdata   (target_wdata),
      .bus_ready   (target_ready[TARGET_LATENCY]),
      .bus_rvalid  (target_rvalid[TARGET_LATENCY]),
      .bus_rdata   (target_rdata[TARGET_LATENCY])
    );

    fib_hit_counters hit_counters (
      .clk        (clk_core),
      .clk2x      (clk_core2x),
      .rst_n      (rst_core_n),
      .res_valid  (res_valid),
      .res        (res),
      .bus_valid  (target_valid[TARGET_HITS]),
      .bus_write  (target_write),
      .bus_addr   (target_addr),
      .bus_wdata  (target_wdata),
      .bus_ready  (target_ready[TARGET_HITS]),
      .bus_rvalid (target_rvalid[TARGET_HITS]),
      .bus_rdata  (target_rdata[TARGET_HITS])
    );
  end else begin : test_tie_off
    assign gen_valid = '0;
    assign gen_key   = '0;
    for (genvar target = TARGET_GENERATOR; target <= TARGET_HITS; target++) begin : bus
      assign target_ready[target]  = 1'b1;
      assign target_rvalid[target] = 1'b0;
      assign target_rdata[target]  = '0;
    end
  end

  // capture, replay and sdram
  if (CAPTURE_PRESENT) begin : capture
    fib_sdram_subsystem capture_replay (
      .clk          (clk_core),
      .rst_n        (rst_core_n),
      .clk_sdram    (clk_sdram),
      .rst_sdram_n  (rst_sdram_n),
      .clk_core2x   (clk_core2x),
      .cycle_count  (cycle_count[31:0]),
      .res_valid    (res_valid),
      .res          (res),
      .replay_valid (replay_valid),
      .replay_key   (replay_key),
      .replay_ready (replay_ready),
      .bus_valid    (target_valid[TARGET_CAPTURE]),
      .bus_write    (target_write),
      .bus_addr     (target_addr),
      .bus_wdata    (target_wdata),
      .bus_ready    (target_ready[TARGET_CAPTURE]),
      .bus_rvalid   (target_rvalid[TARGET_CAPTURE]),
      .bus_rdata    (target_rdata[TARGET_CAPTURE]),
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
  end else begin : capture_tie_off
    assign replay_valid                  = 1'b0;
    assign replay_key                    = '0;
    assign target_ready[TARGET_CAPTURE]  = 1'b1;
    assign target_rvalid[TARGET_CAPTURE] = 1'b0;
    assign target_rdata[TARGET_CAPTURE]  = '0;
    assign sdram_clk                     = 1'b0;
    assign sdram_cke                     = 1'b0;
    assign sdram_cs_n                    = 1'b1;
    assign sdram_ras_n                   = 1'b1;
    assign sdram_cas_n                   = 1'b1;
    assign sdram_we_n                    = 1'b1;
    assign sdram_ba                      = '0;
    assign sdram_addr                    = '0;
    assign sdram_dqm                     = '1;
  end

  // board lights
  logic core_running;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_running <= 1'b0;
    else
      core_running <= 1'b1;

  // led[0] is the lock seen through the board reset, which is held while the
  // pll is unlocked, so the raw lock is never sampled here
  always_ff @(posedge clk_core or negedge rst_board_n)
    if (!rst_board_n)
      led <= '0;
    else
      led <= {port_up, commit_busy, cycle_count[25], core_running, 1'b1};

endmodule
