module bus_target_model #(
  parameter int          LATENCY = 1,
  parameter logic [15:0] FIRST   = 16'h0000,
  parameter logic [15:0] LAST    = 16'hFFFF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic        bus_rvalid,
  output logic [31:0] bus_rdata,

  input  logic        stall,
  input  int          stall_percent
);

  logic [31:0] registers [logic [15:0]];
  int          errors;
  string       first_error;
  logic        random_stall;

  typedef struct {
    int          due;
    logic [31:0] data;
  } response_t;

  response_t responses [$];
  int        cycle;

  function automatic logic [31:0] value_of(input logic [15:0] address);
    return registers.exists(address) ? registers[address] : {~address, address};
  endfunction

  function automatic void fail(input string text);
    if (errors == 0)
      first_error = text;
    errors++;
  endfunction

  initial begin
    errors       = 0;
    cycle        = 0;
    random_stall = 1'b0;
  end

  assign bus_ready = !stall && !random_stall;

  // zero latency answers in the cycle of the request
  always_comb begin
    bus_rvalid = 1'b0;
    bus_rdata  = '0;
    if (LATENCY == 0 && bus_valid && bus_ready && !bus_write) begin
      bus_rvalid = 1'b1;
      bus_rdata  = value_of(bus_addr);
    end else if (responses.size() != 0 && responses[0].due == cycle) begin
      bus_rvalid = 1'b1;
      bus_rdata  = responses[0].data;
    end
  end

  always @(posedge clk) begin
    if (responses.size() != 0 && responses[0].due == cycle)
      void'(responses.pop_front());

    if (bus_valid && !rst_n)
      fail($sformatf("request to %04x while in reset", bus_addr));
    if (bus_valid && (bus_addr < FIRST || bus_addr > LAST))
      fail($sformatf("request to %04x outside %04x-%04x", bus_addr, FIRST, LAST));

    if (bus_valid && bus_ready) begin
      if (bus_write)
        registers[bus_addr] = bus_wdata;
      else if (LATENCY != 0)
        responses.push_back('{due: cycle + LATENCY, data: value_of(bus_addr)});
    end

    if (!rst_n)
      responses.delete();
    random_stall <= $urandom_range(99) < stall_percent;
    cycle++;
  end

endmodule
