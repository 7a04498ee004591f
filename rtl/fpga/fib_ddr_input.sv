module fib_ddr_input #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] data_rise,
  output logic [WIDTH-1:0] data_fall
);

  // both words change at the rising edge: data_rise is the pad at the previous
  // rising edge, data_fall the pad at the falling edge between the two

`ifdef SYNTHESIS

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    IDDRX1F io_cell (
      .D(pad[i]),
      .SCLK(clk),
      .RST(1'b0),
      .Q0(data_rise[i]),
      .Q1(data_fall[i])
    );
  end

`else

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
