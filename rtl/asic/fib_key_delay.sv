module fib_key_delay
  import fib_trie_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,

  input  logic     wr_en_a,
  input  payload_t wr_data_a,
  input  logic     rd_en_a,
  output payload_t rd_data_a,

  input  logic     wr_en_b,
  input  payload_t wr_data_b,
  input  logic     rd_en_b,
  output payload_t rd_data_b
);

  localparam int POINTER_WIDTH = $clog2(DELAY_DEPTH);

  // both pipes of the pair write one word per cycle at the same pointer
  logic [POINTER_WIDTH - 1:0] write_pointer;
  logic [POINTER_WIDTH - 1:0] read_pointer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_pointer <= '0;
    else        write_pointer <= write_pointer + 1'b1;

  assign read_pointer = write_pointer - POINTER_WIDTH'(DELAY_OFFSET);

  fib_mem_1r1w #(.DEPTH(DELAY_DEPTH), .WIDTH(2 * $bits(payload_t))) delay_memory (
    .clk     (clk),
    .rd_en   (rd_en_a || rd_en_b),
    .rd_addr (read_pointer),
    .rd_data ({rd_data_b, rd_data_a}),
    .wr_en   (wr_en_a || wr_en_b),
    .wr_addr (write_pointer),
    .wr_data ({wr_data_b, wr_data_a})
  );

endmodule
