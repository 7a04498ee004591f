module fib_test_merge
  import fib_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           replay_valid,
  input  key_t           replay_key,
  output logic           replay_ready,

  input  logic [3:0]     gen_valid,
  input  key_t [3:0]     gen_key,
  output logic [3:0]     gen_ready,

  output logic [3:0]     test_valid,
  output key_t [3:0]     test_key,
  input  logic [3:0]     test_ready
);

  // replay keys take the pipes in turn, from pipe 0 after a core reset and
  // across runs, and each waits in its pipe for a free slot
  logic [1:0] replay_pipe;

  assign replay_ready = test_ready[replay_pipe];

  always_comb
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (replay_valid && replay_pipe == 2'(pipe)) begin
        test_valid[pipe] = 1'b1;
        test_key[pipe]   = replay_key;
        gen_ready[pipe]  = 1'b0;
      end else begin
        test_valid[pipe] = gen_valid[pipe];
        test_key[pipe]   = gen_key[pipe];
        gen_ready[pipe]  = test_ready[pipe];
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      replay_pipe <= '0;
    else if (replay_valid && replay_ready)
      replay_pipe <= replay_pipe + 1'b1;

endmodule
