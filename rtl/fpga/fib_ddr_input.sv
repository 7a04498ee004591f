module fib_ddr_input #(
  parameter int WIDTH = 1,
  parameter int DELAY_TAPS = 61
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] data_rise,
  output logic [WIDTH-1:0] data_fall
);

  // both words change at the rising edge: data_rise is the pad at the previous
  // rising edge, data_fall the pad at the falling edge between the two

  // the default delay is for a phy that delays its own receive clock. it holds
  // the data back by about the clock network's insertion delay, so that the
  // sampling edges stay centred, and it is not modelled in simulation
`ifdef SYNTHESIS

  logic [WIDTH-1:0] delayed;

  if (DELAY_TAPS > 0) begin : delay
    for (genvar i = 0; i < WIDTH; i++) begin : bits
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) delay_cell (.A(pad[i]), .Z(delayed[i]));
    end
  end else begin : direct
    assign delayed = pad;
  end

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    IDDRX1F io_cell (
      .D(delayed[i]),
      .SCLK(clk),
      .RST(1'b0),
      .Q0(data_rise[i]),
      .Q1(data_fall[i])
    );
  end

`else

  initial
    if (DELAY_TAPS < 0 || DELAY_TAPS > 127)
      $error("fib_ddr_input: DELAY_TAPS %0d outside 0 to 127", DELAY_TAPS);

  logic [WIDTH-1:0] rise_sample;
  logic [WIDTH-1:0] fall_sample;

  always_ff @(posedge clk) rise_sample <= pad;
  always_ff @(negedge clk) fall_sample <= pad;

  always_ff @(posedge clk) begin
    data_rise <= rise_sample;
    data_fall <= fall_sample;
  end

`endif

endmodule
