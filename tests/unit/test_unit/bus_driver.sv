module bus_driver (
  input  logic        clk,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    bus_valid = 1'b0;
    bus_write = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
  end

  // returns the number of cycles the request waited for ready
  task automatic write(input logic [15:0] address, input logic [31:0] data, output int waited);
    @(negedge clk);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr = address;
    bus_wdata = data;
    waited = 0;
    @(posedge clk);
    while (!bus_ready) begin
      waited++;
      @(posedge clk);
    end
    @(negedge clk);
    bus_valid = 1'b0;
    bus_write = 1'b0;
  endtask

  // as write, but the request is withdrawn after limit cycles without ready,
  // as the register decoder's time-out does
  task automatic write_within(input logic [15:0] address, input logic [31:0] data, input int limit,
                              output int waited);
    @(negedge clk);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr = address;
    bus_wdata = data;
    waited = 0;
    @(posedge clk);
    while (!bus_ready && waited < limit) begin
      waited++;
      @(posedge clk);
    end
    @(negedge clk);
    bus_valid = 1'b0;
    bus_write = 1'b0;
  endtask

  // count writes of data to one address in consecutive cycles. Each is
  // withdrawn after limit cycles without ready, and waited sums the cycles
  // that they waited.
  task automatic write_burst(input logic [15:0] address, input logic [7:0][31:0] data, input int count,
                             input int limit, output int waited);
    int held;
    waited = 0;
    @(negedge clk);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr = address;
    for (int index = 0; index < count; index++) begin
      bus_wdata = data[index];
      held = 0;
      @(posedge clk);
      while (!bus_ready && held < limit) begin
        held++;
        @(posedge clk);
      end
      waited += held;
      @(negedge clk);
    end
    bus_valid = 1'b0;
    bus_write = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_addr = address;
    @(posedge clk);
    while (!bus_ready) @(posedge clk);
    @(negedge clk);
    bus_valid = 1'b0;
    while (!bus_rvalid) @(negedge clk);
    data = bus_rdata;
  endtask

endmodule
