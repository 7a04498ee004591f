module mem_2r1w_check #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 72,
  parameter int CYCLES = 20000,
  parameter string NAME = "2r1w"
) (
  input  logic clk,
  input  logic clk2x,
  output logic done,
  output int   errors
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic                     rd_en_a;
  logic                     rd_en_b;
  logic                     wr_en;
  logic [ADDRESS_WIDTH-1:0] rd_addr_a;
  logic [ADDRESS_WIDTH-1:0] rd_addr_b;
  logic [ADDRESS_WIDTH-1:0] wr_addr;
  logic [WIDTH-1:0]         wr_data;
  logic [WIDTH-1:0]         wrapper_a;
  logic [WIDTH-1:0]         wrapper_b;
  logic [WIDTH-1:0]         model_a;
  logic [WIDTH-1:0]         model_b;

  fib_mem_2r1w #(.DEPTH(DEPTH), .WIDTH(WIDTH)) wrapper (
    .clk, .clk2x, .rd_en_a, .rd_addr_a, .rd_data_a(wrapper_a), .rd_en_b, .rd_addr_b,
    .rd_data_b(wrapper_b), .wr_en, .wr_addr, .wr_data
  );

  fib_sram_2r1w_model #(.DEPTH(DEPTH), .WIDTH(WIDTH)) model (
    .clk, .clk2x, .rd_en_a, .rd_addr_a, .rd_data_a(model_a), .rd_en_b, .rd_addr_b,
    .rd_data_b(model_b), .wr_en, .wr_addr, .wr_data
  );

  logic [WIDTH-1:0] shadow [DEPTH];
  logic             issued_a [4];
  logic             issued_b [4];
  logic [WIDTH-1:0] issued_word_a [4];
  logic [WIDTH-1:0] issued_word_b [4];
  logic [WIDTH-1:0] expect_a;
  logic [WIDTH-1:0] expect_b;
  int               collisions;

  function automatic logic [ADDRESS_WIDTH-1:0] pick_address();
    // mostly two addresses at each end, so reads meet writes
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 5) return ADDRESS_WIDTH'($urandom_range(0, 1));
    if (choice < 8) return ADDRESS_WIDTH'(DEPTH - 1 - $urandom_range(0, 1));
    return ADDRESS_WIDTH'($urandom);
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [((WIDTH + 31) / 32) * 32 - 1:0] word;
    for (int i = 0; i < (WIDTH + 31) / 32; i++) word[i * 32 +: 32] = $urandom;
    return word[WIDTH-1:0];
  endfunction

  initial begin
    for (int i = 0; i < DEPTH; i++) shadow[i] = '0;
    for (int i = 0; i < 4; i++) begin
      issued_a[i] = 1'b0;
      issued_b[i] = 1'b0;
    end
    expect_a = '0;
    expect_b = '0;
    errors = 0;
    collisions = 0;
    done = 1'b0;
    rd_en_a = 1'b0;
    rd_en_b = 1'b0;
    wr_en = 1'b0;
    rd_addr_a = '0;
    rd_addr_b = '0;
    wr_addr = '0;
    wr_data = '0;

    // negedge k: outputs hold the loads of edge k, inputs go to edge k+1
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);

      if (issued_a[(k + 2) % 4]) expect_a = issued_word_a[(k + 2) % 4];
      if (issued_b[(k + 2) % 4]) expect_b = issued_word_b[(k + 2) % 4];
      if (wrapper_a !== expect_a || model_a !== expect_a || wrapper_b !== expect_b || model_b !== expect_b) begin
        errors++;
        if (errors <= 5)
          $display("%s cycle %0d: a wrapper %h model %h expect %h, b wrapper %h model %h expect %h",
                   NAME, k, wrapper_a, model_a, expect_a, wrapper_b, model_b, expect_b);
      end

      rd_en_a = ($urandom_range(0, 3) != 0);
      rd_en_b = ($urandom_range(0, 3) != 0);
      wr_en = ($urandom_range(0, 1) != 0);
      rd_addr_a = pick_address();
      rd_addr_b = pick_address();
      wr_addr = pick_address();
      wr_data = random_word();
      if (k > CYCLES - 8) begin
        rd_en_a = 1'b1;
        rd_en_b = 1'b1;
        wr_en = 1'b0;
      end

      issued_a[(k + 1) % 4] = rd_en_a;
      issued_b[(k + 1) % 4] = rd_en_b;
      issued_word_a[(k + 1) % 4] = shadow[rd_addr_a];
      issued_word_b[(k + 1) % 4] = shadow[rd_addr_b];
      if (wr_en && ((rd_en_a && rd_addr_a == wr_addr) || (rd_en_b && rd_addr_b == wr_addr))) collisions++;
      if (wr_en) shadow[wr_addr] = wr_data;
    end

    // a run without collisions proves nothing about the collision rule
    if (collisions < CYCLES / 20) begin
      errors++;
      $display("%s: only %0d read-write collisions", NAME, collisions);
    end
    $display("check %s %s (%0d cycles, %0d collisions, %0d mismatches)", NAME, errors == 0 ? "passed" : "failed",
             CYCLES, collisions, errors);
    done = 1'b1;
  end

