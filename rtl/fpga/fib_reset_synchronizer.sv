module fib_reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // asserted at once, released on the STAGES-th clk edge after async_rst_n rises
  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) stages <= '0;
    else stages <= {stages[STAGES-2:0], 1'b1};
  end

  assign rst_n = stages[STAGES-1];

endmodule
