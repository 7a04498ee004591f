module fib_egress_queue_tb;

  import fib_port_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #4000 clk = !clk;

  copy_source_t [3:0]       sources = '0;
  logic [3:0]               grant;
  logic                     admit;
  logic                     read_enable = 1'b0;
  logic [ADDRESS_WIDTH-1:0] read_address = '0;
  logic [15:0]              read_data;
  logic [POINTER_WIDTH-1:0] read_pointer = '0;
  logic [POINTER_WIDTH-1:0] committed;
  logic [31:0]              admit_drops;

  fib_egress_queue #(.PORT(0)) dut (.*);

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name, string detail = "");
    if (condition) begin
      passed++;
      $display("pass  %s  %s", name, detail);
    end else begin
      failed++;
      $display("FAIL  %s  %s", name, detail);
    end
  endfunction

  // the bench drives on the falling edge and samples on the rising edge
  task automatic request(int reader, int words, output bit granted, output bit admitted);
    @(negedge clk);
    sources[reader].request = 4'b0001;
    sources[reader].words = WORDS_WIDTH'(words);
    granted = 1'b0;
    for (int i = 0; i < 100 && !granted; i++) begin
      @(posedge clk);
      #1;
      if (grant[reader]) begin
        granted = 1'b1;
        admitted = admit;
      end
    end
  endtask

  task automatic write_words(int reader, int count, int first);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      sources[reader].write = 1'b1;
      sources[reader].data = 16'(first + i);
    end
    @(negedge clk);
    sources[reader].write = 1'b0;
  endtask

  task automatic finish(int reader, bit commit);
    if (commit) begin
      @(negedge clk);
      sources[reader].commit = 1'b1;
      @(negedge clk);
      sources[reader].commit = 1'b0;
    end
    sources[reader].request = '0;
    repeat (3) @(negedge clk);
  endtask

  task automatic read_word(int address, output logic [15:0] data);
    @(negedge clk);
    read_enable = 1'b1;
    read_address = ADDRESS_WIDTH'(address);
    @(negedge clk);
    read_enable = 1'b0;
    @(negedge clk);
    data = read_data;
  endtask

  bit granted, admitted;
  logic [15:0] data;
  bit [3:0] order [$];
  int served [4];

  initial begin
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // a copy abandoned before its commit leaves the queue as it was
    request(1, 4, granted, admitted);
    check(granted && admitted, "first copy granted and admitted");
    write_words(1, 4, 'h0100);
    finish(1, 1'b0);
    check(committed == '0, "abandoned copy not committed", $sformatf("%0d", committed));

    request(2, 3, granted, admitted);
    write_words(2, 3, 'h0200);
    finish(2, 1'b1);
    check(committed == POINTER_WIDTH'(3), "next copy committed from the old end", $sformatf("%0d", committed));
    read_word(0, data);
    check(data == 16'h0200, "abandoned words overwritten", $sformatf("%h", data));

    // a copy larger than the free space is refused and counted
    for (int frame = 0; frame < 2; frame++) begin
      request(3, 1000, granted, admitted);
      write_words(3, 1000, 'h1000);
      finish(3, 1'b1);
    end
    request(3, 100, granted, admitted);

    // the drop counter counts a registered event, a cycle after the refusal
    repeat (2) @(negedge clk);
    check(granted && !admitted && admit_drops == 1, "frame larger than the room refused",
          $sformatf("admit %0d drops %0d committed %0d", admitted, admit_drops, committed));
    finish(3, 1'b0);
    read_pointer = POINTER_WIDTH'(1003);
    request(3, 100, granted, admitted);
    check(granted && admitted, "same frame admitted once the room is there");
    finish(3, 1'b0);

    // four readers asking together are served in turn, one frame each
    @(negedge clk);
    for (int r = 0; r < 4; r++) begin
      sources[r].request = 4'b0001;
      sources[r].words = WORDS_WIDTH'(2);
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 50; i++) begin
        @(posedge clk);
        #1;
        if (grant != '0)
          break;
      end
      for (int r = 0; r < 4; r++)
        if (grant[r]) begin
          order.push_back(4'(r));
          served[r]++;
        end
      @(negedge clk);
      for (int r = 0; r < 4; r++)
        if (order[$] == 4'(r))
          sources[r].request = '0;
      repeat (3) @(negedge clk);
      for (int r = 0; r < 4; r++)
        if (order[$] == 4'(r))
          sources[r].request = 4'b0001;
    end
    check(served[0] == 2 && served[1] == 2 && served[2] == 2 && served[3] == 2, "round robin serves each reader in turn",
          $sformatf("%p", order));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "egress queue test failed");
    $finish;
  end

endmodule
