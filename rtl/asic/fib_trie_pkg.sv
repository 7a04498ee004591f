package fib_trie_pkg;

  import fib_pkg::*;

  // boundary cycles, counted from the key's input cycle
  localparam int WALK_CYCLE    = 64;
  localparam int PAYLOAD_CYCLE = 67;

  // the payload is written in cycle 1 and its read address is presented in cycle 64
  localparam int DELAY_OFFSET = WALK_CYCLE - 1;
  localparam int DELAY_DEPTH  = 128;

  // a key presents its level-k address in cycle 4k - 7
  function automatic int address_cycle(input int level);
    return 4 * level - 7;
  endfunction

  function automatic int index_width(input int level);
    return $clog2(node_depth(level));
  endfunction

  // walk state between levels
  typedef struct packed {
    logic        ipv6;
    logic        epoch;
    logic [7:0]  stamp;
    logic [63:0] destination;
    logic        active;
    logic [9:0]  index;
    logic        best_valid;
    logic [11:0] best;
    logic        corrected;
    logic        uncorrectable;
    logic [4:0]  error_level;
    logic [9:0]  error_index;
  } walk_t;

  // walk state after the last level
  typedef struct packed {
    logic        ipv6;
    logic        epoch;
    logic [7:0]  stamp;
    logic        best_valid;
    logic        corrected;
    logic        uncorrectable;
    logic [4:0]  error_level;
    logic [9:0]  error_index;
  } walk_end_t;

  // delay-line word of one pipe, the sparse folds kept as their fields
  typedef struct packed {
    logic [2:0]  source;
    logic [31:0] tag;
    logic [31:0] seq;
    logic [15:0] dport;
    logic [15:0] sport;
    logic [7:0]  proto;
    logic [31:0] fold_src;
    logic [31:0] fold_dst;
  } payload_t;

  // population counts in plain logic, kept off the carry chains so that the
  // lut mapper can balance them
  function automatic logic [2:0] count_nibble(input logic [3:0] bits);
    case (bits)
      4'h0:                                     return 3'd0;
      4'h1, 4'h2, 4'h4, 4'h8:                   return 3'd1;
      4'h3, 4'h5, 4'h6, 4'h9, 4'ha, 4'hc:       return 3'd2;
      4'h7, 4'hb, 4'hd, 4'he:                   return 3'd3;
      default:                                  return 3'd4;
    endcase
  endfunction

  function automatic logic [4:0] add_logic(input logic [4:0] left, input logic [4:0] right);
    logic [4:0] sum;
    logic       carry;
    carry = 1'b0;
    for (int i = 0; i < 5; i++) begin
      sum[i] = left[i] ^ right[i] ^ carry;
      carry  = (left[i] & right[i]) | (carry & (left[i] ^ right[i]));
    end
    return sum;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] low;
    logic [4:0] high;
    low  = add_logic({2'b00, count_nibble(bits[3:0])}, {2'b00, count_nibble(bits[7:4])});
    high = add_logic({2'b00, count_nibble(bits[11:8])}, {2'b00, count_nibble(bits[15:12])});
    return add_logic(low, high);
  endfunction

endpackage
