module key_generator_test;

  timeunit 1ns;
  timeprecision 1ps;

  import fib_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic [31:0] cycle_count = '0;

  always_ff @(posedge clk) cycle_count <= cycle_count + 1;

  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;
  logic [3:0]  gen_valid;
  key_t [3:0]  gen_key;
  logic [3:0]  gen_ready = '0;

  bus_driver bus (.clk, .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ready, .bus_rvalid, .bus_rdata);

  fib_key_generator generator (
    .clk, .rst_n, .cycle_count, .gen_valid, .gen_key, .gen_ready,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ready, .bus_rvalid, .bus_rdata
  );

  // the sequence, written out again from the register description
  function automatic logic [63:0] next_state(input logic [63:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 7);
    s = s ^ (s << 17);
    return s;
  endfunction

  function automatic key_t expected_key(input logic [63:0] s, input int mode, input logic [31:0] sequence_value,
                                        input logic [31:0] tag);
    key_t key;
    logic ipv6;
    ipv6 = mode == 0 ? 1'b0 : mode == 1 ? 1'b1 : s[1];
    key = '0;
    if (ipv6) begin
      key.dst = {s, 64'h0};
      key.src = {~s, 64'h0};
    end else begin
      key.dst = {s[63:32], 96'h0};
      key.src = {s[31:0], 96'h0};
    end
    key.proto = s[0] ? 8'd17 : 8'd6;
    key.sport = s[15:0] ^ s[47:32];
    key.dport = s[31:16];
    key.ipv6 = ipv6;
    key.source = 3'd5;
    key.length = 16'd0;
    key.seq = sequence_value;
    key.tag = tag;
    return key;
  endfunction

  logic [63:0] model_state [4];
  logic [31:0] model_sequence [4];
  int          model_mode;
  int          errors;
  int          keys_checked;
  longint      keys_taken;
  bit          checking = 1'b0;

  task automatic seed_model(input logic [31:0] seed, input int mode);
    for (int pipe = 0; pipe < 4; pipe++) begin
      model_state[pipe] = {seed, ~seed} ^ (64'(pipe + 1) * 64'h9e3779b97f4a7c15);
      model_sequence[pipe] = 0;
    end
    model_mode = mode;
  endtask

  // every taken key against the model, with random backpressure per pipe
  always @(posedge clk) begin
    if (checking) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (gen_valid[pipe] && gen_ready[pipe]) begin
          key_t expected;
          expected = expected_key(model_state[pipe], model_mode, model_sequence[pipe], cycle_count);
          if (gen_key[pipe] !== expected) begin
            errors++;
            if (errors < 4) $display("pipe %0d key %h expected %h", pipe, gen_key[pipe], expected);
          end
          model_state[pipe] = next_state(model_state[pipe]);
          model_sequence[pipe]++;
          keys_checked++;
          keys_taken++;
        end
      end
    end
  end

  always @(negedge clk) gen_ready = 4'($urandom);

  task automatic report(input string name, input int failures);
    $display("check %s %s (%0d errors)", name, failures == 0 ? "passed" : "failed", failures);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int waited;
    errors = 0;

    // reset: no keys, no transfers
    repeat (3) @(posedge clk);
    #1;
    if (gen_valid !== 4'b0 || bus_ready !== 1'b0) errors++;
    @(negedge clk);
    rst_n = 1'b1;

    // an access in the first cycle after reset, then readback
    bus.write(16'h0204, 32'h1234_5678, waited);
    if (waited != 0) errors++;
    bus.read(16'h0204, value);
    if (value !== 32'h1234_5678) errors++;
    bus.read(16'h0200, value);
    if (value !== 32'h0) errors++;
    report("generator_registers", errors);

    // each family mode for a few hundred cycles
    for (int mode = 0; mode < 3; mode++) begin
      int errors_before;
      errors_before = errors;
      keys_checked = 0;
      keys_taken = 0;
      bus.write(16'h0200, 32'h0, waited);
      bus.write(16'h0204, 32'hcafe_0000 + mode, waited);
      seed_model(32'hcafe_0000 + mode, mode);
      @(negedge clk);
      checking = 1'b1;
      bus.write(16'h0200, {29'b0, 2'(mode), 1'b1}, waited);
      repeat (400) @(posedge clk);
      bus.write(16'h0200, {29'b0, 2'(mode), 1'b0}, waited);
      repeat (2) @(posedge clk);
      checking = 1'b0;
      bus.read(16'h0208, low);
      bus.read(16'h020c, high);
      if ({high, low} != keys_taken) begin
        errors++;
        $display("count %0d, taken %0d", {high, low}, keys_taken);
      end
      if (keys_checked < 600) errors++;
      report($sformatf("generator_mode_%0d", mode), errors - errors_before);
    end

    // reset in mid-traffic stops the keys at once and clears the control
    begin
      int errors_before;
      errors_before = errors;
      bus.write(16'h0200, 32'h1, waited);
      repeat (20) @(posedge clk);
      #3;
      rst_n = 1'b0;
      #1;
      if (gen_valid !== 4'b0 || bus_ready !== 1'b0) errors++;
      repeat (2) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      bus.read(16'h0200, value);
      if (value !== 32'h0) errors++;
      if (gen_valid !== 4'b0) errors++;
      report("generator_reset", errors - errors_before);
    end

    $display("key generator: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("check key_generator_test failed (time-out)");
    $finish;
  end

endmodule
