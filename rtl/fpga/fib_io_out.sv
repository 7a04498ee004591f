module fib_io_out #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

  // syn_useioff puts the flip-flop into the pad's iologic. keep stops yosys
  // merging it with an equal fabric register, which would leave it in the fabric.
  // a fabric copy of the same register needs keep as well
  (* syn_useioff, keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= RESET_VALUE;
    else pad <= d;
  end

endmodule
