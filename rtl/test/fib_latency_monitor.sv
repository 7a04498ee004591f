module fib_latency_monitor
  import fib_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       stamp_count,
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

  // offsets in the block's window 0x0218 to 0x022f
  localparam logic [7:0] LAT_EXPECT = 8'h18;
  localparam logic [7:0] LAT_COUNT  = 8'h1c;
  localparam logic [7:0] LAT_ERRORS = 8'h20;
  localparam logic [7:0] LAT_LAST   = 8'h24;

  // latency of every result in this cycle, compared in the next
  logic [3:0]       checked;
  logic [3:0][7:0]  measured;
  logic [31:0]      expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked <= '0;
      measured <= '0;
    end else begin
      checked <= res_valid;
      for (int pipe = 0; pipe < 4; pipe++) measured[pipe] <= stamp_count - res[pipe].stamp;
    end
  end

  logic [3:0] wrong;
  logic [2:0] checked_now;
  logic [2:0] wrong_now;
  int         last_pipe;

  always_comb begin
    checked_now = '0;
    wrong_now = '0;
    last_pipe = -1;
    for (int pipe = 3; pipe >= 0; pipe--) begin
      wrong[pipe] = checked[pipe] && measured[pipe] != expected[7:0];
      checked_now += 3'(checked[pipe]);
      wrong_now += 3'(wrong[pipe]);
      if (checked[pipe]) last_pipe = pipe;
    end
  end

  // high for one cycle after any result with the wrong latency, for a
  // testbench to watch by its hierarchical name
  logic        latency_fault;

  // counters and the last result
  logic        request;
  logic [31:0] result_count;
  logic [31:0] error_count;
  logic [31:0] last_result;

  assign bus_ready = rst_n;
  assign request = bus_valid && bus_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 32'(LOOKUP_LATENCY);
      result_count <= '0;
      error_count <= '0;
      last_result <= '0;
      latency_fault <= 1'b0;
      bus_rvalid <= 1'b0;
      bus_rdata <= '0;
    end else begin
      latency_fault <= |wrong;
      if (request && bus_write && bus_addr[7:0] == LAT_EXPECT) begin
        expected <= bus_wdata;
        result_count <= '0;
        error_count <= '0;
      end else begin
        result_count <= result_count + 32'(checked_now);
        error_count <= error_count + 32'(wrong_now);
      end
      if (last_pipe >= 0) begin
        last_result <= {15'b0, wrong[last_pipe], 6'b0, 2'(last_pipe), measured[last_pipe]};
      end

      bus_rvalid <= request && !bus_write;
      if (request && !bus_write) begin
        case (bus_addr[7:0])
          LAT_EXPECT: bus_rdata <= expected;
          LAT_COUNT: bus_rdata <= result_count;
          LAT_ERRORS: bus_rdata <= error_count;
          LAT_LAST: bus_rdata <= last_result;
          default: bus_rdata <= '0;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // simulation stops at the first wrong latency unless +latency_fault_ok is given
  bit tolerate;

  initial tolerate = $test$plusargs("latency_fault_ok");

  always @(posedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++)
      if (wrong[pipe] && !tolerate)
        $error("%m: pipe %0d result latency %0d, expected %0d mod 256", pipe, measured[pipe], expected[7:0]);
  end
`endif

endmodule
