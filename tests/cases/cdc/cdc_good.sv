module cdc_good (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        reset_n,
  input  logic [7:0]  data_in,
  input  logic        push,
  input  logic        pop,
  output logic [7:0]  data_out,
  output logic        empty,
  output logic        full,
  output logic        level_out,
  output logic [15:0] held_out
);

  logic rst_a_n, rst_b_n;

  fib_reset_synchronizer reset_a (.clk(clk_a), .async_rst_n(reset_n), .rst_n(rst_a_n));
  fib_reset_synchronizer reset_b (.clk(clk_b), .async_rst_n(reset_n), .rst_n(rst_b_n));

  // level
  logic flag;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) flag <= 1'b0;
    else flag <= data_in[0];

  fib_synchronizer level_sync (.clk(clk_b), .rst_n(rst_b_n), .data_in(flag), .data_out(level_out));

  // words through gray pointers
  fib_async_fifo #(.WIDTH(8), .DEPTH(8)) fifo (
    .wr_clk(clk_a), .wr_rst_n(rst_a_n), .wr_en(push), .wr_data(data_in), .wr_full(full),
    .rd_clk(clk_b), .rd_rst_n(rst_b_n), .rd_en(pop), .rd_data(data_out), .rd_empty(empty)
  );

  // held word
  logic [15:0] count;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) count <= '0;
    else count <= count + 1'b1;

  fib_port_snapshot #(.WIDTH(16)) snapshot (
    .source_clk(clk_a), .source_data(count), .destination_clk(clk_b), .destination_data(held_out)
  );

endmodule
