module fib_replay_reader
  import fib_pkg::*;
  import fib_sdram_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   accepting,
  input  logic                   start,
  input  logic [19:0]            key_total,
  input  logic [15:0]            rate,
  input  logic [2:0]             results_seen,

  input  logic                   key_empty,
  input  logic [RECORD_BITS-1:0] key_data,
  output logic                   key_read,
  output logic [COUNT_BITS-1:0]  key_taken,

  output logic                   replay_valid,
  output key_t                   replay_key,
  input  logic                   replay_ready,

  output logic                   running,
  output logic                   outstanding,
  output logic                   rate_missed,
  output logic [19:0]            issued
);

  // the first two units of a key are held, the third stays at the fifo head
  logic [1:0]             units;
  logic [1:0][127:0]      unit_word;
  logic [19:0]            remaining;
  logic [15:0]            since;
  logic [7:0]             in_flight;
  logic [COUNT_BITS-1:0]  taken;
  logic                   complete;
  logic                   paced;
  logic                   handshake;
  logic                   collect;
  key_t                   stored;

  assign complete  = units == 2'd2 && !key_empty;
  // planted: the spacing counts from the key taken, not from its due cycle
  assign paced     = since >= rate;
  assign collect   = units != 2'd2 && !key_empty;
  assign handshake = replay_valid && replay_ready;

  assign replay_valid = running && accepting && complete && paced;
  assign key_read     = collect || handshake;

  // the key index replaces the stored tag, and the source is forced to replay
  always_comb begin
    stored            = key_t'({unit_word[0], unit_word[1], key_data});
    replay_key        = stored;
    replay_key.source = SRC_REPLAY;
    replay_key.tag    = 32'(issued);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units       <= '0;
      remaining   <= '0;
      since       <= '1;
      in_flight   <= '0;
      taken       <= '0;
      key_taken   <= '0;
      running     <= 1'b0;
      rate_missed <= 1'b0;
      issued      <= '0;
    end else begin
      // the count crosses in gray code, straight from a register
      if (key_read) begin
        taken     <= taken + 1'b1;
        key_taken <= to_gray(taken + 1'b1);
      end

      if (collect) units <= units + 1'b1;

      if (since != '1) since <= since + 1'b1;

      if (start) begin
        remaining   <= key_total;
        issued      <= '0;
        running     <= key_total != '0;
        rate_missed <= 1'b0;
        since       <= '1;
      end else if (handshake) begin
        units     <= '0;
        remaining <= remaining - 1'b1;
        issued    <= issued + 1'b1;
        running   <= remaining != 20'd1;
        since     <= 16'd1;
      end

      // a key that was due but not yet fetched means the sdram fell behind
      if (running && accepting && issued != '0 && paced && !complete)
        rate_missed <= 1'b1;

      in_flight <= in_flight + 8'(handshake) - 8'(results_seen);
    end
  end

  assign outstanding = in_flight != '0;

  always_ff @(posedge clk)
    if (collect) unit_word[units[0]] <= key_data;

endmodule
