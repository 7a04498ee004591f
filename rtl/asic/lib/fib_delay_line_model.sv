module fib_delay_line_model #(
  parameter int WIDTH = 8,
  parameter int DELAY = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [DELAY];

  always_ff @(posedge clk) begin
    stage[0] <= in;
    for (int i = 1; i < DELAY; i++) stage[i] <= stage[i-1];
  end

  assign out = stage[DELAY-1];

endmodule
