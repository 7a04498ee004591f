module fib_global_buffer (
  input  logic in,
  output logic out
);

  // A DCCA with its clock-gate enable tied on, so the cell is a buffer.
  // nextpnr gives a DCCA net that reaches logic pins, as a reset does, only
  // one of the first eight global networks, and the eight clocks that reach
  // block RAM take those first, so a reset put through this buffer is routed
  // from the DCCA as an ordinary net (scripts/pnr/check_globals.py names it).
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
