module rgmii_phy_model #(
  parameter int  PORT = 0,
  parameter real PPM  = 0.0
) (
  input  logic       phy_reset_n,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  timeunit 1ns;
  timeprecision 1ps;

  import fib_tb_pkg::*;

  // receive clock, drifting within the ethernet tolerance. The phy shifts rxc
  // by its internal delay, so data changes half-way between clock edges
  localparam realtime SKEW = 2.0;

  real     ppm         = PPM;
  real     drift_limit = 100.0;
  bit      drifting    = 1'b1;
  realtime ideal       = 0;

  tb_frame      current;
  byte unsigned line [$];
  int           line_index;
  bit           in_frame;
  int           gap_left;

  logic [7:0] out_byte;
  logic       out_valid;
  logic       out_error;

  initial begin
    rxc      = 1'b0;
    rx_ctl   = 1'b0;
    rxd      = 4'h0;
    in_frame = 1'b0;
    gap_left = GAP;
    phy_cut_frames[PORT]  = 0;
    phy_sent_frames[PORT] = 0;
    phy_in_frame[PORT]    = 1'b0;
    phy_position[PORT]    = -1;
  end

  // the next byte on the wire: preamble and frame, then at least the gap
  function automatic void next_byte();
    out_valid = 1'b0;
    out_error = 1'b0;
    out_byte  = 8'h00;
    if (in_frame) begin
      out_valid = 1'b1;
      out_byte  = line[line_index];
      out_error = current.error_byte >= 0 && line_index - PREAMBLE == current.error_byte;
      line_index++;
      if (line_index == line.size()) begin
        in_frame         = 1'b0;
        gap_left         = GAP;
        current.sent_end = $realtime;
        phy_sent_frames[PORT]++;
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (phy_waiting[PORT].size() != 0 && !phy_paused[PORT]) begin
      current = phy_waiting[PORT].pop_front();
      line.delete();
      repeat (PREAMBLE - 1) line.push_back(8'h55);
      line.push_back(8'hD5);
      foreach (current.bytes[i]) line.push_back(current.bytes[i]);
      line_index = 0;
      in_frame   = 1'b1;
      next_byte();
    end
    phy_in_frame[PORT] = in_frame;
    phy_position[PORT] = in_frame ? line_index : -1;
  endfunction

  function automatic realtime half_period();
    if (drifting) begin
      ppm += real'(int'($urandom_range(200)) - 100) * 0.002;
      if (ppm > drift_limit) ppm = drift_limit;
      if (ppm < -drift_limit) ppm = -drift_limit;
    end
    return 4.0 * (1.0 - ppm * 1.0e-6);
  endfunction

  // a stopped clock abandons the frame on the wire
  initial begin
    forever begin
      if (!phy_plugged[PORT] || !phy_reset_n) begin
        rxc    = 1'b0;
        rx_ctl = 1'b0;
        rxd    = 4'h0;
        if (in_frame) begin
          phy_cut_frames[PORT]++;
          current.sent_end = $realtime;
        end
        in_frame = 1'b0;
        gap_left = GAP;
        phy_in_frame[PORT] = 1'b0;
        phy_position[PORT] = -1;
        wait (phy_plugged[PORT] && phy_reset_n);
        ideal = $realtime;
      end
      next_byte();
      rxd    = out_byte[3:0];
      rx_ctl = out_valid;
      ideal += half_period();
      #(SKEW);
      rxc = 1'b1;
      #(ideal - $realtime);
      rxd    = out_byte[7:4];
      rx_ctl = out_valid ^ out_error;
      ideal += half_period();
      #(SKEW);
      rxc = 1'b0;
      #(ideal - $realtime);
    end
  end

  // transmit side, sampled where the phy's internal delay puts the clock
  byte unsigned tx_bytes [$];
  bit           tx_active   = 1'b0;
  bit           tx_error    = 1'b0;
  int           idle_bytes  = 1000;
  realtime      tx_start;
  logic [3:0]   low_nibble;
  logic         enable_rise;
  realtime      last_rise   = 0;

  initial begin
    phy_clock_errors[PORT] = 0;
    phy_clock_error[PORT]  = "";
  end

  always @(posedge txc) begin
    if (last_rise != 0 && ($realtime - last_rise < 7.9 || $realtime - last_rise > 8.1)) begin
      if (phy_clock_errors[PORT] == 0)
        phy_clock_error[PORT] = $sformatf("txc period %0.3f ns at %t", $realtime - last_rise, $realtime);
      phy_clock_errors[PORT]++;
    end
    last_rise = $realtime;
    #(SKEW);
    low_nibble  = txd;
    enable_rise = tx_ctl;
  end

  always @(negedge txc) begin
    tb_wire_frame frame;
    #(SKEW);
    if (enable_rise) begin
      if (!tx_active) begin
        tx_active = 1'b1;
        tx_error  = 1'b0;
        tx_start  = $realtime;
        tx_bytes.delete();
      end
      tx_bytes.push_back({txd, low_nibble});
      if (enable_rise ^ tx_ctl) tx_error = 1'b1;
    end else begin
      if (tx_active) begin
        frame             = new();
        frame.port        = PORT;
        frame.start       = tx_start;
        frame.finish      = $realtime;
        frame.gap_before  = idle_bytes;
        frame.error_seen  = tx_error;
        frame.preamble_ok = tx_bytes.size() > PREAMBLE;
        for (int i = 0; i < PREAMBLE && i < tx_bytes.size(); i++)
          if (tx_bytes[i] != (i == PREAMBLE - 1 ? 8'hD5 : 8'h55)) frame.preamble_ok = 1'b0;
        for (int i = PREAMBLE; i < tx_bytes.size(); i++) frame.bytes.push_back(tx_bytes[i]);
        frame.fcs_ok = fcs_good(frame.bytes);
        phy_transmitted[PORT].push_back(frame);
        idle_bytes = 0;
      end
      tx_active = 1'b0;
      if (idle_bytes < 1000) idle_bytes++;
    end
  end

endmodule
