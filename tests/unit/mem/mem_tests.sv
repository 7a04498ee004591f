module mem_tests;

  localparam int BENCHES = 6;

  logic clk = 1'b0;
  logic clk2x = 1'b0;
  int   cycles;
  logic done [BENCHES];
  int   passes [BENCHES];
  int   failures [BENCHES];
  int   passed;
  int   failed;

  // phase-aligned clocks, one source like the pll outputs
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    forever begin
      #5;
      clk2x = 1'b1;
      clk = 1'b1;
      #5;
      clk2x = 1'b0;
      #5;
      clk2x = 1'b1;
      #5;
      clk2x = 1'b0;
      clk = 1'b0;
    end
  end

  mem_bench #(.PORTS(2), .DEPTH(512),  .WIDTH(72),  .LABEL("2r1w 512x72"),  .SEED(64'h11)) node_small (
    .clk, .clk2x, .cycles, .done(done[0]), .passes(passes[0]), .failures(failures[0]));
  mem_bench #(.PORTS(2), .DEPTH(1024), .WIDTH(72),  .LABEL("2r1w 1024x72"), .SEED(64'h22)) node_large (
    .clk, .clk2x, .cycles, .done(done[1]), .passes(passes[1]), .failures(failures[1]));
  mem_bench #(.PORTS(2), .DEPTH(4096), .WIDTH(18),  .LABEL("2r1w 4096x18"), .SEED(64'h33)) result (
    .clk, .clk2x, .cycles, .done(done[2]), .passes(passes[2]), .failures(failures[2]));
  mem_bench #(.PORTS(2), .DEPTH(512),  .WIDTH(144), .LABEL("2r1w 512x144"), .SEED(64'h44)) group (
    .clk, .clk2x, .cycles, .done(done[3]), .passes(passes[3]), .failures(failures[3]));
  mem_bench #(.PORTS(2), .DEPTH(512),  .WIDTH(108), .LABEL("2r1w 512x108"), .SEED(64'h55)) fine_row (
    .clk, .clk2x, .cycles, .done(done[4]), .passes(passes[4]), .failures(failures[4]));
  mem_bench #(.PORTS(1), .DEPTH(4096), .WIDTH(2),   .LABEL("1r1w 4096x2"),  .SEED(64'h66)) member_port (
    .clk, .clk2x, .cycles, .done(done[5]), .passes(passes[5]), .failures(failures[5]));

  initial begin
    #1;
    for (int bench = 0; bench < BENCHES; bench++) wait (done[bench] === 1'b1);
    passed = 0;
    failed = 0;
    for (int bench = 0; bench < BENCHES; bench++) begin
      passed += passes[bench];
      failed += failures[bench];
    end
    $display("END mem: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1;
    repeat (2 * cycles + 50000) @(posedge clk);
    $display("FAIL mem benches did not finish in %0d core cycles", 2 * cycles + 50000);
    $finish;
  end

endmodule
