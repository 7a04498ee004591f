module mem_test;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic clk2x;

  // rising edges of both clocks coincide, as at the pll outputs
  initial begin
    clk = 1'b0;
    clk2x = 1'b0;
    forever begin
      #5ns;
      clk = 1'b1;
      clk2x = 1'b1;
      #5ns;
      clk2x = 1'b0;
      #5ns;
      clk2x = 1'b1;
      #5ns;
      clk = 1'b0;
      clk2x = 1'b0;
    end
  end

  localparam int CHECKS = 10;

  logic [CHECKS-1:0] done;
  int                errors [CHECKS];

  mem_2r1w_check #(.DEPTH(512),  .WIDTH(72),  .NAME("2r1w_512x72"))   node_short (.clk, .clk2x, .done(done[0]), .errors(errors[0]));
  mem_2r1w_check #(.DEPTH(1024), .WIDTH(72),  .NAME("2r1w_1024x72"))  node_long  (.clk, .clk2x, .done(done[1]), .errors(errors[1]));
  mem_2r1w_check #(.DEPTH(4096), .WIDTH(18),  .NAME("2r1w_4096x18"))  result     (.clk, .clk2x, .done(done[2]), .errors(errors[2]));
  mem_2r1w_check #(.DEPTH(512),  .WIDTH(144), .NAME("2r1w_512x144"))  group      (.clk, .clk2x, .done(done[3]), .errors(errors[3]));
  mem_2r1w_check #(.DEPTH(512),  .WIDTH(108), .NAME("2r1w_512x108"))  fine_row   (.clk, .clk2x, .done(done[4]), .errors(errors[4]));
  mem_2r1w_check #(.DEPTH(2048), .WIDTH(36),  .NAME("2r1w_2048x36"))  counter    (.clk, .clk2x, .done(done[5]), .errors(errors[5]));
  mem_1r1w_check #(.DEPTH(4096), .WIDTH(2),   .NAME("1r1w_4096x2"))   member     (.clk, .done(done[6]), .errors(errors[6]));
  mem_1r1w_check #(.DEPTH(4096), .WIDTH(18),  .NAME("1r1w_4096x18"))  sliced     (.clk, .done(done[7]), .errors(errors[7]));
  mem_1r1w_check #(.DEPTH(512),  .WIDTH(72),  .NAME("1r1w_512x72"))   wide       (.clk, .done(done[8]), .errors(errors[8]));
  mem_1r1w_check #(.DEPTH(8192), .WIDTH(9),   .NAME("1r1w_8192x9"))   deep       (.clk, .done(done[9]), .errors(errors[9]));

  initial begin
    wait (&done);
    #1ns;
    $finish;
  end

  initial begin
    #2ms;
    $display("check mem_test failed (time-out)");
    $finish;
  end

endmodule