endmodule

module mem_1r1w_check #(
  parameter int DEPTH = 4096,
  parameter int WIDTH = 2,
  parameter int CYCLES = 20000,
  parameter string NAME = "1r1w"
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic                     rd_en;
  logic                     wr_en;
  logic [ADDRESS_WIDTH-1:0] rd_addr;
  logic [ADDRESS_WIDTH-1:0] wr_addr;
  logic [WIDTH-1:0]         wr_data;
  logic [WIDTH-1:0]         wrapper_data;
  logic [WIDTH-1:0]         model_data;

  fib_mem_1r1w #(.DEPTH(DEPTH), .WIDTH(WIDTH)) wrapper (
    .clk, .rd_en, .rd_addr, .rd_data(wrapper_data), .wr_en, .wr_addr, .wr_data
  );

  fib_sram_1r1w_model #(.DEPTH(DEPTH), .WIDTH(WIDTH)) model (
    .clk, .rd_en, .rd_addr, .rd_data(model_data), .wr_en, .wr_addr, .wr_data
  );

  logic [WIDTH-1:0] shadow [DEPTH];
  logic             issued [4];
  logic [WIDTH-1:0] issued_word [4];
  logic [WIDTH-1:0] expect_data;
  int               collisions;

  function automatic logic [ADDRESS_WIDTH-1:0] pick_address();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 5) return ADDRESS_WIDTH'($urandom_range(0, 1));
    if (choice < 8) return ADDRESS_WIDTH'(DEPTH - 1 - $urandom_range(0, 1));
    return ADDRESS_WIDTH'($urandom);
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [((WIDTH + 31) / 32) * 32 - 1:0] word;
    for (int i = 0; i < (WIDTH + 31) / 32; i++) word[i * 32 +: 32] = $urandom;
    return word[WIDTH-1:0];
  endfunction

  initial begin
    for (int i = 0; i < DEPTH; i++) shadow[i] = '0;
    for (int i = 0; i < 4; i++) issued[i] = 1'b0;
    expect_data = '0;
    errors = 0;
    collisions = 0;
    done = 1'b0;
    rd_en = 1'b0;
    wr_en = 1'b0;
    rd_addr = '0;
    wr_addr = '0;
    wr_data = '0;

    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);

      if (issued[(k + 2) % 4]) expect_data = issued_word[(k + 2) % 4];
      if (wrapper_data !== expect_data || model_data !== expect_data) begin
        errors++;
        if (errors <= 5)
          $display("%s cycle %0d: wrapper %h model %h expect %h", NAME, k, wrapper_data, model_data, expect_data);
      end

      rd_en = ($urandom_range(0, 3) != 0);
      wr_en = ($urandom_range(0, 1) != 0);
      rd_addr = pick_address();
      wr_addr = pick_address();
      wr_data = random_word();

      issued[(k + 1) % 4] = rd_en;
      issued_word[(k + 1) % 4] = shadow[rd_addr];
      if (wr_en && rd_en && rd_addr == wr_addr) collisions++;
      if (wr_en) shadow[wr_addr] = wr_data;
    end

    if (collisions < CYCLES / 20) begin
      errors++;
      $display("%s: only %0d read-write collisions", NAME, collisions);
    end
    $display("check %s %s (%0d cycles, %0d collisions, %0d mismatches)", NAME, errors == 0 ? "passed" : "failed",
             CYCLES, collisions, errors);
    done = 1'b1;
  end

endmodule
