module fib_clock_reset
  import fib_host_pkg::*;
#(
  parameter int SOFT_RESET_CYCLES = 16,
  parameter int SDRAM_PHASE       = 0
) (
  input  logic       clk_osc,
  input  logic       reset_n,
  input  logic       clk_usb,
  input  logic [3:0] clk_rx,
  input  logic [7:0] soft_reset,

  output logic       clk_core,
  output logic       clk_core2x,
  output logic       clk_tx,
  output logic       clk_sdram,
  output logic       pll_locked,

  output logic       rst_board_n,
  output logic       rst_core_n,
  output logic       rst_tx_n,
  output logic       rst_sdram_n,
  output logic       rst_usb_n,
  output logic       rst_usb_core_n,
  output logic [3:0] rst_rx_n,
  output logic       upd_phase
);

  fib_pll #(.SDRAM_PHASE(SDRAM_PHASE)) pll (
    .clk_osc    (clk_osc),
    .clk_core   (clk_core),
    .clk_core2x (clk_core2x),
    .clk_tx     (clk_tx),
    .clk_sdram  (clk_sdram),
    .locked     (pll_locked)
  );

  // board reset and pll lock reach every domain
  // The transmit, sdram and receive requests are registered on clk_core
  // first, each by a synchronizer of its own, because the board reset pin is
  // too far from their synchronizers for one period of those clocks.
  logic board_n;

  assign board_n = reset_n && pll_locked;

  fib_reset_sync board_sync (
    .clk      (clk_core),
    .source_n (board_n),
    .rst_n    (rst_board_n)
  );

  // soft reset hold
  localparam int COUNT_WIDTH = $clog2(SOFT_RESET_CYCLES);

  logic [7:0]             hold;
  logic [COUNT_WIDTH-1:0] hold_count;

  always_ff @(posedge clk_core or negedge rst_board_n)
    if (!rst_board_n) begin
      hold       <= '0;
      hold_count <= '0;
    end else if (soft_reset != '0) begin
      hold       <= hold | soft_reset;
      hold_count <= COUNT_WIDTH'(SOFT_RESET_CYCLES - 1);
    end else if (hold_count != 0) begin
      hold_count <= hold_count - 1'b1;
    end else begin
      hold <= '0;
    end

  // asserted at once, released on an edge of the domain's own clock
  // clk_core2x logic has no reset of its own and takes this one
  // The core and transmit resets reach thousands of reset pins. Each goes
  // out through a global buffer, active high into the buffer, and the
  // inversion after it folds into the flip-flops' reset polarity.
  logic core_sync_n;
  logic core_reset;
  logic tx_sync_n;
  logic tx_reset;

  fib_reset_sync core_sync (
    .clk      (clk_core),
    .source_n (board_n && !hold[RESET_CORE]),
    .rst_n    (core_sync_n)
  );

  fib_global_buffer core_buffer (
    .in  (!core_sync_n),
    .out (core_reset)
  );

  assign rst_core_n = !core_reset;

  // the transmit and usb requests are taken into their own clocks before
  // they assert the reset, because those sides clear logic that feeds
  // registers without a reset, which must change only on their own edges
  logic tx_request;

  fib_bit_sync tx_request_sync (
    .clk   (clk_tx),
    .rst_n (1'b1),
    .d     (hold[RESET_TX]),
    .q     (tx_request)
  );

  logic tx_board_n;

  fib_reset_sync tx_board_sync (
    .clk      (clk_core),
    .source_n (board_n),
    .rst_n    (tx_board_n)
  );

  fib_reset_sync tx_sync (
    .clk      (clk_tx),
    .source_n (tx_board_n && !tx_request),
    .rst_n    (tx_sync_n)
  );

  fib_global_buffer tx_buffer (
    .in  (!tx_sync_n),
    .out (tx_reset)
  );

  assign rst_tx_n = !tx_reset;

  logic sdram_request_n;

  fib_reset_sync sdram_request_sync (
    .clk      (clk_core),
    .source_n (board_n && !hold[RESET_SDRAM]),
    .rst_n    (sdram_request_n)
  );

  fib_reset_sync sdram_sync (
    .clk      (clk_sdram),
    .source_n (sdram_request_n),
    .rst_n    (rst_sdram_n)
  );

  logic usb_request;

  fib_bit_sync usb_request_sync (
    .clk   (clk_usb),
    .rst_n (1'b1),
    .d     (hold[RESET_USB]),
    .q     (usb_request)
  );

  fib_reset_sync usb_sync (
    .clk      (clk_usb),
    .source_n (board_n && !usb_request),
    .rst_n    (rst_usb_n)
  );

  fib_reset_sync usb_core_sync (
    .clk      (clk_core),
    .source_n (board_n && !hold[RESET_USB]),
    .rst_n    (rst_usb_core_n)
  );

  // receive domains
  for (genvar port = 0; port < 4; port++) begin : rx_reset
    logic request_n;

    fib_reset_sync rx_request_sync (
      .clk      (clk_core),
      .source_n (board_n && !hold[RESET_RX + port]),
      .rst_n    (request_n)
    );

    fib_reset_sync rx_sync (
      .clk      (clk_rx[port]),
      .source_n (request_n),
      .rst_n    (rst_rx_n[port])
    );
  end

  fib_update_phase update_phase (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .upd_phase (upd_phase)
  );

endmodule
