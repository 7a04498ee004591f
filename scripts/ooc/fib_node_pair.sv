module fib_node_pair_harness (
  input  logic        clk_core,
  input  logic        clk_core2x,
  output logic [71:0] fold
);

  localparam int MEMORIES = 16;

  function automatic int memory_depth(input int index);
    return index == 15 ? 4096 : fib_pkg::node_depth(index + 2);
  endfunction

  function automatic int memory_width(input int index);
    return index == 15 ? 18 : 72;
  endfunction

  // stimulus, two xorshift64 generators
  logic [127:0] state = 128'h9e3779b97f4a7c15_d1b54a32d192ed03;

  function automatic logic [63:0] xorshift64(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  always_ff @(posedge clk_core) begin
    state <= {xorshift64(state[127:64]), xorshift64(state[63:0])};
  end

  // table write bus as the manager drives it
  logic        write_enable;
  logic [4:0]  write_level;
  logic [11:0] write_address;
  logic [71:0] write_data;

  always_ff @(posedge clk_core) begin
    write_enable <= state[0];
    write_level <= state[5:1];
    write_address <= state[17:6];
    write_data <= {state[127:120], state[63:0]} ^ {state[71:64], state[127:64]};
  end

  // levels 2 to 16, then the result array as level 17
  logic [MEMORIES-1:0][71:0] captured_a;
  logic [MEMORIES-1:0][71:0] captured_b;

  for (genvar index = 0; index < MEMORIES; index++) begin : memories
    localparam int DEPTH = memory_depth(index);
    localparam int WIDTH = memory_width(index);
    localparam int ADDRESS_WIDTH = $clog2(DEPTH);

    logic [ADDRESS_WIDTH-1:0] address_a;
    logic [ADDRESS_WIDTH-1:0] address_b;
    logic                     enable_a;
    logic                     enable_b;
    logic [WIDTH-1:0]         data_a;
    logic [WIDTH-1:0]         data_b;
    logic [127:0]             rotated;

    assign rotated = (state << (7 * index + 1)) | (state >> (127 - 7 * index));

    always_ff @(posedge clk_core) begin
      address_a <= rotated[ADDRESS_WIDTH-1:0];
      address_b <= rotated[64 +: ADDRESS_WIDTH];
      enable_a <= rotated[30];
      enable_b <= rotated[94];
    end

    fib_mem_2r1w #(
      .DEPTH(DEPTH),
      .WIDTH(WIDTH)
    ) memory (
      .clk(clk_core),
      .clk2x(clk_core2x),
      .rd_en_a(enable_a),
      .rd_addr_a(address_a),
      .rd_data_a(data_a),
      .rd_en_b(enable_b),
      .rd_addr_b(address_b),
      .rd_data_b(data_b),
      .wr_en(write_enable && write_level == 5'(index + 2)),
      .wr_addr(write_address[ADDRESS_WIDTH-1:0]),
      .wr_data(write_data[WIDTH-1:0])
    );

    always_ff @(posedge clk_core) begin
      captured_a[index] <= 72'(data_a);
      captured_b[index] <= 72'(data_b);
    end
  end

  // capture registers folded so that every read bit reaches an output
  always_ff @(posedge clk_core) begin
    logic [71:0] sum;
    sum = '0;
    for (int index = 0; index < MEMORIES; index++) sum ^= captured_a[index] ^ {captured_b[index][70:0], captured_b[index][71]};
    fold <= sum;
  end

endmodule

// out of context, both clocks from ports
module fib_node_pair_ooc (
  input  logic        clk_core,
  input  logic        clk_core2x,
  output logic [71:0] fold
);

  fib_node_pair_harness harness (.clk_core, .clk_core2x, .fold);

endmodule

// both clocks from one pll, so that nextpnr can relate them
module fib_node_pair_pll (
  input  logic       clk_osc,
  output logic [7:0] led
);

  logic        clk_core;
  logic        clk_core2x;
  logic [71:0] fold;
  logic [7:0]  reduced;

  fib_pll pll (
    .clk_osc,
    .clk_core,
    .clk_core2x,
    .clk_tx(),
    .clk_sdram(),
    .locked()
  );

  fib_node_pair_harness harness (.clk_core, .clk_core2x, .fold);

  always_ff @(posedge clk_core) begin
    logic [7:0] sum;
    sum = '0;
    for (int index = 0; index < 9; index++) sum ^= fold[index * 8 +: 8];
    reduced <= sum;
  end

  assign led = reduced;

endmodule
