module fib_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter bit BLOCK_RAM = 1'b0,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  function automatic logic [ADDRESS_WIDTH:0] to_gray(input logic [ADDRESS_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  // full when the pointers differ in their two top gray bits only
  localparam logic [ADDRESS_WIDTH:0] FULL_DIFFERENCE = (ADDRESS_WIDTH + 1)'(3) << (ADDRESS_WIDTH - 1);

  logic [ADDRESS_WIDTH:0] write_pointer;
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] read_gray_seen;
  logic                   write_taken;
  logic [ADDRESS_WIDTH:0] read_pointer;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] write_gray_seen;
  logic                   empty;
  logic                   holding;
  logic [ADDRESS_WIDTH-1:0] fetch_address;
  logic                     fetch;

  // write side

  fib_synchronizer #(.WIDTH(ADDRESS_WIDTH + 1)) read_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .data_in(read_gray),
    .data_out(read_gray_seen)
  );

  // full in reset, so nothing is taken
  assign wr_full = !wr_rst_n || write_gray == (read_gray_seen ^ FULL_DIFFERENCE);
  assign write_taken = wr_en && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_taken) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // storage, written on wr_clk and read on rd_clk
  if (BLOCK_RAM) begin : block
    (* ram_style = "block" *)
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (write_taken) storage[write_pointer[ADDRESS_WIDTH-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) rd_data <= storage[fetch_address];
    end
  end else begin : distributed
    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (write_taken) storage[write_pointer[ADDRESS_WIDTH-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) rd_data <= storage[fetch_address];
    end
  end

  // read side, the head word is fetched into rd_data ahead of rd_en
  fib_synchronizer #(.WIDTH(ADDRESS_WIDTH + 1)) write_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .data_in(write_gray),
    .data_out(write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign fetch = rd_rst_n && !empty && (!holding || rd_en);
  assign fetch_address = read_pointer[ADDRESS_WIDTH-1:0];
  assign rd_empty = !holding;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      holding <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
        holding <= 1'b1;
      end else if (rd_en) begin
        holding <= 1'b0;
      end
    end
  end

endmodule
