module fib_port_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] first;

  initial begin
    first = '0;
    q     = '0;
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      first <= '0;
      q     <= '0;
    end else if (clear) begin
      first <= '0;
      q     <= '0;
    end else begin
      first <= d;
      q     <= first;
    end

endmodule
