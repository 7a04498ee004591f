module power_up_case (
  input  logic clk,
  input  logic load,
  input  logic d,
  output logic toggle,
  output logic held
);

  initial toggle = 1'b0;

  always_ff @(posedge clk) toggle <= !toggle;

  always_ff @(posedge clk)
    if (load) held <= d;

endmodule
