module fib_global_buffer (
  input  logic in,
  output logic out
);

  // A net with thousands of asynchronous reset pins reaches them on a global
  // network through a DCCA, in place of a tree of general routing. The
  // clock-gate enable of the DCCA is tied on, so the cell is a buffer.
`ifdef SYNTHESIS

  DCCA buffer (
    .CLKI (in),
    .CE   (1'b1),
    .CLKO (out)
  );

`else

  assign out = in;

`endif

endmodule
