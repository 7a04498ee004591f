module fib_hit_counters
  import fib_pkg::*;
(
  input  logic             clk,
  input  logic             clk2x,
  input  logic             rst_n,

  input  logic [3:0]       res_valid,
  input  result_t [3:0]    res,

  input  logic             bus_valid,
  input  logic             bus_write,
  input  logic [15:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ready,
  output logic             bus_rvalid,
  output logic [31:0]      bus_rdata
);

  // offsets in the block's window 0x0230 to 0x024f
  localparam logic [7:0] HIT_SLOT     = 8'h30;
  localparam logic [7:0] HIT_COUNT_LO = 8'h34;
  localparam logic [7:0] HIT_COUNT_HI = 8'h38;
  localparam logic [7:0] HIT_STATUS   = 8'h3c;
  localparam logic [7:0] HIT_CLEAR    = 8'h40;

  // forwarded results of each pair; two of one slot in a cycle go in as one
  // increment of two, which frees an edge for reads
  logic [1:0][1:0]  amount_a;
  logic [1:0][10:0] slot_a;
  logic [1:0]       count_b;
  logic [1:0][10:0] slot_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amount_a <= '0;
      count_b <= '0;
      slot_a <= '0;
      slot_b <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        logic even;
        logic odd;
        even = res_valid[2 * pair] && res[2 * pair].reason == REASON_NONE;
        odd = res_valid[2 * pair + 1] && res[2 * pair + 1].reason == REASON_NONE;
        slot_a[pair] <= res[2 * pair].slot;
        slot_b[pair] <= res[2 * pair + 1].slot;
        if (even && odd && res[2 * pair].slot == res[2 * pair + 1].slot) begin
          amount_a[pair] <= 2'd2;
          count_b[pair] <= 1'b0;
        end else begin
          amount_a[pair] <= {1'b0, even};
          count_b[pair] <= odd;
        end
      end
    end
  end

  // host requests, with a read toggle per pair and a tag that each pair
  // returns with its count
  logic        read_active;
  logic [10:0] read_slot;
  logic [2:0]  read_tag;
  logic [1:0]  read_toggle;
  logic [1:0]  read_stale;
  logic        clear_toggle;
  logic        clear_again;
  logic [1:0]  read_done;
  logic [1:0][2:0]  done_tag;
  logic [1:0]  clear_done;
  logic [1:0][35:0] pair_value;

  for (genvar pair = 0; pair < 2; pair++) begin : pairs
    fib_hit_pair counters (
      .clk,
      .clk2x,
      .rst_n,
      .amount_a(amount_a[pair]),
      .slot_a(slot_a[pair]),
      .count_b(count_b[pair]),
      .slot_b(slot_b[pair]),
      .read_toggle(read_toggle[pair]),
      .read_slot,
      .read_tag,
      .clear_toggle,
      .read_done_toggle(read_done[pair]),
      .read_done_tag(done_tag[pair]),
      .read_value(pair_value[pair]),
      .clear_done_toggle(clear_done[pair])
    );
  end

  logic        request;
  logic        slot_write;
  logic        clear_write;
  logic [1:0]  clear_done_seen;
  logic [1:0]  read_done_seen;
  logic [1:0][2:0]  done_tag_seen;
  logic [1:0][35:0] value_seen;
  logic        clear_busy;
  logic        clear_quiet;
  logic [1:0]  idle;
  logic [1:0]  answered;
  logic [1:0]  reissue;
  logic        complete;
  logic        count_valid;
  logic [36:0] count;

  // every request is taken in the cycle it is presented, outside reset
  assign bus_ready = rst_n;
  assign request = bus_valid && bus_ready;
  assign slot_write = request && bus_write && bus_addr[7:0] == HIT_SLOT;
  assign clear_write = request && bus_write && bus_addr[7:0] == HIT_CLEAR;

  // every answer of the pairs (done toggles, tags and counts) is taken on a
  // core edge before it is used, so that no clk2x path reaches the status or
  // the read logic
  assign clear_busy = clear_done_seen != {2{clear_toggle}};
  assign clear_quiet = !clear_busy && !clear_again && !clear_write;

  // a count answers the read only if it carries the read's tag and no clear
  // was written since the pair was asked. Any other count is asked for again
  // once the pair is idle. The tag has three bits because HIT_SLOT writes in
  // consecutive cycles can advance it four times between the pair's sample
  // and the compare.
  for (genvar pair = 0; pair < 2; pair++) begin : answers
    assign idle[pair] = read_done_seen[pair] == read_toggle[pair];
    assign answered[pair] = idle[pair] && !read_stale[pair] && done_tag_seen[pair] == read_tag;
    assign reissue[pair] = read_active && clear_quiet && idle[pair] &&
                           (read_stale[pair] || done_tag_seen[pair] != read_tag);
  end

  assign complete = read_active && clear_quiet && !slot_write && answered == 2'b11;

  // the clear toggle starts out of reset flipped, so every reset clears the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot <= '0;
      read_tag <= '0;
      read_toggle <= '0;
      read_stale <= '1;
      clear_toggle <= 1'b1;
      clear_again <= 1'b0;
      clear_done_seen <= '0;
      read_done_seen <= '0;
      done_tag_seen <= '0;
      value_seen <= '0;
      count_valid <= 1'b0;
      count <= '0;
      bus_rvalid <= 1'b0;
      bus_rdata <= '0;
    end else begin
      // read, replaced by every HIT_SLOT write
      if (slot_write) begin
        read_active <= 1'b1;
        read_slot <= bus_wdata[10:0];
        read_tag <= read_tag + 1'b1;
        count_valid <= 1'b0;
      end else if (complete) begin
        read_active <= 1'b0;
        count_valid <= 1'b1;
        count <= 37'(value_seen[0]) + 37'(value_seen[1]);
      end
      read_toggle <= read_toggle ^ reissue;
      if (clear_write) read_stale <= '1;
      else read_stale <= read_stale & ~reissue;

      // pair answers
      read_done_seen <= read_done;
      done_tag_seen <= done_tag;
      value_seen <= pair_value;
      clear_done_seen <= clear_done;

      // clear, and one more for any HIT_CLEAR written while one runs
      if ((clear_write || clear_again) && !clear_busy) begin
        clear_toggle <= ~clear_toggle;
        clear_again <= 1'b0;
      end else if (clear_write) begin
        clear_again <= 1'b1;
      end

      bus_rvalid <= request && !bus_write;
      if (request && !bus_write) begin
        case (bus_addr[7:0])
          HIT_COUNT_LO: bus_rdata <= count[31:0];
          HIT_COUNT_HI: bus_rdata <= {27'b0, count[36:32]};
          HIT_STATUS: bus_rdata <= {29'b0, read_active, clear_busy || clear_again, count_valid};
          default: bus_rdata <= '0;
        endcase
      end
    end
  end

endmodule
