module fib_key_generator
  import fib_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [31:0]      cycle_count,

  output logic [3:0]       gen_valid,
  output key_t [3:0]       gen_key,
  input  logic [3:0]       gen_ready,

  input  logic             bus_valid,
  input  logic             bus_write,
  input  logic [15:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ready,
  output logic             bus_rvalid,
  output logic [31:0]      bus_rdata
);

  // offsets in the block's window 0x0200 to 0x020f
  localparam logic [3:0] GEN_CONTROL  = 4'h0;
  localparam logic [3:0] GEN_SEED     = 4'h4;
  localparam logic [3:0] GEN_COUNT_LO = 4'h8;
  localparam logic [3:0] GEN_COUNT_HI = 4'hc;

  localparam logic [63:0] GOLDEN = 64'h9e3779b97f4a7c15;

  function automatic logic [63:0] xorshift64(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // registers
  logic        enable;
  logic [1:0]  family_mode;
  logic [31:0] seed;
  logic [63:0] taken_count;
  logic [31:0] count_high_latched;
  logic        start;

  logic       request;
  logic [3:0] offset;

  // nothing is taken in reset
  assign bus_ready = rst_n;
  assign request = bus_valid && bus_ready;
  assign offset = bus_addr[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      family_mode <= 2'd0;
      seed <= '0;
      start <= 1'b0;
      bus_rvalid <= 1'b0;
      bus_rdata <= '0;
      count_high_latched <= '0;
    end else begin
      start <= 1'b0;
      bus_rvalid <= request && !bus_write;
      if (request && bus_write) begin
        case (offset)
          GEN_CONTROL: begin
            enable <= bus_wdata[0];
            family_mode <= bus_wdata[2:1];
            start <= bus_wdata[0] && !enable;
          end
          GEN_SEED: seed <= bus_wdata;
          default: ;
        endcase
      end
      if (request && !bus_write) begin
        case (offset)
          GEN_CONTROL: bus_rdata <= {29'b0, family_mode, enable};
          GEN_SEED: bus_rdata <= seed;
          GEN_COUNT_LO: begin
            bus_rdata <= taken_count[31:0];
            count_high_latched <= taken_count[63:32];
          end
          GEN_COUNT_HI: bus_rdata <= count_high_latched;
          default: bus_rdata <= '0;
        endcase
      end
    end
  end

  // one xorshift64 state per pipe, seeded when the generator is enabled
  logic [3:0][63:0] state;
  logic [3:0][31:0] sequence_number;
  logic [3:0]       taken;
  logic [2:0]       taken_now;

  assign taken = gen_valid & gen_ready;
  assign taken_now = 3'(taken[0]) + 3'(taken[1]) + 3'(taken[2]) + 3'(taken[3]);

  for (genvar pipe = 0; pipe < 4; pipe++) begin : pipes
    logic [63:0] value;
    logic        ipv6;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[pipe] <= '0;
        sequence_number[pipe] <= '0;
      end else if (start) begin
        state[pipe] <= {seed, ~seed} ^ (64'(pipe + 1) * GOLDEN);
        sequence_number[pipe] <= '0;
      end else if (taken[pipe]) begin
        state[pipe] <= xorshift64(state[pipe]);
        sequence_number[pipe] <= sequence_number[pipe] + 1'b1;
      end
    end

    // key from the state, family by mode: 0 ipv4, 1 ipv6, 2 and 3 bit 1 of the state
    assign value = state[pipe];
    assign ipv6 = family_mode == 2'd0 ? 1'b0 : family_mode == 2'd1 ? 1'b1 : value[1];

    always_comb begin
      gen_key[pipe] = '0;
      gen_key[pipe].dst = ipv6 ? {value, 64'h0} : {value[63:32], 96'h0};
      gen_key[pipe].src = ipv6 ? {~value, 64'h0} : {value[31:0], 96'h0};
      gen_key[pipe].proto = value[0] ? 8'd17 : 8'd6;
      gen_key[pipe].sport = value[15:0] ^ value[47:32];
      gen_key[pipe].dport = value[31:16];
      gen_key[pipe].ipv6 = ipv6;
      gen_key[pipe].source = SRC_GENERATOR;
      gen_key[pipe].seq = sequence_number[pipe];
      gen_key[pipe].tag = cycle_count;
    end
  end

  // no key in the cycle that seeds the state
  assign gen_valid = {4{enable && !start}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) taken_count <= '0;
    else if (start) taken_count <= '0;
    else taken_count <= taken_count + 64'(taken_now);
  end

endmodule
