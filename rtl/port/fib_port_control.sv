module fib_port_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        port_enable,
  input  logic        clean,
  input  logic        lost,

  input  logic        rx_acknowledge,
  input  logic        rx_ready,
  input  logic        tx_acknowledge,
  input  logic        tx_ready,
  output logic        rx_request,
  output logic        tx_request,
  output logic        clear_writes,

  input  logic        key_taken,
  input  logic        result_seen,
  input  logic        result_written,
  input  logic        markers_taken,
  output logic        running,
  output logic        resume,
  output logic        drops_restart,

  output logic [31:0] clk_loss,
  output logic [31:0] result_drops,
  output logic [31:0] result_drops_next
);

  // read sides are flushed first, then write sides, so that no reader ever
  // sees a write pointer move back while it still takes entries
  typedef enum logic [1:0] {FLUSH_READ, FLUSH_WRITE, RELEASE, RUN} state_t;

  state_t     state;
  logic [7:0] outstanding;
  logic [9:0] quiet;
  logic       drained;
  logic       rx_acknowledge_seen, rx_ready_seen, tx_acknowledge_seen, tx_ready_seen, markers_taken_seen;

  fib_port_sync #(.WIDTH(5)) side_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .clear   (1'b0),
    .d       ({rx_acknowledge, rx_ready, tx_acknowledge, tx_ready, markers_taken}),
    .q       ({rx_acknowledge_seen, rx_ready_seen, tx_acknowledge_seen, tx_ready_seen, markers_taken_seen})
  );

  assign running      = state == RUN && clean;
  assign resume       = state == RELEASE && clean && port_enable && rx_ready_seen && tx_ready_seen
                        && !rx_acknowledge_seen && !tx_acknowledge_seen;
  assign clear_writes = state == FLUSH_WRITE;

  // the requests cross into other domains, so they come straight from flip-flops
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_request <= 1'b1;
      rx_request <= 1'b0;
    end else begin
      tx_request <= state == FLUSH_READ || state == FLUSH_WRITE;
      rx_request <= state == FLUSH_WRITE;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= FLUSH_READ;
    end else begin
      case (state)
        FLUSH_READ:
          if (tx_acknowledge_seen)
            state <= FLUSH_WRITE;

        FLUSH_WRITE:
          if (rx_acknowledge_seen && drained && clean && port_enable)
            state <= RELEASE;

        RELEASE:
          if (!clean || !port_enable)
            state <= FLUSH_READ;
          else if (resume)
            state <= RUN;

        RUN:
          if (!clean || !port_enable || !rx_ready_seen || !tx_ready_seen)
            state <= FLUSH_READ;

        default:
          state <= FLUSH_READ;
      endcase
    end

  // results still owed by the lookup core for keys already taken. a result
  // that never returns would hold the port down, so 1,023 cycles without a key,
  // far beyond the lookup latency, also count as drained
  assign drained = outstanding == '0 || quiet == '1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      outstanding <= '0;
      quiet       <= '0;
    end else begin
      if (key_taken)
        quiet <= '0;
      else if (quiet != '1)
        quiet <= quiet + 1'b1;

      if (state == FLUSH_WRITE && quiet == '1)
        outstanding <= '0;
      else if (key_taken && !result_seen && outstanding != '1)
        outstanding <= outstanding + 1'b1;
      else if (result_seen && !key_taken && outstanding != '0)
        outstanding <= outstanding - 1'b1;
    end

  // exactly the first marker pair that the reader takes after a core reset
  // must carry the restart. A flush can discard a written marker, so the flag
  // is cleared only when the flush that ends a run with a marker finds the
  // reader's report of a pair taken, raised a transmit cycle before its acknowledge
  logic marker_out;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drops_restart <= 1'b1;
      marker_out    <= 1'b0;
    end else if (resume) begin
      marker_out <= 1'b1;
    end else if (state == FLUSH_READ && tx_acknowledge_seen) begin
      marker_out <= 1'b0;
      if (marker_out && markers_taken_seen)
        drops_restart <= 1'b0;
    end

  // the count as it stands after this cycle, for the marker of the result fifo
  assign result_drops_next = result_drops + 32'(result_seen && !result_written);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clk_loss     <= '0;
      result_drops <= '0;
    end else begin
      if (lost)
        clk_loss <= clk_loss + 1'b1;
      result_drops <= result_drops_next;
    end

endmodule
