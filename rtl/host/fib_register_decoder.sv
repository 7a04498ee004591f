module fib_register_decoder
  import fib_host_pkg::*;
#(
  parameter logic [TARGETS-1:0] PRESENT = '1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     bus_valid,
  input  logic                     bus_write,
  input  logic [15:0]              bus_addr,
  input  logic [31:0]              bus_wdata,
  output logic                     bus_ready,
  output logic                     bus_rvalid,
  output logic [31:0]              bus_rdata,

  output logic [TARGETS-1:0]       target_valid,
  output logic                     target_write,
  output logic [15:0]              target_addr,
  output logic [31:0]              target_wdata,
  input  logic [TARGETS-1:0]       target_ready,
  input  logic [TARGETS-1:0]       target_rvalid,
  input  logic [TARGETS-1:0][31:0] target_rdata
);

  // a target left out of the build reads as unmapped
  logic [TARGETS-1:0] select;
  logic               pending;
  logic [TARGETS-1:0] pending_select;
  logic               read_taken;
  logic               answered_now;
  logic               answered_later;

  assign select       = target_select(bus_addr) & PRESENT;
  assign target_valid = bus_valid && !pending ? select : '0;
  assign target_write = bus_write;
  assign target_addr  = bus_addr;
  assign target_wdata = bus_wdata;

  // one read at a time keeps replies in order across targets of
  // different latency
  assign bus_ready      = !pending && (select == '0 || (select & target_ready) != '0);
  assign read_taken     = bus_valid && bus_ready && !bus_write;
  assign answered_now   = read_taken && (select & target_rvalid) != '0;
  assign answered_later = pending && (pending_select == '0 || (pending_select & target_rvalid) != '0);

  always_comb begin
    bus_rvalid = answered_now || answered_later;
    bus_rdata  = '0;
    for (int i = 0; i < TARGETS; i++)
      if ((answered_now ? select[i] : pending_select[i]) && target_rvalid[i])
        bus_rdata = target_rdata[i];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending        <= 1'b0;
      pending_select <= '0;
    end else if (answered_later) begin
      pending <= 1'b0;
    end else if (read_taken && !answered_now) begin
      pending        <= 1'b1;
      pending_select <= select;
    end

endmodule
