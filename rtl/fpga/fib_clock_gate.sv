module fib_clock_gate (
  /* verilator lint_off UNUSEDSIGNAL */
  // the asic cell gates clk, the fpga turns the gate into a clock enable
  input  logic clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic enable,
  input  logic scan_enable,
  output logic clk_enable
);

  assign clk_enable = enable | scan_enable;

endmodule
