module fib_trie_step
  import fib_pkg::*;
  import fib_trie_pkg::*;
#(
  // the result address leaves the last level straight for the result array
  parameter bit PARALLEL_SUMS = 1'b0
) (
  // verilator lint_off UNUSEDSIGNAL
  input  node_t       node,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  chunk,
  input  logic        last,
  input  logic        best_valid_in,
  input  logic [11:0] best_in,
  output logic        best_valid_out,
  output logic [11:0] best_out,
  output logic        descend,
  output logic [9:0]  child_index
);

  logic [3:0]      match;
  logic [3:0][4:0] below;
  logic [4:0]      external_below;
  logic [4:0]      full_offset;
  logic            full_length;

  // internal candidates, bit (2^j - 1) + top j bits of the chunk
  always_comb
    for (int j = 0; j < 4; j++) begin
      automatic int position = (1 << j) - 1 + (int'(chunk) >> (4 - j));
      match[j] = node.int_bitmap[position];
      below[j] = count_ones({1'b0, node.int_bitmap & 15'((1 << position) - 1)});
    end

  assign external_below = count_ones(node.ext_bitmap & 16'((1 << chunk) - 1));
  assign full_offset    = add_logic(count_ones({1'b0, node.int_bitmap}), external_below);

  // child, or the full-length prefix at the family's last level
  assign full_length = last && node.ext_bitmap[chunk];
  assign descend     = !last && node.ext_bitmap[chunk];
  assign child_index = node.child_base + {5'b00000, external_below};

  assign best_valid_out = best_valid_in || full_length || |match;

  if (PARALLEL_SUMS) begin : parallel
    logic [4:0][11:0] sum;

    always_comb begin
      for (int j = 0; j < 4; j++)
        sum[j] = node.result_base + {7'b0000000, below[j]};
      sum[4] = node.result_base + {7'b0000000, full_offset};
    end

    always_comb begin
      best_out = best_in;
      if (match[0]) best_out = sum[0];
      if (match[1]) best_out = sum[1];
      if (match[2]) best_out = sum[2];
      if (match[3]) best_out = sum[3];
      if (full_length) best_out = sum[4];
    end
  end else begin : shared
    logic [4:0] offset;

    always_comb begin
      offset = below[0];
      if (match[1]) offset = below[1];
      if (match[2]) offset = below[2];
      if (match[3]) offset = below[3];
      if (full_length) offset = full_offset;
    end

    assign best_out = (full_length || |match) ? node.result_base + {7'b0000000, offset} : best_in;
  end

endmodule
