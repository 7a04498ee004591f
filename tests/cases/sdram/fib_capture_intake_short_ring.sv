module fib_capture_intake
  import fib_pkg::*;
  import fib_sdram_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   capture_enable,
  input  logic                   capture_clear,
  input  logic                   accepting,
  input  logic [31:0]            cycle_count,
  input  logic [3:0]             res_valid,
  // the stamp, the slot and the top of the tag are not recorded
  // verilator lint_off UNUSEDSIGNAL
  input  result_t [3:0]          res,
  // verilator lint_on UNUSEDSIGNAL

  output logic                   queue_write,
  output logic [QUEUE_WIDTH-1:0] queue_data,
  input  logic                   queue_full,

  output logic [20:0]            capture_index,
  output logic [COUNT_BITS-1:0]  queue_count,
  output logic                   capture_written,
  output logic [2:0]             capture_lost,
  output logic [2:0]             replay_lost,
  output logic [2:0]             replay_seen
);

  // one holding register per pipe, drained one a cycle into the queue
  logic [3:0]                    holding_valid;
  logic [3:0]                    holding_replay;
  logic [3:0][18:0]              holding_slot;
  logic [3:0][STORED_BITS-1:0]   holding_record;

  logic [3:0] port_result;
  logic [3:0] replay_result;
  logic [3:0] wanted;
  logic [3:0] arriving;
  logic [3:0][STORED_BITS-1:0] incoming;
  logic [3:0][18:0] incoming_slot;
  logic [3:0] urgent;
  logic [1:0] turn;
  logic       drain;
  logic [1:0] drained;
  logic [3:0] loaded;
  logic [3:0] lost;

  always_comb
    for (int pipe = 0; pipe < 4; pipe++) begin
      port_result[pipe]   = res_valid[pipe] && res[pipe].source < SRC_REPLAY;
      replay_result[pipe] = res_valid[pipe] && res[pipe].source == SRC_REPLAY;
      // the record without its seven reserved low bits
      incoming[pipe]      = {res[pipe].seq, cycle_count, res[pipe].hash, res[pipe].group, res[pipe].member,
                             res[pipe].port, res[pipe].source, res[pipe].ipv6, res[pipe].reason, res[pipe].epoch,
                             res[pipe].ecc_corrected};
      incoming_slot[pipe] = res[pipe].tag[18:0];
    end

  // nothing is taken while the controller is in reset or initializing
  assign wanted   = (port_result & {4{capture_enable}}) | replay_result;
  assign arriving = wanted & {4{accepting}};
  assign urgent   = holding_valid & arriving;

  // a pipe whose next result is arriving goes first, the others in turn
  always_comb begin
    drain   = 1'b0;
    drained = '0;
    if (urgent != '0) begin
      drain = 1'b1;
      for (int pipe = 3; pipe >= 0; pipe--)
        if (urgent[pipe]) drained = 2'(pipe);
    end else begin
      for (int step = 3; step >= 0; step--)
        if (holding_valid[2'(turn + 2'(step))]) begin
          drain   = 1'b1;
          drained = 2'(turn + 2'(step));
        end
    end
    drain = drain && !queue_full;
  end

  always_comb
    for (int pipe = 0; pipe < 4; pipe++) begin
      loaded[pipe] = arriving[pipe] && (!holding_valid[pipe] || (drain && drained == 2'(pipe)));
      lost[pipe]   = wanted[pipe] && !loaded[pipe];
    end

  assign queue_write = drain;
  assign queue_data  = {holding_replay[drained] ? RESULT_BASE | UNIT_BITS'(holding_slot[drained])
                                                : CAPTURE_BASE | UNIT_BITS'(capture_index),
                        holding_record[drained]};

  always_comb begin
    capture_lost = '0;
    replay_lost  = '0;
    replay_seen  = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (lost[pipe] && port_result[pipe]) capture_lost = capture_lost + 1'b1;
      if (lost[pipe] && replay_result[pipe]) replay_lost = replay_lost + 1'b1;
      if (replay_result[pipe]) replay_seen = replay_seen + 1'b1;
    end
  end

  assign capture_written = drain && !holding_replay[drained];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid <= '0;
      turn          <= '0;
      capture_index <= '0;
      queue_count   <= '0;
    end else begin
      if (drain) begin
        holding_valid[drained] <= 1'b0;
        turn                   <= drained + 1'b1;
        queue_count            <= queue_count + 1'b1;
      end

      // planted: the ring wraps one record early
      if (capture_clear || (capture_written && capture_index == 21'h1FFFFE))
        capture_index <= '0;
      else if (capture_written)
        capture_index <= capture_index + 1'b1;

      for (int pipe = 0; pipe < 4; pipe++)
        if (loaded[pipe]) holding_valid[pipe] <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    for (int pipe = 0; pipe < 4; pipe++)
      if (loaded[pipe]) begin
        holding_record[pipe] <= incoming[pipe];
        holding_replay[pipe] <= replay_result[pipe];
        holding_slot[pipe]   <= incoming_slot[pipe];
      end

endmodule
