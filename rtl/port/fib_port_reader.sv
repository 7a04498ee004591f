module fib_port_reader
  import fib_port_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     flush,
  output logic                     flushed,

  input  logic                     status_empty,
  input  frame_status_t            status_data,
  output logic                     status_pop,
  input  logic                     result_empty,
  input  port_result_t             result_data,
  output logic                     result_pop,

  output logic                     buffer_read,
  output logic [ADDRESS_WIDTH-1:0] buffer_address,
  input  logic [15:0]              buffer_data,
  output logic [POINTER_WIDTH-1:0] release_gray,

  output copy_source_t             copy,
  input  logic [3:0]               copy_grant,
  input  logic [3:0]               copy_admit,

  output logic [31:0]              pair_drops,
  output logic [31:0]              lookup_drops,
  output logic [31:0]              flush_drops,
  output logic [31:0]              stray_results,
  output logic                     markers_taken
);

  typedef enum logic [1:0] {PAIR, REQUEST, COPY, FINISH} state_t;

  state_t                   state;
  frame_status_t            status;
  port_result_t             result;
  logic                     status_valid, result_valid, status_done, result_done;
  logic                     heads_ready, seq_equal, status_older;
  logic [WORDS_WIDTH-1:0]   status_words, frame_words, issued;
  logic [10:0]              frame_length;
  logic [POINTER_WIDTH-1:0] frame_start, read_pointer;
  logic [POINTER_WIDTH-1:0] release_target, release_pointer;
  logic                     fetching, fetched, release_frame, stop;
  logic                     pair_drop, lookup_drop, stray_result;

  // the grant of the queue asked is registered on arrival, the far queues
  // being up to 48 rows away. copy.request is low in the cycle before a new
  // request, so a grant is never taken for the previous egress port
  logic granted, admitted;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      granted  <= 1'b0;
      admitted <= 1'b0;
    end else begin
      granted  <= |(copy_grant & copy.request);
      admitted <= |(copy_admit & copy.request);
    end

  // heads of both fifos held in registers for the comparison
  assign status_pop = !status_valid && !status_empty && !stop;
  assign result_pop = !result_valid && !result_empty && !stop;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      status_valid <= 1'b0;
      result_valid <= 1'b0;
      status       <= '0;
      result       <= '0;
    end else if (stop) begin
      status_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (status_pop) begin
        status       <= status_data;
        status_valid <= 1'b1;
      end else if (status_done) begin
        status_valid <= 1'b0;
      end
      if (result_pop) begin
        result       <= result_data;
        result_valid <= 1'b1;
      end else if (result_done) begin
        result_valid <= 1'b0;
      end
    end

  // registered comparison in serial number order, so that seq may wrap

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      heads_ready  <= 1'b0;
      seq_equal    <= 1'b0;
      status_older <= 1'b0;
    end else begin
      heads_ready  <= status_valid && result_valid && !status_done && !result_done && !stop;
      seq_equal    <= status.seq == result.seq;
      status_older <= $signed(status.seq - result.seq) < 32'sd0;
    end
  assign status_words   = WORDS_WIDTH'((status.length + 11'd1) >> 1);

  // a copy already granted runs to its end before the flush takes effect, so a
  // frame that was received whole is not cut by a clock loss. stop is registered
  // for timing, and a grant taken in the cycle it rises is aborted cleanly
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      stop <= 1'b0;
    else
      stop <= flush && state != COPY && state != FINISH;

  // pairing by seq, older side dropped on a mismatch
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state          <= PAIR;
      flushed        <= 1'b0;
      status_done    <= 1'b0;
      result_done    <= 1'b0;
      release_frame  <= 1'b0;
      frame_start    <= '0;
      frame_length   <= '0;
      frame_words    <= '0;
      copy           <= '0;
      issued         <= '0;
      fetching       <= 1'b0;
      fetched        <= 1'b0;
      read_pointer   <= '0;
      buffer_read    <= 1'b0;
      buffer_address <= '0;
      pair_drop      <= 1'b0;
      lookup_drop    <= 1'b0;
      stray_result   <= 1'b0;
    end else if (stop) begin
      state         <= PAIR;
      flushed       <= 1'b1;
      status_done   <= 1'b0;
      result_done   <= 1'b0;
      release_frame <= 1'b0;
      pair_drop     <= 1'b0;
      lookup_drop   <= 1'b0;
      stray_result  <= 1'b0;
      copy          <= '0;
      fetching      <= 1'b0;
      fetched       <= 1'b0;
      buffer_read   <= 1'b0;
    end else begin
      flushed       <= 1'b0;
      status_done   <= 1'b0;
      result_done   <= 1'b0;
      release_frame <= 1'b0;
      pair_drop     <= 1'b0;
      lookup_drop   <= 1'b0;
      stray_result  <= 1'b0;
      copy.write    <= 1'b0;
      copy.commit   <= 1'b0;
      buffer_read   <= 1'b0;
      fetching      <= buffer_read;
      fetched       <= fetching;

      case (state)
        PAIR:
          if (heads_ready && !status_done && !result_done) begin
            frame_start  <= status.start;
            frame_length <= status.length;
            frame_words  <= status_words;
            if (status.marker && result.marker) begin
              status_done <= 1'b1;
              result_done <= 1'b1;
            end else if (status.marker) begin
              stray_result <= 1'b1;
              result_done  <= 1'b1;
            end else if (result.marker) begin
              pair_drop     <= 1'b1;
              status_done   <= 1'b1;
              release_frame <= 1'b1;
            end else if (seq_equal) begin
              if (result.reason != '0) begin
                lookup_drop   <= 1'b1;
                status_done   <= 1'b1;
                result_done   <= 1'b1;
                release_frame <= 1'b1;
              end else begin
                copy.request <= 4'b0001 << result.port;
                copy.words   <= status_words + 1'b1;
                state        <= REQUEST;
              end
            end else if (status_older) begin
              pair_drop     <= 1'b1;
              status_done   <= 1'b1;
              release_frame <= 1'b1;
            end else begin
              stray_result <= 1'b1;
              result_done  <= 1'b1;
            end
          end

        REQUEST:
          if (granted) begin
            if (admitted) begin
              copy.write   <= 1'b1;
              copy.data    <= {5'b0, frame_length};
              issued       <= '0;
              read_pointer <= frame_start;
              state        <= COPY;
            end else begin
              copy.request  <= '0;
              status_done   <= 1'b1;
              result_done   <= 1'b1;
              release_frame <= 1'b1;
              state         <= PAIR;
            end
          end

        COPY: begin
          if (issued != frame_words) begin
            buffer_read    <= 1'b1;
            buffer_address <= read_pointer[ADDRESS_WIDTH-1:0];
            read_pointer   <= read_pointer + 1'b1;
            issued         <= issued + 1'b1;
          end else if (!buffer_read && !fetching && !fetched) begin
            copy.commit <= 1'b1;
            state       <= FINISH;
          end
          if (fetched) begin
            copy.write <= 1'b1;
            copy.data  <= buffer_data;
          end
        end

        FINISH: begin
          copy.request  <= '0;
          status_done   <= 1'b1;
          result_done   <= 1'b1;
          release_frame <= 1'b1;
          state         <= PAIR;
        end

        default:
          state <= PAIR;
      endcase
    end

  // drops counted from registered events, the counters being drawn toward
  // the core-domain snapshot. They survive a flush
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pair_drops    <= '0;
      lookup_drops  <= '0;
      stray_results <= '0;
    end else begin
      if (pair_drop)
        pair_drops <= pair_drops + 1'b1;
      if (lookup_drop)
        lookup_drops <= lookup_drops + 1'b1;
      if (stray_result)
        stray_results <= stray_results + 1'b1;
    end

  // frames lost to flushes. A status leaves the reader in seq order, so the
  // frames that a flush lost are those from the last status done up to the
  // seq of the receive marker that follows the flush. The core marker beside
  // it gives RESULT_DROPS, and the results that the core dropped since the
  // previous marker are taken off, since those frames are counted there
  logic [31:0] status_expected, drops_seen, lost_statuses, core_drops, lost_frames;
  logic        markers_done, markers_counted, lost_valid, baseline;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      status_expected <= '0;
      drops_seen      <= '0;
      baseline        <= 1'b0;
      markers_done    <= 1'b0;
      markers_counted <= 1'b0;
      lost_statuses   <= '0;
      core_drops      <= '0;
      lost_valid      <= 1'b0;
      lost_frames     <= '0;
      flush_drops     <= '0;
    end else begin
      markers_done <= status_done && result_done && status.marker && result.marker;
      lost_valid   <= markers_done && markers_counted;
      lost_frames  <= lost_statuses - core_drops;

      if (status_done && result_done && status.marker && result.marker) begin
        markers_counted <= baseline && !status.restart;
        lost_statuses   <= status.seq - status_expected;
        core_drops      <= result.restart ? result.seq : result.seq - drops_seen;
        status_expected <= status.seq;
        drops_seen      <= result.seq;
        baseline        <= 1'b1;
      end else if (status_done && !status.marker) begin
        status_expected <= status.seq + 1'b1;
      end

      if (lost_valid)
        flush_drops <= flush_drops + lost_frames;
    end

  // a marker pair taken since the last flush ended, held through the next
  // flush for the port control
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      markers_taken <= 1'b0;
    else if (status_done && result_done && status.marker && result.marker)
      markers_taken <= 1'b1;
    else if (flushed && !flush)
      markers_taken <= 1'b0;

  // release pointer walks one word per cycle so that its gray code moves one bit at a time
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      release_target  <= '0;
      release_pointer <= '0;
      release_gray    <= '0;
    end else if (stop) begin
      release_target  <= '0;
      release_pointer <= '0;
      release_gray    <= '0;
    end else begin
      if (release_frame)
        release_target <= frame_start + POINTER_WIDTH'(frame_words);
      if (release_pointer != release_target)
        release_pointer <= release_pointer + 1'b1;
      release_gray <= binary_to_gray(release_pointer);
    end

endmodule
