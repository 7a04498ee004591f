module fib_io_in #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  // syn_useioff puts the flip-flop into the pad's iologic
  (* syn_useioff *)
  always_ff @(posedge clk) q <= pad;

endmodule
