module fib_port
  import fib_pkg::key_t;
  import fib_pkg::result_t;
  import fib_port_pkg::*;
#(
  parameter int PORT          = 0,
  parameter int CLEAN_WINDOWS = 2000
) (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               clk_tx,
  input  logic               rst_tx_n,
  input  logic               rst_rx_n,

  input  logic               rgmii_rxc,
  input  logic               rgmii_rx_ctl,
  input  logic [3:0]         rgmii_rxd,
  output logic               rgmii_txc,
  output logic               rgmii_tx_ctl,
  output logic [3:0]         rgmii_txd,

  output logic               port_valid,
  output key_t               port_key,
  input  logic               res_valid,
  input  result_t            res,

  output copy_source_t       copy_out,
  input  logic [3:0]         copy_grant,
  input  logic [3:0]         copy_admit,
  input  copy_source_t [3:0] copy_in,
  output logic [3:0]         queue_grant,
  output logic               queue_admit,

  input  logic               port_enable,
  output logic               rx_clock_present,
  output logic               port_up,

  input  logic               bus_valid,
  input  logic               bus_write,
  input  logic [15:0]        bus_addr,
  input  logic [31:0]        bus_wdata,
  output logic               bus_ready,
  output logic               bus_rvalid,
  output logic [31:0]        bus_rdata
);

  logic clk_rx;
  assign clk_rx = rgmii_rxc;

  // clock monitor, receive delay and port control, core domain
  logic clean, lost, rx_request, tx_request, clear_writes, running, resume;
  logic rx_acknowledge, rx_ready, tx_ready, tx_flush, tx_side_acknowledge, tx_flushed;
  logic result_seen, result_written, result_full, markers_taken, drops_restart;
  logic [31:0] clk_loss, result_drops, result_drops_next;

  fib_port_clock_monitor #(.CLEAN_WINDOWS(CLEAN_WINDOWS)) monitor (
    .rx_clk  (clk_rx),
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .present (rx_clock_present),
    .clean   (clean),
    .lost    (lost)
  );

  // the receive side runs only while its clock is clean and no tap step is
  // under way. A single flip-flop carries both causes into the receive domain
  logic       delay_write, delay_busy, delay_hold, delay_loadn, delay_move, delay_direction;
  logic [6:0] delay_write_taps, delay_taps;
  logic       receive_allowed, receive_held;

  fib_port_delay_control #(.TAPS_RESET(RX_DELAY_RESET)) delay_control (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .write           (delay_write),
    .write_taps      (delay_write_taps),
    .taps            (delay_taps),
    .busy            (delay_busy),
    .hold            (delay_hold),
    .held            (receive_held),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction)
  );

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      receive_allowed <= 1'b0;
    else
      receive_allowed <= clean && !delay_hold;

  fib_port_control control (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .port_enable    (port_enable),
    .clean          (receive_allowed),
    .lost           (lost),
    .rx_acknowledge (rx_acknowledge),
    .rx_ready       (rx_ready),
    .tx_acknowledge (tx_flushed),
    .tx_ready       (tx_ready),
    .rx_request     (rx_request),
    .tx_request     (tx_request),
    .clear_writes   (clear_writes),
    .key_taken      (port_valid),
    .result_seen    (result_seen),
    .result_written (result_written),
    .markers_taken  (markers_taken),
    .running        (running),
    .resume         (resume),
    .drops_restart  (drops_restart),
    .clk_loss       (clk_loss),
    .result_drops   (result_drops),
    .result_drops_next (result_drops_next)
  );

  assign port_up = running;

  // receive domain resets. rst_rx_n asserts both at once. The hold from the
  // core is taken through a synchronizer and asserted on a clk_rx edge,
  // because the logic it clears feeds seq, the counters and the fifo write
  // sides, which keep their values through it
  logic rx_count_reset_n, allowed_seen, rx_reset, rx_reset_n, rx_flush;

  fib_port_reset_sync rx_count_reset_sync (
    .clk           (clk_rx),
    .reset_n_async (rst_rx_n),
    .reset_n       (rx_count_reset_n)
  );

  fib_port_sync hold_sync (
    .clk     (clk_rx),
    .reset_n (rx_count_reset_n),
    .clear   (1'b0),
    .d       (receive_allowed),
    .q       (allowed_seen)
  );

  // held asserted high, so that the reset pins take this flip-flop without an inverter
  initial rx_reset = 1'b1;

  always_ff @(posedge clk_rx or negedge rx_count_reset_n)
    if (!rx_count_reset_n)
      rx_reset <= 1'b1;
    else
      rx_reset <= !allowed_seen;

  assign rx_reset_n = !rx_reset;

  // the delay control steps the cells only once it sees the hold in force
  fib_port_sync held_sync (
    .clk     (clk_core),
    .reset_n (1'b1),
    .clear   (1'b0),
    .d       (rx_reset),
    .q       (receive_held)
  );

  fib_port_flush_target rx_side (
    .clk         (clk_rx),
    .reset_n     (rx_reset_n),
    .request     (rx_request),
    .acknowledge (rx_acknowledge),
    .ready       (rx_ready)
  );

  assign rx_flush = !rx_ready;

  // receive mac and header extraction
  logic       frame_start, byte_valid, frame_end, frame_crc_ok, frame_rx_error, start_error;
  logic [7:0] byte_data;

  fib_rgmii_rx mac_rx (
    .clk            (clk_rx),
    .reset_n        (rx_reset_n),
    .flush          (rx_flush),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_rxd      (rgmii_rxd),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .frame_start    (frame_start),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .frame_end      (frame_end),
    .frame_crc_ok   (frame_crc_ok),
    .frame_rx_error (frame_rx_error),
    .start_error    (start_error)
  );

  logic                     buffer_write, buffer_read;
  logic [ADDRESS_WIDTH-1:0] buffer_write_address, buffer_read_address;
  logic [15:0]              buffer_write_data, buffer_read_data;
  logic [POINTER_WIDTH-1:0] release_gray;
  logic                     key_write, key_full, status_write, status_full;
  port_key_t                key_write_data;
  frame_status_t            status_write_data;
  logic [31:0]              rx_frames, rx_fcs_errors, rx_non_ip, rx_overflow, rx_errors;

  fib_port_rx receive (
    .clk            (clk_rx),
    .reset_n        (rx_reset_n),
    .flush          (rx_flush),
    .count_reset_n  (rx_count_reset_n),
    .frame_start    (frame_start),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .frame_end      (frame_end),
    .frame_crc_ok   (frame_crc_ok),
    .frame_rx_error (frame_rx_error),
    .start_error    (start_error),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_write_address),
    .buffer_data    (buffer_write_data),
    .release_gray   (release_gray),
    .key_write      (key_write),
    .key_data       (key_write_data),
    .key_full       (key_full),
    .status_write   (status_write),
    .status_data    (status_write_data),
    .status_full    (status_full),
    .rx_frames      (rx_frames),
    .rx_fcs_errors  (rx_fcs_errors),
    .rx_non_ip      (rx_non_ip),
    .rx_overflow    (rx_overflow),
    .rx_errors      (rx_errors)
  );

  fib_port_ram ingress_buffer (
    .write_clk     (clk_rx),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (clk_tx),
    .read_enable   (buffer_read),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // speed bridge, receive domain to core
  logic      key_empty, key_pop;
  port_key_t key_read_data;

  assign key_pop = running && !key_empty;

  fib_port_fifo #(.WIDTH($bits(port_key_t)), .DEPTH_WIDTH(4)) key_fifo (
    .write_clk     (clk_rx),
    .write_flush   (rx_acknowledge),
    .write_enable  (key_write),
    .write_data    (key_write_data),
    .write_full    (key_full),
    .read_clk      (clk_core),
    .read_reset_n  (rst_core_n),
    .read_flush    (!running),
    .read_enable   (key_pop),
    .read_data     (key_read_data),
    .read_empty    (key_empty)
  );

  // the key is read straight from the fifo's output stage, which holds a
  // popped entry for three cycles, so it is still there while port_valid is high
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      port_valid <= 1'b0;
    else
      port_valid <= key_pop;

  always_comb begin
    port_key        = '0;
    port_key.dst    = key_read_data.dst;
    port_key.src    = key_read_data.src;
    port_key.proto  = key_read_data.proto;
    port_key.sport  = key_read_data.sport;
    port_key.dport  = key_read_data.dport;
    port_key.ipv6   = key_read_data.ipv6;
    port_key.source = 3'(PORT);
    port_key.length = 16'(key_read_data.length);
    port_key.seq    = key_read_data.seq;
  end

  // results of this port's keys, core to transmit domain
  logic         result_empty, result_pop;
  logic [35:0]  result_write_word, result_read_word;
  port_result_t result_read_data;

  assign result_seen    = res_valid && res.source == 3'(PORT);
  assign result_written = result_seen && running && !result_full;

  // a dropped frame needs no egress port, so a nonzero reason takes the
  // port's place and a result fits one 36-bit word. The marker written as
  // the port runs again has bit 2 set without bit 3, and RESULT_DROPS as seq
  logic result_marker;

  assign result_marker = resume;

  assign result_write_word = result_marker ? {result_drops_next, 3'b010, drops_restart}
                             : {res.seq, res.reason != '0, res.reason != '0 ? res.reason : {1'b0, res.port}};

  always_comb begin
    result_read_data         = '0;
    result_read_data.marker  = !result_read_word[3] && result_read_word[2];
    result_read_data.restart = !result_read_word[3] && result_read_word[2] && result_read_word[0];
    result_read_data.seq     = result_read_word[35:4];
    result_read_data.reason  = result_read_word[3] ? result_read_word[2:0] : 3'b000;
    result_read_data.port    = result_read_word[1:0];
  end

  logic unused_result;
  assign unused_result = ^{res.tag, res.ipv6, res.epoch, res.stamp, res.ecc_corrected,
                           res.group, res.member, res.slot, res.hash};

  fib_port_fifo #(.WIDTH(36), .DEPTH_WIDTH(6)) result_fifo (
    .write_clk     (clk_core),
    .write_flush   (clear_writes),
    .write_enable  (result_written || result_marker),
    .write_data    (result_write_word),
    .write_full    (result_full),
    .read_clk      (clk_tx),
    .read_reset_n  (rst_tx_n),
    .read_flush    (tx_flush),
    .read_enable   (result_pop),
    .read_data     (result_read_word),
    .read_empty    (result_empty)
  );

  // frame statuses, receive to transmit domain
  logic          status_empty, status_pop;
  frame_status_t status_read_data;

  fib_port_fifo #(.WIDTH($bits(frame_status_t)), .DEPTH_WIDTH(5)) status_fifo (
    .write_clk     (clk_rx),
    .write_flush   (rx_acknowledge),
    .write_enable  (status_write),
    .write_data    (status_write_data),
    .write_full    (status_full),
    .read_clk      (clk_tx),
    .read_reset_n  (rst_tx_n),
    .read_flush    (tx_flush),
    .read_enable   (status_pop),
    .read_data     (status_read_data),
    .read_empty    (status_empty)
  );

  // transmit side of this ingress port
  fib_port_flush_target tx_side (
    .clk         (clk_tx),
    .reset_n     (rst_tx_n),
    .request     (tx_request),
    .acknowledge (tx_side_acknowledge),
    .ready       (tx_ready)
  );

  assign tx_flush = !tx_ready;

  // the core sees the transmit side flushed only once the reader has stopped
  logic [31:0] pair_drops, lookup_drops, flush_drops, stray_results;
  logic        reader_flushed;

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n)
      tx_flushed <= 1'b0;
    else
      tx_flushed <= tx_side_acknowledge && reader_flushed;

  fib_port_reader reader (
    .clk            (clk_tx),
    .reset_n        (rst_tx_n),
    .flush          (tx_flush),
    .flushed        (reader_flushed),
    .status_empty   (status_empty),
    .status_data    (status_read_data),
    .status_pop     (status_pop),
    .result_empty   (result_empty),
    .result_data    (result_read_data),
    .result_pop     (result_pop),
    .buffer_read    (buffer_read),
    .buffer_address (buffer_read_address),
    .buffer_data    (buffer_read_data),
    .release_gray   (release_gray),
    .copy           (copy_out),
    .copy_grant     (copy_grant),
    .copy_admit     (copy_admit),
    .pair_drops     (pair_drops),
    .lookup_drops   (lookup_drops),
    .flush_drops    (flush_drops),
    .stray_results  (stray_results),
    .markers_taken  (markers_taken)
  );

  // egress queue and transmit mac of this port
  logic                     queue_read;
  logic [ADDRESS_WIDTH-1:0] queue_address;
  logic [15:0]              queue_data;
  logic [POINTER_WIDTH-1:0] queue_read_pointer, queue_committed;
  logic [31:0]              tx_frames, tx_admit_drops;

  fib_egress_queue #(.PORT(PORT)) queue (
    .clk          (clk_tx),
    .reset_n      (rst_tx_n),
    .sources      (copy_in),
    .grant        (queue_grant),
    .admit        (queue_admit),
    .read_enable  (queue_read),
    .read_address (queue_address),
    .read_data    (queue_data),
    .read_pointer (queue_read_pointer),
    .committed    (queue_committed),
    .admit_drops  (tx_admit_drops)
  );

  fib_rgmii_tx mac_tx (
    .clk          (clk_tx),
    .reset_n      (rst_tx_n),
    .read_enable  (queue_read),
    .read_address (queue_address),
    .read_data    (queue_data),
    .committed    (queue_committed),
    .read_pointer (queue_read_pointer),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .tx_frames    (tx_frames)
  );

  // counters read from the core domain
  logic [159:0] rx_counts;
  logic [191:0] tx_counts;

  fib_port_snapshot #(.WIDTH(160)) rx_snapshot (
    .source_clk       (clk_rx),
    .source_data      ({rx_frames, rx_fcs_errors, rx_non_ip, rx_overflow, rx_errors}),
    .destination_clk  (clk_core),
    .destination_data (rx_counts)
  );

  fib_port_snapshot #(.WIDTH(192)) tx_snapshot (
    .source_clk       (clk_tx),
    .source_data      ({tx_frames, tx_admit_drops, pair_drops, lookup_drops, flush_drops, stray_results}),
    .destination_clk  (clk_core),
    .destination_data (tx_counts)
  );

  fib_port_registers registers (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_ready        (bus_ready),
    .bus_rvalid       (bus_rvalid),
    .bus_rdata        (bus_rdata),
    .rx_frames        (rx_counts[159:128]),
    .rx_fcs_errors    (rx_counts[127:96]),
    .rx_non_ip        (rx_counts[95:64]),
    .rx_overflow      (rx_counts[63:32]),
    .rx_errors        (rx_counts[31:0]),
    .tx_frames        (tx_counts[191:160]),
    .tx_admit_drops   (tx_counts[159:128]),
    .pair_drops       (tx_counts[127:96]),
    .lookup_drops     (tx_counts[95:64]),
    .flush_drops      (tx_counts[63:32]),
    .stray_results    (tx_counts[31:0]),
    .clk_loss         (clk_loss),
    .result_drops     (result_drops),
    .rx_clock_present (rx_clock_present),
    .enabled          (port_up),
    .delay_taps       (delay_taps),
    .delay_busy       (delay_busy),
    .delay_write      (delay_write),
    .delay_write_taps (delay_write_taps)
  );

endmodule
