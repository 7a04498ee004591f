module fib_port_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  output logic [WIDTH-1:0] destination_data
);

  // the loop has no reset on purpose, so that a reset on either side can never
  // let the destination sample the held word while it changes
  logic             request, acknowledge;
  logic [WIDTH-1:0] held, captured;
  logic [1:0]       request_sync, acknowledge_sync;

  initial begin
    request          = 1'b0;
    acknowledge      = 1'b0;
    held             = '0;
    captured         = '0;
    request_sync     = '0;
    acknowledge_sync = '0;
  end

  assign destination_data = captured;

  // source side
  always_ff @(posedge source_clk) begin
    request_sync <= {request_sync[0], request};
    if (request_sync[1] != acknowledge) begin
      held        <= source_data;
      acknowledge <= request_sync[1];
    end
  end

  // destination side
  always_ff @(posedge destination_clk) begin
    acknowledge_sync <= {acknowledge_sync[0], acknowledge};
    if (acknowledge_sync[1] == request) begin
      captured <= held;
      request          <= !request;
    end
  end

endmodule
