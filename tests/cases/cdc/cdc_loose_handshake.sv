module cdc_loose_handshake (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_a_n,
  input  logic        rst_b_n,
  output logic [15:0] word_out
);

  // the request is synchronized, but the word keeps counting under it
  logic [15:0] count;
  logic        request;
  logic        request_seen;
  logic        request_last;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) begin
      count <= '0;
      request <= 1'b0;
    end else begin
      count <= count + 1'b1;
      if (count[3:0] == 4'hf) request <= ~request;
    end

  fib_synchronizer request_sync (.clk(clk_b), .rst_n(rst_b_n), .data_in(request), .data_out(request_seen));

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) begin
      request_last <= 1'b0;
      word_out <= '0;
    end else begin
      request_last <= request_seen;
      if (request_seen != request_last) word_out <= count;
    end

endmodule
