package fib_sdram_pkg;

  // device, 16M x 32 in 4 banks of 8,192 rows of 512 columns, burst of 4
  localparam int ROW_BITS    = 13;
  localparam int BURST       = 4;
  localparam int UNIT_BITS   = 22;
  localparam int WORD_BITS   = 24;

  // timing in clk_sdram cycles of 10 ns, assumed for a -7 part at 100 MHz
  localparam int CAS_LATENCY     = 3;
  localparam int T_RCD           = 2;
  localparam int T_RP            = 2;
  localparam int T_RAS           = 5;
  localparam int T_RC            = 7;
  localparam int T_RFC           = 7;
  localparam int T_WR            = 2;
  localparam int T_MRD           = 2;
  localparam int INIT_CYCLES     = 10_100;
  localparam int INIT_REFRESHES  = 8;
  localparam int REFRESH_CYCLES  = 700;

  function automatic int larger(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // cycles from an activate with auto precharge to the next one in its bank
  localparam int WRITE_RECOVERY  = larger(larger(T_RCD + BURST - 1 + T_WR, T_RAS) + T_RP, T_RC);
  localparam int READ_RECOVERY   = larger(larger(T_RCD + BURST, T_RAS) + T_RP, T_RC);

  // pin timing, from the interface budget. A command decided in cycle c
  // reaches the sdram at its edge c+3, and read beat 0 is in the input
  // registers in cycle c+3+CL.
  localparam int CLOCK_PHASE     = 153;
  localparam int READ_TO_WRITE   = CAS_LATENCY + 6;
  localparam int RETURN_DELAY    = CAS_LATENCY + 3;

  // slots and queues
  localparam int SLOT_CYCLES     = 4;
  localparam int HOST_AGE        = 64;
  localparam int QUEUE_DEPTH     = 64;
  localparam int KEY_DEPTH       = 64;
  localparam int COUNT_BITS      = 11;

  // regions in 16-byte units
  localparam logic [UNIT_BITS-1:0] CAPTURE_BASE = 22'h000000;
  localparam logic [UNIT_BITS-1:0] KEY_BASE     = 22'h200000;
  localparam logic [UNIT_BITS-1:0] RESULT_BASE  = 22'h380000;
  localparam int REPLAY_KEYS     = 524_288;
  localparam int UNITS_PER_KEY   = 3;

  // a record is 16 bytes, and its low 7 bits are zero and never queued
  localparam int RECORD_BITS = 128;
  localparam int STORED_BITS = 121;
  localparam int QUEUE_WIDTH = UNIT_BITS + STORED_BITS;

  // host commands to the sdram side
  typedef enum logic [1:0] {
    REQUEST_NONE  = 2'd0,
    REQUEST_READ  = 2'd1,
    REQUEST_WRITE = 2'd2,
    REQUEST_START = 2'd3
  } request_kind_t;

  typedef struct packed {
    request_kind_t          kind;
    logic [WORD_BITS-1:0]   address;
    logic [31:0]            data;
    logic [COUNT_BITS-1:0]  barrier;
  } request_t;

  // register offsets within 0x0300
  localparam logic [7:0] REG_CAP_CONTROL  = 8'h00;
  localparam logic [7:0] REG_CAP_WRPTR    = 8'h04;
  localparam logic [7:0] REG_CAP_COUNT    = 8'h08;
  localparam logic [7:0] REG_CAP_OVERFLOW = 8'h0C;
  localparam logic [7:0] REG_RPL_COUNT    = 8'h10;
  localparam logic [7:0] REG_RPL_RATE     = 8'h14;
  localparam logic [7:0] REG_RPL_DONE     = 8'h18;
  localparam logic [7:0] REG_RPL_STATUS   = 8'h1C;
  localparam logic [7:0] REG_RPL_CONTROL  = 8'h20;
  localparam logic [7:0] REG_RPL_LOST     = 8'h24;
  localparam logic [7:0] REG_SDR_ADDR     = 8'h30;
  localparam logic [7:0] REG_SDR_WDATA    = 8'h34;
  localparam logic [7:0] REG_SDR_RDATA    = 8'h38;
  localparam logic [7:0] REG_SDR_CMD      = 8'h3C;

  localparam logic [15:0] RATE_RESET = 16'd20;

  function automatic logic [COUNT_BITS-1:0] to_gray(input logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // each bit the parity of the gray bits above it, written flat so that it
  // maps as a tree rather than a chain
  function automatic logic [COUNT_BITS-1:0] from_gray(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] value;
    for (int i = 0; i < COUNT_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

endpackage
