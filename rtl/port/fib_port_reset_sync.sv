module fib_port_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n
);

  logic first;

  always_ff @(posedge clk or negedge reset_n_async)
    if (!reset_n_async) begin
      first   <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      first   <= 1'b1;
      reset_n <= first;
    end

endmodule
