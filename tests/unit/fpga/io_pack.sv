module io_pack (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] ddr_in,
  output logic [4:0] ddr_out,
  input  logic [3:0] sdr_in,
  output logic [3:0] sdr_out,
  inout  wire  [3:0] sdr_bidir,
  output logic [3:0] observe
);

  logic [4:0] rise;
  logic [4:0] fall;
  logic [3:0] taken;
  logic [3:0] bidir_in;
  logic [3:0] mixed;

  fib_ddr_input #(.WIDTH(5)) ddr_input (.clk, .pad(ddr_in), .data_rise(rise), .data_fall(fall));
  fib_ddr_output #(.WIDTH(5)) ddr_output (.clk, .data_rise(fall), .data_fall(rise), .pad(ddr_out));
  fib_io_in #(.WIDTH(4)) input_pins (.clk, .pad(sdr_in), .q(taken));
  fib_io_out #(.WIDTH(4), .RESET_VALUE(4'hf)) output_pins (.clk, .rst_n, .d(mixed), .pad(sdr_out));
  fib_io_inout #(.WIDTH(4)) bidir_pins (.clk, .rst_n, .pad(sdr_bidir), .d(mixed), .oe(taken[0]), .q(bidir_in));

  always_ff @(posedge clk) begin
    mixed <= taken ^ rise[3:0] ^ fall[4:1];
    observe <= bidir_in;
  end

endmodule
