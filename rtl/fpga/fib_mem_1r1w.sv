module fib_mem_1r1w #(
  parameter int DEPTH = 4096,
  parameter int WIDTH = 2,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     rd_en,
  input  logic [ADDRESS_WIDTH-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data,
  input  logic                     wr_en,
  input  logic [ADDRESS_WIDTH-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data
);

  import fib_fpga_pkg::*;

  localparam int BLOCK_WIDTH = block_width(DEPTH, WIDTH);
  localparam int BLOCK_DEPTH = block_depth(BLOCK_WIDTH);
  localparam int BLOCK_ADDRESS_WIDTH = $clog2(BLOCK_DEPTH);
  localparam int COLUMNS = ceil_divide(WIDTH, BLOCK_WIDTH);
  localparam int SLICES = ceil_divide(DEPTH, BLOCK_DEPTH);
  localparam int SLICE_WIDTH = SLICES > 1 ? $clog2(SLICES) : 1;
  localparam int LOW_WIDTH = SLICES > 1 ? BLOCK_ADDRESS_WIDTH : ADDRESS_WIDTH;

  // edge n: read address and write sampled
  logic                     read_enable;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     sample_enable;
  logic [ADDRESS_WIDTH-1:0] sample_address;
  logic [WIDTH-1:0]         sample_data;
  logic                     apply_enable;
  logic [ADDRESS_WIDTH-1:0] apply_address;
  logic [WIDTH-1:0]         apply_data;

  always_ff @(posedge clk) begin
    read_enable <= rd_en;
    read_address <= rd_addr;
    sample_enable <= wr_en;
    sample_address <= wr_addr;
    sample_data <= wr_data;
    apply_enable <= sample_enable;
    apply_address <= sample_address;
    apply_data <= sample_data;
  end

  // the block reads at edge n+1 and loads its output register at n+2. The
  // write lands on the falling edge n+1.5, between the reads of cycles n and
  // n+1, so a read never shares an edge with a write.
  logic [SLICES-1:0][COLUMNS*BLOCK_WIDTH-1:0] slice_word;
  logic [COLUMNS*BLOCK_WIDTH-1:0]             padded_write;

  assign padded_write = (COLUMNS*BLOCK_WIDTH)'(apply_data);

  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    logic slice_write;

    if (SLICES > 1) begin : decode
      assign slice_write = apply_enable && apply_address[ADDRESS_WIDTH-1 -: SLICE_WIDTH] == SLICE_WIDTH'(slice);
    end else begin : single
      assign slice_write = apply_enable;
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : columns
      fib_ebr_block #(
        .WIDTH(BLOCK_WIDTH)
      ) block (
        .write_clock(clk),
        .write_enable(slice_write),
        .write_address(BLOCK_ADDRESS_WIDTH'(apply_address[LOW_WIDTH-1:0])),
        .write_data(padded_write[column*BLOCK_WIDTH +: BLOCK_WIDTH]),
        .read_clock(clk),
        .read_enable(read_enable),
        .read_address(BLOCK_ADDRESS_WIDTH'(read_address[LOW_WIDTH-1:0])),
        .read_data(slice_word[slice][column*BLOCK_WIDTH +: BLOCK_WIDTH])
      );
    end
  end

  // output registers hold while rd_en is low, the slice select with them
  if (SLICES > 1) begin : output_mux
    logic [SLICE_WIDTH-1:0] slice_read = '0;
    logic [SLICE_WIDTH-1:0] slice_output = '0;

    always_ff @(posedge clk) begin
      if (read_enable) slice_read <= read_address[ADDRESS_WIDTH-1 -: SLICE_WIDTH];
      slice_output <= slice_read;
    end

    logic [COLUMNS*BLOCK_WIDTH-1:0] selected;

    assign selected = slice_word[slice_output];
    assign rd_data = selected[WIDTH-1:0];
  end else begin : output_direct
    assign rd_data = slice_word[0][WIDTH-1:0];
  end

endmodule
