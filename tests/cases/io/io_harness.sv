module io_harness
  import fib_host_pkg::*;
(
  input  logic       reset_n,

  input  logic       usb_clkout,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,

  input  logic       reply_serial,
  output logic       usb_observe,
  output logic [3:0] rgmii_observe
);

  // bridge with its core side folded onto two spare pins
  command_t           command;
  logic               command_push;
  logic [$bits(reply_t)-1:0] reply_bits;
  logic               reply_valid;
  logic               reply_take;

  fib_usb_fifo_port usb_port (
    .clk          (usb_clkout),
    .rst_n        (reset_n),
    .core_running (1'b1),
    .usb_data     (usb_data),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .command      (command),
    .command_push (command_push),
    .command_full (1'b0),
    .reply        (reply_t'(reply_bits)),
    .reply_valid  (reply_valid),
    .reply_take   (reply_take)
  );

  always_ff @(posedge usb_clkout) begin
    reply_bits  <= {reply_bits[$bits(reply_t)-2:0], reply_serial};
    reply_valid <= reply_bits[$bits(reply_t)-1];
    usb_observe <= ^{command, command_push, reply_take};
  end

  // receive sides of the four rgmii ports
  for (genvar p = 0; p < 4; p++) begin : port
    logic       frame_start;
    logic       byte_valid;
    logic [7:0] byte_data;
    logic       frame_end;
    logic       frame_crc_ok;
    logic       frame_rx_error;
    logic       start_error;

    fib_rgmii_rx receive (
      .clk            (rgmii_rxc[p]),
      .reset_n        (reset_n),
      .flush          (1'b0),
      .rgmii_rx_ctl   (rgmii_rx_ctl[p]),
      .rgmii_rxd      (rgmii_rxd[4*p+3:4*p]),
      .frame_start    (frame_start),
      .byte_valid     (byte_valid),
      .byte_data      (byte_data),
      .frame_end      (frame_end),
      .frame_crc_ok   (frame_crc_ok),
      .frame_rx_error (frame_rx_error),
      .start_error    (start_error)
    );

    always_ff @(posedge rgmii_rxc[p])
      rgmii_observe[p] <= ^{frame_start, byte_valid, byte_data, frame_end, frame_crc_ok, frame_rx_error, start_error};
  end

endmodule
