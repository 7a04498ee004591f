module fib_io_in #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  // syn_useioff puts the flip-flop into the pad's iologic. keep stops yosys
  // merging it with an equal fabric register, which would leave it in the fabric
  (* syn_useioff, keep *)
  always_ff @(posedge clk) q <= pad;

endmodule
