package fib_fpga_pkg;

  // ebr aspect ratios, 512 x 36 is pseudo dual port only
  function automatic int block_depth(input int width);
    case (width)
      36:      return 512;
      18:      return 1024;
      9:       return 2048;
      4:       return 4096;
      2:       return 8192;
      default: return 16384;
    endcase
  endfunction

  function automatic int ceil_divide(input int numerator, input int denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  // candidate widths, widest first
  function automatic int width_option(input int index);
    case (index)
      0:       return 36;
      1:       return 18;
      2:       return 9;
      3:       return 4;
      4:       return 2;
      default: return 1;
    endcase
  endfunction

  // fewest blocks, then fewest depth slices so the output mux stays small
  function automatic int block_width(input int depth, input int width);
    int best_width;
    int best_count;
    int best_slices;
    int slices;
    int count;
    best_width = 36;
    best_slices = ceil_divide(depth, 512);
    best_count = ceil_divide(width, 36) * best_slices;
    for (int index = 1; index < 6; index++) begin
      slices = ceil_divide(depth, block_depth(width_option(index)));
      count = ceil_divide(width, width_option(index)) * slices;
      if (count < best_count || (count == best_count && slices < best_slices)) begin
        best_width = width_option(index);
        best_count = count;
        best_slices = slices;
      end
    end
    return best_width;
  endfunction

  function automatic int block_count(input int depth, input int width);
    int chosen;
    chosen = block_width(depth, width);
    return ceil_divide(width, chosen) * ceil_divide(depth, block_depth(chosen));
  endfunction

endpackage
