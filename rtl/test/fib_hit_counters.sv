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

  // host requests, handed to both pairs by toggles
  logic        read_toggle;
  logic [10:0] read_slot;
  logic        clear_toggle;
  logic [1:0]  read_done;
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
      .read_toggle,
      .read_slot,
      .clear_toggle,
      .read_done_toggle(read_done[pair]),
      .read_value(pair_value[pair]),
      .clear_done_toggle(clear_done[pair])
    );
  end

  logic waiting;
  logic [1:0] clear_done_seen;
  logic clear_busy;
  logic request;
  logic stalled;
  logic count_valid;
  logic [36:0] count;

  // the done toggles are taken on a core edge before the compare, so that no
  // clk2x path leaves the block through bus_ready
  assign clear_busy = clear_done_seen != {2{clear_toggle}};

  // a new read or clear waits for the one before it, and nothing is taken in reset
  assign stalled = bus_write && ((bus_addr[7:0] == HIT_SLOT && waiting) || (bus_addr[7:0] == HIT_CLEAR && clear_busy));
  assign bus_ready = rst_n && !stalled;
  assign request = bus_valid && bus_ready;

  // the clear toggle starts out of reset flipped, so every reset clears the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
      read_slot <= '0;
      waiting <= 1'b0;
      clear_toggle <= 1'b1;
      clear_done_seen <= '0;
      count_valid <= 1'b0;
      count <= '0;
      bus_rvalid <= 1'b0;
      bus_rdata <= '0;
    end else begin
      if (request && bus_write && bus_addr[7:0] == HIT_SLOT) begin
        read_toggle <= ~read_toggle;
        read_slot <= bus_wdata[10:0];
        count_valid <= 1'b0;
        waiting <= 1'b1;
      end else if (waiting && read_done == {2{read_toggle}}) begin
        waiting <= 1'b0;
        count_valid <= 1'b1;
        count <= 37'(pair_value[0]) + 37'(pair_value[1]);
      end
      if (request && bus_write && bus_addr[7:0] == HIT_CLEAR) clear_toggle <= ~clear_toggle;
      clear_done_seen <= clear_done;

      bus_rvalid <= request && !bus_write;
      if (request && !bus_write) begin
        case (bus_addr[7:0])
          HIT_COUNT_LO: bus_rdata <= count[31:0];
          HIT_COUNT_HI: bus_rdata <= {27'b0, count[36:32]};
          HIT_STATUS: bus_rdata <= {30'b0, clear_busy, count_valid};
          default: bus_rdata <= '0;
        endcase
      end
    end
  end

endmodule
