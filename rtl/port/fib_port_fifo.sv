module fib_port_fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH_WIDTH = 4
) (
  input  logic             write_clk,
  input  logic             write_flush,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_flush,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << DEPTH_WIDTH;

  typedef logic [DEPTH_WIDTH:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  pointer_t write_pointer, write_gray, write_step, write_gray_step, write_limit, read_seen_gray;
  pointer_t read_pointer, read_gray, read_step, read_gray_step, write_seen_gray;
  logic     write_taken, read_taken;

  // write side. it has no reset, and its pointer is cleared only by a flush,
  // which the port control issues after the read side is already flushed, so
  // a reader never sees the write pointer move back
  initial begin
    write_pointer = '0;
    write_gray    = '0;
    write_full    = 1'b0;
  end

  // flags for both outcomes prepared from registers
  assign write_taken     = write_enable && !write_full;
  assign write_step      = write_pointer + 1'b1;
  assign write_gray_step = to_gray(write_step);
  assign write_limit     = {~read_seen_gray[DEPTH_WIDTH:DEPTH_WIDTH-1], read_seen_gray[DEPTH_WIDTH-2:0]};

  // the writer holds write_enable low while write_full is set, so the memory
  // takes write_enable directly and the full flag stays off its timing path. a
  // word written during a flush is never read
  always_ff @(posedge write_clk)
    if (write_enable)
      memory[write_pointer[DEPTH_WIDTH-1:0]] <= write_data;

  always_ff @(posedge write_clk)
    if (write_flush) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_full    <= 1'b0;
    end else if (write_taken) begin
      write_pointer <= write_step;
      write_gray    <= write_gray_step;
      write_full    <= write_gray_step == write_limit;
    end else begin
      write_full    <= write_gray == write_limit;
    end

  fib_port_sync #(.WIDTH(DEPTH_WIDTH + 1)) read_to_write (
    .clk     (write_clk),
    .reset_n (1'b1),
    .clear   (write_flush),
    .d       (read_gray),
    .q       (read_seen_gray)
  );

  // read side, first word falls through
  assign read_taken     = read_enable && !read_empty;
  assign read_step      = read_pointer + 1'b1;
  assign read_gray_step = to_gray(read_step);
  assign read_data      = memory[read_pointer[DEPTH_WIDTH-1:0]];

  always_ff @(posedge read_clk or negedge read_reset_n)
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_empty   <= 1'b1;
    end else if (read_flush) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_empty   <= 1'b1;
    end else if (read_taken) begin
      read_pointer <= read_step;
      read_gray    <= read_gray_step;
      read_empty   <= read_gray_step == write_seen_gray;
    end else begin
      read_empty   <= read_gray == write_seen_gray;
    end

  fib_port_sync #(.WIDTH(DEPTH_WIDTH + 1)) write_to_read (
    .clk     (read_clk),
    .reset_n (read_reset_n),
    .clear   (read_flush),
    .d       (write_gray),
    .q       (write_seen_gray)
  );

endmodule
