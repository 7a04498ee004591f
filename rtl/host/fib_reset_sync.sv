module fib_reset_sync (
  input  logic clk,
  input  logic source_n,
  output logic rst_n
);

  (* async_reg = "true" *) logic first;

  always_ff @(posedge clk or negedge source_n)
    if (!source_n) begin
      first <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_n <= first;
    end

endmodule
