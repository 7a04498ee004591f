module fib_io_inout #(
  parameter int WIDTH = 1,
  parameter int DELAY_TAPS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  inout  wire  [WIDTH-1:0] pad,
  input  logic [WIDTH-1:0] d,
  input  logic             oe,
  output logic [WIDTH-1:0] q
);

  // Output and input flip-flops sit in the iologic, which shares one
  // set/reset between them, so neither has a reset. nextpnr cannot pack the
  // tristate register, so it stays in the fabric, holds the inverted enable
  // to avoid a lut in front of the buffer, and releases the pad in reset.
  logic [WIDTH-1:0] out_word;
  logic [WIDTH-1:0] release_pad;
  logic [WIDTH-1:0] delayed;

  (* syn_useioff, keep *)
  always_ff @(posedge clk) out_word <= d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) release_pad <= '1;
    else release_pad <= {WIDTH{~oe}};
  end

  // input delay as in fib_io_in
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
      $error("fib_io_inout: DELAY_TAPS %0d outside 0 to 127", DELAY_TAPS);

  assign delayed = pad;

`endif

  (* syn_useioff, keep *)
  always_ff @(posedge clk) q <= delayed;

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    assign pad[i] = release_pad[i] ? 1'bz : out_word[i];
  end

endmodule
