module fib_port_clock_monitor #(
  parameter int WINDOW        = 25,
  parameter int EDGES_MIN     = 6,
  parameter int EDGES_MAX     = 10,
  parameter int CLEAN_WINDOWS = 2000
) (
  input  logic rx_clk,

  input  logic clk,
  input  logic rst_n,
  output logic present,
  output logic clean,
  output logic lost
);

  // divider runs without reset so that it keeps toggling while the receive
  // domain is held
  logic [3:0] divider;

  initial divider = '0;

  always_ff @(posedge rx_clk)
    divider <= divider + 1'b1;

  // toggle edges per window
  logic toggle, toggle_last, toggle_edge;
  logic [$clog2(WINDOW)-1:0] window_count;
  logic [3:0] edge_count, edge_total;
  logic pass, window_end;
  logic [$clog2(CLEAN_WINDOWS+1)-1:0] clean_count;

  fib_port_sync toggle_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .clear   (1'b0),
    .d       (divider[3]),
    .q       (toggle)
  );

  assign toggle_edge = toggle != toggle_last;
  assign edge_total  = edge_count + {3'b000, toggle_edge};
  assign window_end  = window_count == ($clog2(WINDOW))'(WINDOW - 1);
  assign pass        = edge_total >= 4'(EDGES_MIN) && edge_total <= 4'(EDGES_MAX);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_last  <= 1'b0;
      window_count <= '0;
      edge_count   <= '0;
      present      <= 1'b0;
      clean        <= 1'b0;
      clean_count  <= '0;
      lost         <= 1'b0;
    end else begin
      toggle_last <= toggle;
      lost        <= 1'b0;
      if (window_end) begin
        window_count <= '0;
        edge_count   <= '0;
        present      <= pass;
        lost         <= present && !pass;
        if (!pass) begin
          clean_count <= '0;
          clean       <= 1'b0;
        end else if (clean_count != ($bits(clean_count))'(CLEAN_WINDOWS)) begin
          clean_count <= clean_count + 1'b1;
          clean       <= clean_count == ($bits(clean_count))'(CLEAN_WINDOWS - 1);
        end
      end else begin
        window_count <= window_count + 1'b1;
        if (toggle_edge && edge_count != 4'hF)
          edge_count <= edge_count + 1'b1;
      end
    end

endmodule
