module delay_line_check #(
  parameter int WIDTH = 8,
  parameter int DELAY = 16,
  parameter int CYCLES = 2000
) (
  input  logic clk,
  output logic done,
  output logic failed
);

  logic [WIDTH-1:0] in, fpga_out, model_out;
  logic [WIDTH-1:0] history [$];
  int errors;

  fib_delay_line #(.WIDTH(WIDTH), .DELAY(DELAY)) fpga (.clk(clk), .in(in), .out(fpga_out));
  fib_delay_line_model #(.WIDTH(WIDTH), .DELAY(DELAY)) model (.clk(clk), .in(in), .out(model_out));

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word = '0;
    for (int i = 0; i < WIDTH; i += 32) word = (word << 32) | WIDTH'($urandom);
    return word;
  endfunction

  // compare in the middle of each cycle, then drive the next word
  initial begin
    done   = 1'b0;
    failed = 1'b0;
    errors = 0;
    in     = random_word();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= DELAY && (fpga_out !== history[0] || model_out !== history[0])) begin
        if (errors < 4)
          $display("delay_line_%0d_%0d cycle %0d: expected %h, fpga %h, model %h",
                   WIDTH, DELAY, cycle, history[0], fpga_out, model_out);
        errors++;
      end
      if (cycle >= DELAY) void'(history.pop_front());
      @(posedge clk);
      history.push_back(in);
      #1 in = random_word();
    end
    failed = errors != 0;
    $display("%s delay_line_%0d_%0d", failed ? "FAIL" : "PASS", WIDTH, DELAY);
    done = 1'b1;
  end

endmodule

module tb_delay_line;

  localparam int CHECKS = 9;

  // widths and delays of the resolver's lines, and the ends of both depths
  function automatic int width_of(int check);
    case (check)
      0: return 1;    1: return 8;   2: return 86;   3: return 64;   4: return 36;
      5: return 7;    6: return 22;  7: return 171;  default: return 33;
    endcase
  endfunction

  function automatic int delay_of(int check);
    case (check)
      0: return 1;    1: return 2;   2: return 16;   3: return 3;    4: return 6;
      5: return 15;   6: return 17;  7: return 8;    default: return 32;
    endcase
  endfunction

  logic clk = 1'b0;
  logic [CHECKS-1:0] done, failed;

  always #5 clk = ~clk;

  for (genvar i = 0; i < CHECKS; i++) begin : checks
    delay_line_check #(.WIDTH(width_of(i)), .DELAY(delay_of(i))) check (.clk(clk), .done(done[i]), .failed(failed[i]));
  end

  initial begin
    wait (&done);
    $display("%0d passed, %0d failed", CHECKS - $countones(failed), $countones(failed));
    $finish;
  end

endmodule
