module fib_ddr_output #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_rise,
  input  logic [WIDTH-1:0] data_fall,
  output logic [WIDTH-1:0] pad
);

  // words taken at a rising edge leave in the following clock cycle,
  // data_rise while clk is high and data_fall while it is low

`ifdef SYNTHESIS

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    ODDRX1F io_cell (
      .SCLK(clk),
      .RST(1'b0),
      .D0(data_rise[i]),
      .D1(data_fall[i]),
      .Q(pad[i])
    );
  end

`else

  logic [WIDTH-1:0] rise_word;
  logic [WIDTH-1:0] fall_word;
  logic [WIDTH-1:0] fall_out;

  always_ff @(posedge clk) begin
    rise_word <= data_rise;
    fall_word <= data_fall;
  end

  always_ff @(negedge clk) fall_out <= fall_word;

  assign pad = clk ? rise_word : fall_out;

`endif

endmodule
