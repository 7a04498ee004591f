module fib_port_delay_control #(
  parameter int TAPS_RESET = 61
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write,
  input  logic [6:0] write_taps,
  output logic [6:0] taps,
  output logic       busy,

  output logic       hold,
  input  logic       held,
  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction
);

  // the delay cells keep their count through every fabric reset, so a reset
  // of this register loads the cells back to TAPS_RESET before the receive
  // side runs again. A control changes only while held shows the receive side
  // in reset, so with its clock stopped the cells wait for the clock
  typedef enum logic [2:0] {LOAD, SETTLE, RISE, FALL, IDLE} state_t;

  localparam logic [2:0] LOAD_CYCLES   = 3'd7;
  localparam logic [2:0] SETTLE_CYCLES = 3'd3;
  localparam logic [2:0] EDGE_CYCLES   = 3'd1;

  state_t     state;
  logic [2:0] timer;
  logic [6:0] count;

  assign busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      taps <= 7'(TAPS_RESET);
    else if (write)
      taps <= write_taps;

  // one step every eight cycles, MOVE high for two of them, DIRECTION set two
  // cycles before MOVE rises and held past the falling edge that moves the cell
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= LOAD;
      timer           <= '0;
      count           <= 7'(TAPS_RESET);
      hold            <= 1'b1;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      timer <= timer + 1'b1;

      case (state)
        LOAD:
          if (!held) begin
            timer <= '0;
          end else if (timer == LOAD_CYCLES) begin
            timer <= '0;
            state <= SETTLE;
          end

        SETTLE:
          if (timer == SETTLE_CYCLES && !held) begin
            timer <= timer;
          end else if (timer == SETTLE_CYCLES) begin
            timer <= '0;
            if (count == taps) begin
              hold  <= 1'b0;
              state <= IDLE;
            end else begin
              delay_direction <= count > taps;
              state           <= RISE;
            end
          end

        RISE:
          if (timer == EDGE_CYCLES) begin
            delay_move <= 1'b1;
            timer      <= '0;
            state      <= FALL;
          end

        FALL:
          if (timer == EDGE_CYCLES) begin
            delay_move <= 1'b0;
            count      <= delay_direction ? count - 1'b1 : count + 1'b1;
            timer      <= '0;
            state      <= SETTLE;
          end

        IDLE: begin
          timer <= '0;
          if (count != taps) begin
            hold  <= 1'b1;
            state <= SETTLE;
          end
        end

        default:
          state <= LOAD;
      endcase
    end

  // LOADN has no reset, so that it can fall during a core reset, once the
  // receive side is held
  initial delay_loadn = 1'b1;

  always_ff @(posedge clk)
    if (state == LOAD && held)
      delay_loadn     <= 1'b0;
    else if (state != LOAD)
      delay_loadn     <= 1'b1;

endmodule
