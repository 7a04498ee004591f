module fib_synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // a bus may cross only when at most one bit changes at a time (gray code)
  logic [STAGES-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stages <= {STAGES{RESET_VALUE}};
    else stages <= {stages[STAGES-2:0], data_in};
  end

  assign data_out = stages[STAGES-1];

endmodule
