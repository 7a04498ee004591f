module fib_update_phase (
  input  logic clk,
  input  logic rst_n,
  output logic upd_phase
);

  // clk_core/2 of the asic as an enable, low in the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) upd_phase <= 1'b0;
    else upd_phase <= ~upd_phase;
  end

endmodule
