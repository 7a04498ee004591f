module fib_top_netlist(clk_osc, q);
  input clk_osc;
  wire clk_osc;
  output q;
  wire q;
  wire clk_core;
  wire next;
  wire rst_core_n;
  LUT4 #(
    .INIT(16'h5555)
  ) lut (
    .A(q),
    .B(1'h0),
    .C(1'h0),
    .D(1'h0),
    .Z(next)
  );
  TRELLIS_FF flop (
    .CLK(clk_osc),
    .DI(next),
    .Q(q)
  );
  assign clk_core = clk_osc;
endmodule
