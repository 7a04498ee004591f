module cdc_delay_logic (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       write,
  input  logic [6:0] write_taps,
  input  logic       enable,
  input  logic       held,
  input  logic [1:0] rxd,
  output logic [6:0] taps,
  output logic       busy,
  output logic       hold,
  output logic [1:0] data_rise,
  output logic [1:0] data_fall
);

  logic loadn, move, direction;

  fib_port_delay_control delay_control (
    .clk(clk_a), .rst_n(rst_a_n), .write(write), .write_taps(write_taps), .taps(taps), .busy(busy),
    .hold(hold), .held(held), .delay_loadn(loadn), .delay_move(move), .delay_direction(direction)
  );

  // loadn gated by a second register of the same domain
  logic load_enable;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) load_enable <= 1'b0;
    else load_enable <= enable;

  fib_ddr_input #(.WIDTH(2)) capture (
    .clk(clk_b), .pad(rxd), .data_rise(data_rise), .data_fall(data_fall),
    .delay_loadn(loadn | load_enable), .delay_move(move), .delay_direction(direction)
  );

endmodule
