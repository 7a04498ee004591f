module fib_io_in #(
  parameter int WIDTH = 1,
  parameter int DELAY_TAPS = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] delayed;

  // a nonzero DELAY_TAPS puts the iologic's fixed delay in front of the
  // register, to win back on hold what the clock network's insertion delay
  // costs. the delay is not modelled in simulation
`ifdef SYNTHESIS

  if (DELAY_TAPS > 0) begin : delay
    for (genvar i = 0; i < WIDTH; i++) begin : bits
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) delay_cell (.A(pad[i]), .Z(delayed[i]));
    end
  end else begin : direct
    assign delayed = pad;
  end

`else

  initial
    if (DELAY_TAPS < 0 || DELAY_TAPS > 127)
      $error("fib_io_in: DELAY_TAPS %0d outside 0 to 127", DELAY_TAPS);

  assign delayed = pad;

`endif

  // syn_useioff puts the flip-flop into the pad's iologic. keep stops yosys
  // merging it with an equal fabric register, which would leave it in the fabric
  (* syn_useioff, keep *)
  always_ff @(posedge clk) q <= delayed;

endmodule

`ifdef SYNTHESIS

// input delay cell of the iologic, declared for read_slang like the cells in
// fib_ecp5_cells.sv
(* blackbox *) module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  A,
  output Z
);
endmodule

`endif
