module fib_synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit POWER_UP_SET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // a bus may cross only when at most one bit changes at a time (gray code)
  logic [STAGES-1:0][WIDTH-1:0] stages;

  // a reset request powers up asserted, as the flip-flops do at configuration
  if (POWER_UP_SET) begin : power_up
    initial stages = '1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stages <= {STAGES{RESET_VALUE}};
    else stages <= {stages[STAGES-2:0], data_in};
  end

  assign data_out = stages[STAGES-1];

endmodule
