module fib_reset_sync (
  input  logic clk,
  input  logic source_n,
  output logic rst_n
);

  // The stages hold the reset asserted high and the output is its inversion,
  // so the inversion folds into the reset polarity of the loads and the last
  // flip-flop drives their reset pins with no lut between. They power up
  // asserted, as the flip-flops do at configuration.
  (* async_reg = "true" *) logic first;
  logic reset;

  initial begin
    first = 1'b1;
    reset = 1'b1;
  end

  // keep stops yosys merging copies that take the same request, each of
  // which is placed near the synchronizer that it feeds
  (* keep *)
  always_ff @(posedge clk or negedge source_n)
    if (!source_n) begin
      first <= 1'b1;
      reset <= 1'b1;
    end else begin
      first <= 1'b0;
      reset <= first;
    end

  assign rst_n = !reset;

endmodule
