module fib_bus_master
  import fib_host_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        running,

  input  command_t    command,
  input  logic        command_valid,
  output logic        command_take,

  output reply_t      reply,
  output logic        reply_push,
  input  logic        reply_full,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata
);

  // the command fifo is not cleared by a core reset, so nothing is taken
  // from it before the first edge after the reset ends
  logic waiting;
  logic ready_for_command;
  logic is_write;
  logic is_read;
  logic unknown_take;
  logic read_taken;

  assign ready_for_command = running && command_valid && !waiting;
  assign is_write          = command.kind == COMMAND_WRITE;
  assign is_read           = command.kind == COMMAND_READ;

  // a read or an unknown opcode needs room for its reply
  assign bus_valid    = ready_for_command && (is_write || (is_read && !reply_full));
  assign bus_write    = is_write;
  assign bus_addr     = command.address;
  assign bus_wdata    = command.data;
  assign read_taken   = bus_valid && bus_ready && !bus_write;
  assign unknown_take = ready_for_command && !is_write && !is_read && !reply_full;
  assign command_take = (bus_valid && bus_ready) || unknown_take;

  // replies in command order, one read in flight
  assign reply_push = (bus_rvalid && (waiting || read_taken)) || unknown_take;
  assign reply      = unknown_take ? '{read: 1'b0, data: '0} : '{read: 1'b1, data: bus_rdata};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running <= 1'b0;
      waiting <= 1'b0;
    end else begin
      running <= 1'b1;
      if (bus_rvalid)
        waiting <= 1'b0;
      else if (read_taken)
        waiting <= 1'b1;
    end

endmodule
