module rgmii_phy_model
  import port_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  // receive clock with its own drift, data centred on both edges as the phy's
  // internal delay would place it
  longint remainder;
  symbol_t symbol;

  task automatic quarter();
    longint step;
    remainder += 2_000_000 + 2 * longint'(ppm[PORT]);
    step = remainder / 1000;
    remainder -= step * 1000;
    #(step);
  endtask

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = '0;
    remainder = 0;
    #(1000 * (PORT + 1));
    forever begin
      if (!clock_on[PORT]) begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = '0;
        stream[PORT].delete();
        #1000;
      end else begin
        symbol = stream[PORT].size() != 0 ? stream[PORT].pop_front() : '0;
        rx_ctl = symbol.valid;
        rxd = symbol.data[3:0];
        quarter();
        rxc = 1'b1;
        last_rx_edge[PORT] = longint'($time);
        quarter();
        rx_ctl = symbol.valid ^ symbol.error;
        rxd = symbol.data[7:4];
        quarter();
        rxc = 1'b0;
        quarter();
      end
    end
  end

  // transmit side, sampled 2 ns after each edge of txc
  logic       rise_control;
  logic [3:0] rise_data;
  logic       in_frame;
  int         idle_bytes;
  bytes_t     bytes;
  bit         error_seen;

  initial begin
    in_frame = 1'b0;
    idle_bytes = 1000;
    error_seen = 1'b0;
  end

  always @(posedge txc) begin
    #2000;
    rise_control = tx_ctl;
    rise_data = txd;
  end

  always @(negedge txc) begin
    #2000;
    receive_byte(rise_control, rise_control ^ tx_ctl, {txd, rise_data});
  end

  task automatic receive_byte(logic enable, logic error, logic [7:0] data);
    captured_frame frame;
    if (enable) begin
      if (!in_frame) begin
        if (idle_bytes < minimum_gap[PORT])
          minimum_gap[PORT] = idle_bytes;
        bytes.delete();
        error_seen = 1'b0;
        in_frame = 1'b1;
      end
      bytes.push_back(data);
      error_seen |= error;
      busy_bytes[PORT]++;
    end else begin
      if (in_frame) begin
        frame = new();
        frame.preamble_ok = bytes.size() > 8;
        for (int i = 0; i < 8 && i < bytes.size(); i++)
          if (bytes[i] != (i == 7 ? 8'hD5 : 8'h55))
            frame.preamble_ok = 1'b0;
        if (bytes.size() > 8)
          frame.data = bytes[8:$];
        frame.fcs_ok = fcs_good(frame.data);
        frame.error = error_seen;
        frame.time_end = longint'($time);
        captured[PORT].push_back(frame);
        in_frame = 1'b0;
        idle_bytes = 0;
      end
      idle_bytes++;
    end
  endtask

endmodule
