module fib_port_flush_target (
  input  logic clk,
  input  logic reset_n,
  input  logic request,
  output logic acknowledge,
  output logic ready
);

  // ready rises only after a complete request, so a reset of this domain,
  // however short, keeps the side flushed until the core has seen it
  logic seen;

  fib_port_sync request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (1'b0),
    .d       (request),
    .q       (acknowledge)
  );

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      seen  <= 1'b0;
      ready <= 1'b0;
    end else if (acknowledge) begin
      seen  <= 1'b1;
      ready <= 1'b0;
    end else if (seen) begin
      seen  <= 1'b0;
      ready <= 1'b1;
    end

endmodule
