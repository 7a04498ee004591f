module mem_bench #(
  parameter int    PORTS = 2,
  parameter int    DEPTH = 512,
  parameter int    WIDTH = 72,
  parameter string LABEL = "2r1w 512x72",
  parameter bit [63:0] SEED = 64'h1
) (
  input  logic clk,
  input  logic clk2x,
  input  int   cycles,
  output logic done,
  output int   passes,
  output int   failures
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic                     rd_en_a = 1'b0;
  logic [ADDRESS_WIDTH-1:0] rd_addr_a = '0;
  logic                     rd_en_b = 1'b0;
  logic [ADDRESS_WIDTH-1:0] rd_addr_b = '0;
  logic                     wr_en = 1'b0;
  logic [ADDRESS_WIDTH-1:0] wr_addr = '0;
  logic [WIDTH-1:0]         wr_data = '0;
  logic [WIDTH-1:0]         wrapper_a;
  logic [WIDTH-1:0]         wrapper_b;
  logic [WIDTH-1:0]         model_a;
  logic [WIDTH-1:0]         model_b;

  // devices under test
  if (PORTS == 2) begin : dual
    fib_mem_2r1w #(.DEPTH(DEPTH), .WIDTH(WIDTH)) wrapper (
      .clk, .clk2x, .rd_en_a, .rd_addr_a, .rd_data_a(wrapper_a), .rd_en_b, .rd_addr_b,
      .rd_data_b(wrapper_b), .wr_en, .wr_addr, .wr_data
    );
    fib_sram_2r1w_model #(.DEPTH(DEPTH), .WIDTH(WIDTH)) model (
      .clk, .clk2x, .rd_en_a, .rd_addr_a, .rd_data_a(model_a), .rd_en_b, .rd_addr_b,
      .rd_data_b(model_b), .wr_en, .wr_addr, .wr_data
    );
  end else begin : single
    fib_mem_1r1w #(.DEPTH(DEPTH), .WIDTH(WIDTH)) wrapper (
      .clk, .rd_en(rd_en_a), .rd_addr(rd_addr_a), .rd_data(wrapper_a), .wr_en, .wr_addr, .wr_data
    );
    fib_sram_1r1w_model #(.DEPTH(DEPTH), .WIDTH(WIDTH)) model (
      .clk, .rd_en(rd_en_a), .rd_addr(rd_addr_a), .rd_data(model_a), .wr_en, .wr_addr, .wr_data
    );
    assign wrapper_b = '0;
    assign model_b = '0;
  end

  // scoreboard, slot = port * 4 + edge % 4, counter = port * 3 + kind
  localparam int PLAIN = 0;
  localparam int COLLISION = 1;
  localparam int AFTER_WRITE = 2;

  logic [WIDTH-1:0] memory [DEPTH];
  logic             expected_valid [8];
  logic [WIDTH-1:0] expected_word [8];
  int               expected_kind [8];
  int               edge_index = 0;
  bit               last_write = 0;
  int               last_write_address;
  int               checked [6];
  int               wrapper_errors [6];
  int               model_errors [6];
  int               pair_errors = 0;
  int               dual_read_cycles = 0;
  int               probe_errors = 0;
  int               probe_checks = 0;

  initial
    for (int i = 0; i < 6; i++) begin
      checked[i] = 0;
      wrapper_errors[i] = 0;
      model_errors[i] = 0;
    end

  function automatic int kind_of(int address);
    if (wr_en && address == int'(wr_addr)) return COLLISION;
    if (last_write && address == last_write_address) return AFTER_WRITE;
    return PLAIN;
  endfunction

  always @(posedge clk) begin
    expected_valid[edge_index % 4] = rd_en_a;
    expected_word[edge_index % 4] = memory[rd_addr_a];
    expected_kind[edge_index % 4] = kind_of(int'(rd_addr_a));
    expected_valid[4 + edge_index % 4] = rd_en_b && PORTS == 2;
    expected_word[4 + edge_index % 4] = memory[rd_addr_b];
    expected_kind[4 + edge_index % 4] = kind_of(int'(rd_addr_b));
    if (PORTS == 2 && rd_en_a && rd_en_b && rd_addr_a != rd_addr_b) dual_read_cycles++;
    if (wr_en) memory[wr_addr] = wr_data;
    last_write = wr_en;
    last_write_address = int'(wr_addr);
    edge_index++;
  end

  // every half cycle of clk2x, away from the core edges
  always @(negedge clk2x) begin
    int sampled;
    int slot;
    int counter;
    logic [WIDTH-1:0] wrapper_word;
    logic [WIDTH-1:0] model_word;
    sampled = edge_index - 1 - 2;
    if (sampled >= 0) begin
      for (int port = 0; port < 2; port++) begin
        slot = port * 4 + sampled % 4;
        if (expected_valid[slot] !== 1'b1) continue;
        counter = port * 3 + expected_kind[slot];
        wrapper_word = port ? wrapper_b : wrapper_a;
        model_word = port ? model_b : model_a;
        checked[counter]++;
        if (wrapper_word !== expected_word[slot]) begin
          if (wrapper_errors[counter] < 3)
            $display("     %s wrapper port %s read of edge %0d (kind %0d): %h, expected %h", LABEL, port ? "b" : "a",
                     sampled, expected_kind[slot], wrapper_word, expected_word[slot]);
          wrapper_errors[counter]++;
        end
        if (model_word !== expected_word[slot]) begin
          if (model_errors[counter] < 3)
            $display("     %s model port %s read of edge %0d (kind %0d): %h, expected %h", LABEL, port ? "b" : "a",
                     sampled, expected_kind[slot], model_word, expected_word[slot]);
          model_errors[counter]++;
        end
        if (wrapper_word !== model_word) pair_errors++;
      end
    end
  end

  // stimulus, driven 1 ns after the core edge so that no sampling process races it
  bit [63:0] random_state = SEED;

  function automatic bit [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [191:0] bits = {next_random(), next_random(), next_random()};
    return bits[WIDTH-1:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  task automatic drive(bit enable_a, int address_a, bit enable_b, int address_b, bit enable_write,
                       int address_write, logic [WIDTH-1:0] data);
    @(posedge clk);
    #1;
    rd_en_a = enable_a;
    rd_addr_a = ADDRESS_WIDTH'(address_a);
    rd_en_b = enable_b;
    rd_addr_b = ADDRESS_WIDTH'(address_b);
    wr_en = enable_write;
    wr_addr = ADDRESS_WIDTH'(address_write);
    wr_data = data;
  endtask

  task automatic idle(int count);
    repeat (count) drive(0, 0, 0, 0, 0, 0, '0);
  endtask

  // the word read at edge n replaces the one read at n-1 between n+1.75 and n+2.25
  task automatic latency_probe(int address);
    logic [WIDTH-1:0] word = random_word();
    int other = (address + 1) % DEPTH;
    drive(0, 0, 0, 0, 1, address, word);
    drive(0, 0, 0, 0, 1, other, ~word);
    idle(3);
    drive(1, other, PORTS == 2, other, 0, 0, '0);
    drive(1, address, PORTS == 2, address, 0, 0, '0);
    drive(0, 0, 0, 0, 0, 0, '0);
    @(posedge clk);
    probe_checks++;
    @(negedge clk2x);
    @(negedge clk2x);
    if (wrapper_a !== ~word || model_a !== ~word) probe_errors++;
    if (PORTS == 2 && (wrapper_b !== ~word || model_b !== ~word)) probe_errors++;
    @(negedge clk2x);
    if (wrapper_a !== word || model_a !== word) probe_errors++;
    if (PORTS == 2 && (wrapper_b !== word || model_b !== word)) probe_errors++;
    @(negedge clk2x);
    if (wrapper_a !== word || model_a !== word) probe_errors++;
    if (PORTS == 2 && (wrapper_b !== word || model_b !== word)) probe_errors++;
  endtask

  function automatic void report(bit ok, string what);
    if (ok) begin
      passes++;
      $display("PASS %s: %s", LABEL, what);
    end else begin
      failures++;
      $display("FAIL %s: %s", LABEL, what);
    end
  endfunction

  initial begin
    int address;
    int window;
    int reads [2];
    int wrapper_total;
    int model_total;
    reads[0] = 0;
    reads[1] = 0;
    wrapper_total = 0;
    model_total = 0;
    done = 1'b0;
    passes = 0;
    failures = 0;
    idle(4);

    // fill
    for (int i = 0; i < DEPTH; i++) drive(0, 0, 0, 0, 1, i, random_word());

    // full sweep, two reads every core cycle
    for (int i = 0; i < DEPTH; i++) drive(1, i, PORTS == 2, DEPTH - 1 - i, 0, 0, '0);
    idle(4);

    // latency at the first, last and a middle address
    latency_probe(0);
    latency_probe(DEPTH - 1);
    latency_probe(DEPTH / 3);

    // same address: read with the write, then one and two cycles later
    for (int trial = 0; trial < 64; trial++) begin
      address = random_below(DEPTH);
      drive(0, 0, 0, 0, 1, address, random_word());
      drive(1, address, PORTS == 2, address, 1, address, random_word());
      drive(1, address, PORTS == 2, address, 1, address, random_word());
      drive(1, address, PORTS == 2, address, 0, 0, '0);
      drive(1, address, PORTS == 2, (address + 1) % DEPTH, 1, (address + 1) % DEPTH, random_word());
      drive(0, 0, 0, 0, 0, 0, '0);
    end
    idle(4);

    // extremes of data and address
    drive(0, 0, 0, 0, 1, 0, '0);
    drive(0, 0, 0, 0, 1, DEPTH - 1, '1);
    drive(1, 0, PORTS == 2, DEPTH - 1, 1, 0, {(WIDTH + 1) / 2 {2'b10}});
    drive(1, 0, PORTS == 2, DEPTH - 1, 1, DEPTH - 1, {(WIDTH + 1) / 2 {2'b01}});
    drive(1, DEPTH - 1, PORTS == 2, 0, 0, 0, '0);
    idle(4);

    // random traffic, half of it in a small window so that reads meet writes
    for (int i = 0; i < cycles; i++) begin
      window = (i < cycles / 2) ? 4 : DEPTH;
      drive(random_below(100) < 85, random_below(window), random_below(100) < 85, random_below(window),
            random_below(100) < 60, random_below(window), random_word());
    end
    idle(6);

    // results
    for (int port = 0; port < 2; port++)
      for (int kind = 0; kind < 3; kind++) begin
        reads[port] += checked[port * 3 + kind] / 2;
        wrapper_total += wrapper_errors[port * 3 + kind];
        model_total += model_errors[port * 3 + kind];
      end
    report(wrapper_total == 0, $sformatf("wrapper equals the scoreboard on %0d port a and %0d port b reads (%0d errors)",
                                         reads[0], reads[1], wrapper_total));
    report(model_total == 0, $sformatf("macro model equals the scoreboard (%0d errors)", model_total));
    report(pair_errors == 0, $sformatf("wrapper equals the macro model at every checked half cycle (%0d differ)",
                                       pair_errors));
    report(checked[COLLISION] + checked[3 + COLLISION] >= 200 &&
           wrapper_errors[COLLISION] + wrapper_errors[3 + COLLISION] + model_errors[COLLISION] +
           model_errors[3 + COLLISION] == 0,
           $sformatf("same-address rule, read meeting a write returns the old word (%0d reads, %0d wrapper and %0d model errors)",
                     (checked[COLLISION] + checked[3 + COLLISION]) / 2,
                     wrapper_errors[COLLISION] + wrapper_errors[3 + COLLISION],
                     model_errors[COLLISION] + model_errors[3 + COLLISION]));
    report(checked[AFTER_WRITE] + checked[3 + AFTER_WRITE] >= 200 &&
           wrapper_errors[AFTER_WRITE] + wrapper_errors[3 + AFTER_WRITE] + model_errors[AFTER_WRITE] +
           model_errors[3 + AFTER_WRITE] == 0,
           $sformatf("same-address rule, read one cycle after the write returns the new word (%0d reads, %0d wrapper and %0d model errors)",
                     (checked[AFTER_WRITE] + checked[3 + AFTER_WRITE]) / 2,
                     wrapper_errors[AFTER_WRITE] + wrapper_errors[3 + AFTER_WRITE],
                     model_errors[AFTER_WRITE] + model_errors[3 + AFTER_WRITE]));
    report(probe_errors == 0 && probe_checks == 3,
           $sformatf("latency, the word read at edge n replaces the previous one between n+1.75 and n+2.25 (%0d errors)",
                     probe_errors));
    if (PORTS == 2)
      report(dual_read_cycles >= DEPTH, $sformatf("two reads per core cycle in %0d cycles", dual_read_cycles));
    done = 1'b1;
  end

endmodule
