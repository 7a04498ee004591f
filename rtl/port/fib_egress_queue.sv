module fib_egress_queue
  import fib_port_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                     clk,
  input  logic                     reset_n,

  input  copy_source_t [3:0]       sources,
  output logic [3:0]               grant,
  output logic                     admit,

  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [15:0]              read_data,
  input  logic [POINTER_WIDTH-1:0] read_pointer,
  output logic [POINTER_WIDTH-1:0] committed,

  output logic [31:0]              admit_drops
);

  // round robin over the requesting readers, one whole frame per grant
  typedef enum logic [2:0] {IDLE, SELECT, ARBITRATE, BUSY, WAIT_LOW} state_t;

  state_t                   state;
  logic [1:0]               owner, priority_next, chosen;
  logic                     any_request;
  logic [3:0]               requests;
  logic [POINTER_WIDTH-1:0] tentative, used, free;
  logic [WORDS_WIDTH-1:0]   words;
  logic                     write, commit, owner_request, admit_drop;
  logic [15:0]              data;

  // every reader's copy bus is registered here, beside the queue's blocks,
  // because the readers of the other ports sit up to 48 rows away
  copy_source_t [3:0] incoming;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      incoming <= '0;
    else
      incoming <= sources;

  always_comb begin
    for (int p = 0; p < 4; p++)
      requests[p] = incoming[p].request[PORT];
    any_request = |requests;
    chosen      = priority_next;
    for (int step = 3; step >= 0; step--)
      if (requests[2'(priority_next + 2'(step))])
        chosen = 2'(priority_next + 2'(step));
  end


  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state         <= IDLE;
      owner         <= '0;
      priority_next <= '0;
      grant         <= '0;
      admit         <= 1'b0;
      tentative     <= '0;
      committed     <= '0;
      write         <= 1'b0;
      commit        <= 1'b0;
      owner_request <= 1'b0;
      data          <= '0;
      used          <= '0;
      free          <= '0;
      words         <= '0;
      admit_drop    <= 1'b0;
    end else begin
      admit_drop    <= 1'b0;
      // free space two cycles late, which only ever understates it
      used          <= tentative - read_pointer;
      free          <= POINTER_WIDTH'(BUFFER_WORDS) - used;
      grant         <= '0;
      write         <= incoming[owner].write && state == BUSY;
      commit        <= incoming[owner].commit && state == BUSY;
      data          <= incoming[owner].data;
      owner_request <= requests[owner];

      case (state)
        IDLE:
          if (any_request) begin
            owner         <= chosen;
            priority_next <= chosen + 1'b1;
            state         <= SELECT;
          end

        // the owner's size is taken a cycle after the choice, off the
        // round-robin path
        SELECT: begin
          words <= incoming[owner].words;
          state <= ARBITRATE;
        end

        ARBITRATE:
          if (!requests[owner]) begin
            state <= IDLE;
          end else begin
            grant[owner] <= 1'b1;
            admit        <= free >= POINTER_WIDTH'(words);
            if (free >= POINTER_WIDTH'(words)) begin
              state <= BUSY;
            end else begin
              admit_drop  <= 1'b1;
              state       <= WAIT_LOW;
            end
          end

        BUSY:
          if (commit) begin
            committed <= tentative;
            state     <= WAIT_LOW;
          end else if (!owner_request && !requests[owner]) begin
            tentative <= committed;
            state     <= IDLE;
          end else if (write) begin
            tentative <= tentative + 1'b1;
          end

        WAIT_LOW:
          if (!owner_request && !requests[owner])
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

  // refusals counted from a registered event, the counter being drawn
  // toward the core-domain snapshot
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      admit_drops <= '0;
    else if (admit_drop)
      admit_drops <= admit_drops + 1'b1;

  fib_port_ram storage (
    .write_clk     (clk),
    .write_enable  (write && state == BUSY),
    .write_address (tentative[ADDRESS_WIDTH-1:0]),
    .write_data    (data),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
