module flow_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  output logic [7:0] count
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) count <= '0;
    else if (enable) count <= count + 8'd1;

endmodule

module fib_top (
  input  logic       clk_osc,
  input  logic       reset_n,
  input  logic       usb_rxf_n,
  output logic [7:0] led
);

  logic [7:0] count;

  flow_counter counter (.clk(clk_osc), .rst_n(reset_n), .enable(!usb_rxf_n), .count(count));

  assign led = count ^ {count[0], count[7:1]};

endmodule
