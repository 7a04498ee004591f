module fib_sdram_subsystem
  import fib_pkg::*;
  import fib_sdram_pkg::*;
#(
  parameter int INIT_WAIT        = INIT_CYCLES,
  parameter int REFRESH_INTERVAL = REFRESH_CYCLES
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_sdram,
  input  logic          rst_sdram_n,
  input  logic          clk_core2x,
  input  logic [31:0]   cycle_count,

  input  logic [3:0]    res_valid,
  input  result_t [3:0] res,
  output logic          replay_valid,
  output key_t          replay_key,
  input  logic          replay_ready,

  input  logic          bus_valid,
  input  logic          bus_write,
  input  logic [15:0]   bus_addr,
  input  logic [31:0]   bus_wdata,
  output logic          bus_ready,
  output logic          bus_rvalid,
  output logic [31:0]   bus_rdata,

  output logic          sdram_clk,
  output logic          sdram_cke,
  output logic          sdram_cs_n,
  output logic          sdram_ras_n,
  output logic          sdram_cas_n,
  output logic          sdram_we_n,
  output logic [1:0]    sdram_ba,
  output logic [12:0]   sdram_addr,
  inout  wire  [31:0]   sdram_dq,
  output logic [3:0]    sdram_dqm
);

  // The sdram side is reset with the core, so that both ends of every
  // crossing restart together. The core-side ends are held in reset
  // (crossing_reset) from the core reset until a copy of the link reset taken
  // after the core reset has been seen asserted, and the link reset is a
  // synchronized copy of that hold. Neither end then leaves reset before the
  // other has been reset, however short the core reset.
  // The core reset and rst_sdram_n reach the command side and the pins only
  // as a stop request on clk_sdram. The controller ends the slot in progress,
  // with its auto precharge, before it reports quiet and command_reset asserts,
  // so a reset of any length never holds a bank open. The fifos and the kept
  // counts are not reset by rst_sdram_n, so nothing taken is lost.
  // Both resets are carried asserted high, so that a flip-flop or a global
  // buffer drives the sdram side's reset pins and not a gate with hundreds of
  // loads. Both synchronizers and command_reset power up asserted, so the
  // controller and the pins are held in reset from configuration until they
  // release it.
  logic crossing_reset;
  logic crossing_n;
  logic link_seen;
  logic link_reset;
  logic link_n;
  logic sdram_reset;
  logic stop;
  logic quiet;
  logic command_reset;
  logic buffered_command_reset;
  logic controller_command_n;
  (* keep *) logic pin_reset;
  logic pin_n;
  logic ready;
  logic accepting;

  // The synchronizer of the link reset is cleared by the core reset, so a
  // copy left from an earlier reset is never taken for this one.
  fib_synchronizer link_seen_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (link_reset),
    .data_out (link_seen)
  );

  initial crossing_reset = 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) crossing_reset <= 1'b1;
    else if (link_seen) crossing_reset <= 1'b0;

  assign crossing_n = !crossing_reset;

  fib_synchronizer #(.POWER_UP_SET(1'b1)) link_sync (
    .clk      (clk_sdram),
    .rst_n    (1'b1),
    .data_in  (crossing_reset),
    .data_out (link_reset)
  );

  fib_synchronizer #(.POWER_UP_SET(1'b1)) command_sync (
    .clk      (clk_sdram),
    .rst_n    (1'b1),
    .data_in  (!rst_sdram_n),
    .data_out (sdram_reset)
  );

  assign link_n = !link_reset;
  assign stop   = link_reset || sdram_reset;

  // a copy of command_reset for the pin registers, off the global buffer
  initial command_reset = 1'b1;
  initial pin_reset = 1'b1;

  always_ff @(posedge clk_sdram) begin
    command_reset <= (command_reset && stop) || quiet;
    pin_reset     <= (pin_reset && stop) || quiet;
  end

  assign pin_n = !pin_reset;

  fib_global_buffer command_buffer (
    .in  (command_reset),
    .out (buffered_command_reset)
  );

  assign controller_command_n = !buffered_command_reset;

  fib_synchronizer ready_sync (
    .clk      (clk),
    .rst_n    (crossing_n),
    .data_in  (ready),
    .data_out (accepting)
  );

  // core side
  logic                   capture_enable;
  logic                   capture_clear;
  logic [20:0]            capture_index;
  logic [COUNT_BITS-1:0]  queue_count;
  logic                   capture_written;
  logic [2:0]             capture_lost;
  logic [2:0]             replay_lost;
  logic [2:0]             replay_seen;
  logic                   replay_start;
  logic [19:0]            replay_total;
  logic [15:0]            replay_rate;
  logic                   replay_running;
  logic                   replay_outstanding;
  logic                   replay_rate_missed;
  logic [19:0]            replay_issued;
  logic                   queue_write;
  logic [QUEUE_WIDTH-1:0] queue_in;
  logic                   queue_full;
  logic                   command_write;
  request_t               command_in;
  logic                   command_full;
  logic                   reply_empty;
  logic [31:0]            reply_out;
  logic                   reply_read;
  logic                   key_empty;
  logic [RECORD_BITS-1:0] key_out;
  logic                   key_read;
  logic [COUNT_BITS-1:0]  key_taken_gray;

  fib_capture_intake intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .capture_enable  (capture_enable),
    .capture_clear   (capture_clear),
    .accepting       (accepting),
    .cycle_count     (cycle_count),
    .res_valid       (res_valid),
    .res             (res),
    .queue_write     (queue_write),
    .queue_data      (queue_in),
    .queue_full      (queue_full),
    .capture_index   (capture_index),
    .queue_count     (queue_count),
    .capture_written (capture_written),
    .capture_lost    (capture_lost),
    .replay_lost     (replay_lost),
    .replay_seen     (replay_seen)
  );

  fib_replay_reader reader (
    .clk          (clk),
    .rst_n        (crossing_n),
    .accepting    (accepting),
    .start        (replay_start),
    .key_total    (replay_total),
    .rate         (replay_rate),
    .results_seen (replay_seen),
    .key_empty    (key_empty),
    .key_data     (key_out),
    .key_read     (key_read),
    .key_taken    (key_taken_gray),
    .replay_valid (replay_valid),
    .replay_key   (replay_key),
    .replay_ready (replay_ready),
    .running      (replay_running),
    .outstanding  (replay_outstanding),
    .rate_missed  (replay_rate_missed),
    .issued       (replay_issued)
  );

  fib_sdram_registers registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .bus_valid          (bus_valid),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ready          (bus_ready),
    .bus_rvalid         (bus_rvalid),
    .bus_rdata          (bus_rdata),
    .accepting          (accepting),
    .capture_enable     (capture_enable),
    .capture_clear      (capture_clear),
    .capture_index      (capture_index),
    .capture_written    (capture_written),
    .capture_lost       (capture_lost),
    .replay_start       (replay_start),
    .replay_total       (replay_total),
    .replay_rate        (replay_rate),
    .replay_running     (replay_running),
    .replay_outstanding (replay_outstanding),
    .replay_rate_missed (replay_rate_missed),
    .replay_issued      (replay_issued),
    .replay_lost        (replay_lost),
    .queue_count        (queue_count),
    .command_write      (command_write),
    .command_data       (command_in),
    .command_full       (command_full),
    .reply_empty        (reply_empty),
    .reply_data         (reply_out),
    .reply_read         (reply_read)
  );

  // crossings
  logic                   queue_empty;
  logic [QUEUE_WIDTH-1:0] queue_out;
  logic                   queue_read;
  logic                   command_empty;
  request_t               command_out;
  logic                   command_read;
  logic                   reply_write;
  logic [31:0]            reply_in;
  logic                   reply_full;
  logic                   key_write;
  logic [RECORD_BITS-1:0] key_in;
  logic                   key_full;
  logic [COUNT_BITS-1:0]  key_taken_seen;

  fib_async_fifo #(
    .WIDTH     (QUEUE_WIDTH),
    .DEPTH     (QUEUE_DEPTH),
    .BLOCK_RAM (1'b1)
  ) queue (
    .wr_clk   (clk),
    .wr_rst_n (crossing_n),
    .wr_en    (queue_write),
    .wr_data  (queue_in),
    .wr_full  (queue_full),
    .rd_clk   (clk_sdram),
    .rd_rst_n (link_n),
    .rd_en    (queue_read),
    .rd_data  (queue_out),
    .rd_empty (queue_empty)
  );

  fib_async_fifo #(
    .WIDTH ($bits(request_t)),
    .DEPTH (4)
  ) commands (
    .wr_clk   (clk),
    .wr_rst_n (crossing_n),
    .wr_en    (command_write),
    .wr_data  (command_in),
    .wr_full  (command_full),
    .rd_clk   (clk_sdram),
    .rd_rst_n (link_n),
    .rd_en    (command_read),
    .rd_data  (command_out),
    .rd_empty (command_empty)
  );

  fib_async_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) replies (
    .wr_clk   (clk_sdram),
    .wr_rst_n (link_n),
    .wr_en    (reply_write),
    .wr_data  (reply_in),
    .wr_full  (reply_full),
    .rd_clk   (clk),
    .rd_rst_n (crossing_n),
    .rd_en    (reply_read),
    .rd_data  (reply_out),
    .rd_empty (reply_empty)
  );

  fib_async_fifo #(
    .WIDTH     (RECORD_BITS),
    .DEPTH     (KEY_DEPTH),
    .BLOCK_RAM (1'b1)
  ) keys (
    .wr_clk   (clk_sdram),
    .wr_rst_n (link_n),
    .wr_en    (key_write),
    .wr_data  (key_in),
    .wr_full  (key_full),
    .rd_clk   (clk),
    .rd_rst_n (crossing_n),
    .rd_en    (key_read),
    .rd_data  (key_out),
    .rd_empty (key_empty)
  );

  fib_synchronizer #(.WIDTH(COUNT_BITS)) key_taken_sync (
    .clk      (clk_sdram),
    .rst_n    (link_n),
    .data_in  (key_taken_gray),
    .data_out (key_taken_seen)
  );

  // sdram side
  logic        cke;
  logic        cs_n;
  logic        ras_n;
  logic        cas_n;
  logic        we_n;
  logic [1:0]  ba;
  logic [12:0] addr;
  logic [3:0]  dqm;
  logic [31:0] dq_out;
  logic        dq_oe;
  logic [31:0] dq_in;

  fib_sdram_controller #(
    .INIT_WAIT        (INIT_WAIT),
    .REFRESH_INTERVAL (REFRESH_INTERVAL)
  ) controller (
    .clk           (clk_sdram),
    .rst_n         (link_n),
    .rst_command_n (controller_command_n),
    .stop          (stop),
    .quiet         (quiet),
    .ready         (ready),
    .queue_empty   (queue_empty),
    .queue_data    (queue_out),
    .queue_read    (queue_read),
    .command_empty (command_empty),
    .command       (command_out),
    .command_read  (command_read),
    .reply_write   (reply_write),
    .reply_data    (reply_in),
    .key_write     (key_write),
    .key_data      (key_in),
    .key_taken_gray (key_taken_seen),
    .cke           (cke),
    .cs_n          (cs_n),
    .ras_n         (ras_n),
    .cas_n         (cas_n),
    .we_n          (we_n),
    .ba            (ba),
    .addr          (addr),
    .dqm           (dqm),
    .dq_out        (dq_out),
    .dq_oe         (dq_oe),
    .dq_in         (dq_in)
  );

  // pins, every one registered in its i/o cell and reset with the command side
  fib_io_out #(.WIDTH(1), .RESET_VALUE(1'b0)) cke_pin (
    .clk   (clk_sdram),
    .rst_n (pin_n),
    .d     (cke),
    .pad   (sdram_cke)
  );

  fib_io_out #(.WIDTH(1), .RESET_VALUE(1'b1)) select_pin (
    .clk   (clk_sdram),
    .rst_n (pin_n),
    .d     (cs_n),
    .pad   (sdram_cs_n)
  );

  fib_io_out #(.WIDTH(3), .RESET_VALUE(3'h7)) command_pins (
    .clk   (clk_sdram),
    .rst_n (pin_n),
    .d     ({ras_n, cas_n, we_n}),
    .pad   ({sdram_ras_n, sdram_cas_n, sdram_we_n})
  );

  fib_io_out #(.WIDTH(15), .RESET_VALUE(15'h0)) address_pins (
    .clk   (clk_sdram),
    .rst_n (pin_n),
    .d     ({ba, addr}),
    .pad   ({sdram_ba, sdram_addr})
  );

  fib_io_out #(.WIDTH(4), .RESET_VALUE(4'hF)) mask_pins (
    .clk   (clk_sdram),
    .rst_n (pin_n),
    .d     (dqm),
    .pad   (sdram_dqm)
  );

  fib_io_inout #(.WIDTH(32)) data_pins (
    .clk   (clk_sdram),
    .rst_n (pin_n),
    .pad   (sdram_dq),
    .d     (dq_out),
    .oe    (dq_oe),
    .q     (dq_in)
  );

  // The sdram clock is clk_core2x, and the controller runs on clk_sdram
  // CLOCK_PHASE later, which centres commands on the sdram's edges and read
  // data on the controller's.
  fib_ddr_output #(.WIDTH(1)) clock_pin (
    .clk       (clk_core2x),
    .data_rise (1'b1),
    .data_fall (1'b0),
    .pad       (sdram_clk)
  );

`ifndef SYNTHESIS
  // simulation stops unless clk_sdram lags clk_core2x by CLOCK_PHASE, which
  // catches a pll whose SDRAM_PHASE was not set from it
  realtime core2x_edge;
  realtime core2x_period;

  always @(posedge clk_core2x) begin
    if (core2x_edge > 0) core2x_period <= $realtime - core2x_edge;
    core2x_edge <= $realtime;
  end

  always @(posedge clk_sdram)
    if (core2x_period > 0 && ($realtime - core2x_edge - core2x_period * CLOCK_PHASE / 360.0 > core2x_period / 20
                              || core2x_period * CLOCK_PHASE / 360.0 - ($realtime - core2x_edge) > core2x_period / 20))
      $fatal(1, "%m: clk_sdram lags clk_core2x by %0.1f degrees, the pin budget needs %0d",
             ($realtime - core2x_edge) * 360.0 / core2x_period, CLOCK_PHASE);

  // a slot that ends during a core reset writes into fifos held in reset
  always @(posedge clk_sdram)
    if (!link_reset && key_write && key_full) $error("%m: key fifo full");

  always @(posedge clk_sdram)
    if (!link_reset && reply_write && reply_full) $error("%m: reply fifo full");
`endif

endmodule
