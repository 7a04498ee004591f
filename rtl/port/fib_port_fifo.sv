module fib_port_fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH_WIDTH = 4
) (
  input  logic             write_clk,
  input  logic             write_flush,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_flush,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  // an entry is kept as 36-bit words in one 512 x 36 block, in a slot of a
  // power-of-two number of words
  localparam int WORD_WIDTH    = 36;
  localparam int WORDS         = (WIDTH + WORD_WIDTH - 1) / WORD_WIDTH;
  localparam int WORD_BITS     = WORDS > 1 ? $clog2(WORDS) : 1;
  localparam int ADDRESS_WIDTH = 9;

  if (DEPTH_WIDTH + (WORDS > 1 ? WORD_BITS : 0) > ADDRESS_WIDTH) begin : too_deep
    $error("fib_port_fifo: the entries do not fit one 512 x 36 block");
  end

  typedef logic [DEPTH_WIDTH:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDRESS_WIDTH-1:0] word_address(input logic [DEPTH_WIDTH-1:0] slot,
                                                            input logic [WORD_BITS-1:0] word);
    return WORDS > 1 ? ADDRESS_WIDTH'({slot, word}) : ADDRESS_WIDTH'(slot);
  endfunction

  logic [WORDS-1:0][WORD_WIDTH-1:0] entry_words;
  // a narrow entry leaves the top of the block word unread
  // verilator lint_off UNUSEDSIGNAL
  logic [WORD_WIDTH-1:0]            block_data;
  // verilator lint_on UNUSEDSIGNAL

  assign entry_words = (WORDS * WORD_WIDTH)'(write_data);

  pointer_t write_pointer, reserved_gray, write_gray, write_step, reserved_gray_step, write_limit;
  pointer_t read_pointer, read_gray, read_gray_next, read_step, read_seen_gray, write_seen_gray;
  logic     write_taken, busy, stage_enable, stage_last;

  logic [DEPTH_WIDTH-1:0] stage_slot;
  logic [WORD_BITS-1:0]   stage_word;
  logic [WORD_WIDTH-1:0]  stage_data;

  // write side. it has no reset, and its pointers are cleared only by a
  // flush, which the port control issues after the read side is already
  // flushed, so a reader never sees the write pointer move back
  initial begin
    write_pointer = '0;
    reserved_gray = '0;
    write_gray    = '0;
    write_full    = 1'b0;
    stage_enable  = 1'b0;
    stage_last    = 1'b0;
  end

  // flags for both outcomes prepared from registers
  assign write_taken        = write_enable && !write_full;
  assign write_step         = write_pointer + 1'b1;
  assign reserved_gray_step = to_gray(write_step);
  assign write_limit        = {~read_seen_gray[DEPTH_WIDTH:DEPTH_WIDTH-1], read_seen_gray[DEPTH_WIDTH-2:0]};

  // the slot is reserved at the request and published once its last word is
  // in the block. the full flag stays set while the words go in
  always_ff @(posedge write_clk)
    if (write_flush) begin
      write_pointer <= '0;
      reserved_gray <= '0;
      write_gray    <= '0;
      write_full    <= 1'b0;
    end else begin
      if (write_taken) begin
        write_pointer <= write_step;
        reserved_gray <= reserved_gray_step;
        write_full    <= WORDS > 1 || reserved_gray_step == write_limit;
      end else begin
        write_full    <= busy || reserved_gray == write_limit;
      end
      if (stage_last)
        write_gray <= reserved_gray;
    end

  fib_port_sync #(.WIDTH(DEPTH_WIDTH + 1)) read_to_write (
    .clk     (write_clk),
    .reset_n (1'b1),
    .clear   (write_flush),
    .d       (read_gray),
    .q       (read_seen_gray)
  );

  // word staging. the writer holds write_enable low while write_full is set,
  // so the stage takes write_enable directly and the full flag stays off its
  // timing path. a word written during a flush is never read
  if (WORDS == 1) begin : single_word
    assign busy = 1'b0;

    always_ff @(posedge write_clk)
      if (write_flush) begin
        stage_enable <= 1'b0;
        stage_last   <= 1'b0;
      end else begin
        stage_enable <= write_enable;
        stage_last   <= write_enable;
      end

    always_ff @(posedge write_clk)
      if (write_enable) begin
        stage_slot <= write_pointer[DEPTH_WIDTH-1:0];
        stage_data <= entry_words[0];
      end

    assign stage_word = '0;
  end else begin : word_sequence
    logic [WORDS-1:1][WORD_WIDTH-1:0] held;
    logic [WORD_BITS-1:0]             next_word;
    logic                             sequence_busy;

    initial sequence_busy = 1'b0;

    assign busy = sequence_busy;

    // the first word goes straight in, the rest from the held entry, which
    // shifts down one word a cycle so that the stage takes no wide mux
    always_ff @(posedge write_clk)
      if (write_flush) begin
        sequence_busy <= 1'b0;
        stage_enable  <= 1'b0;
        stage_last    <= 1'b0;
      end else begin
        stage_enable <= write_enable || sequence_busy;
        stage_last   <= sequence_busy && next_word == WORD_BITS'(WORDS - 1);
        if (write_enable)
          sequence_busy <= 1'b1;
        else if (next_word == WORD_BITS'(WORDS - 1))
          sequence_busy <= 1'b0;
      end

    always_ff @(posedge write_clk)
      if (write_enable) begin
        held       <= entry_words[WORDS-1:1];
        stage_slot <= write_pointer[DEPTH_WIDTH-1:0];
        stage_word <= '0;
        stage_data <= entry_words[0];
        next_word  <= WORD_BITS'(1);
      end else if (sequence_busy) begin
        stage_word <= next_word;
        stage_data <= held[1];
        next_word  <= next_word + 1'b1;
        for (int word = 1; word < WORDS - 1; word++)
          held[word] <= held[word + 1];
      end
  end

  // storage, written on write_clk and read on read_clk. the block writes on
  // the rising edge, the same edge that publishes the last word's slot, and
  // the reader reaches the block at least four read edges after its
  // synchronizer first sees the new pointer
  logic                 issuing;
  logic [WORD_BITS-1:0] issue_word;

  fib_ebr_block #(.WIDTH(WORD_WIDTH), .RISING_WRITE(1'b1)) memory (
    .write_clock   (write_clk),
    .write_enable  (stage_enable),
    .write_address (word_address(stage_slot, stage_word)),
    .write_data    (stage_data),
    .read_clock    (read_clk),
    .read_enable   (issuing),
    .read_address  (word_address(read_pointer[DEPTH_WIDTH-1:0], issue_word)),
    .read_data     (block_data)
  );

  // read side. the head entry is fetched into an output stage ahead of
  // read_enable, and its slot is released once nothing reads it from the block
  logic pending, start, loading, output_valid, released, issue_last;
  logic started, landing;

  assign start          = pending && !loading && !output_valid;
  assign issue_last     = issuing && issue_word == WORD_BITS'(WORDS - 1);
  assign read_step      = read_pointer + 1'b1;
  assign read_empty     = !output_valid;

  always_ff @(posedge read_clk or negedge read_reset_n)
    if (!read_reset_n) begin
      read_pointer   <= '0;
      read_gray      <= '0;
      read_gray_next <= to_gray(pointer_t'(1));
      pending        <= 1'b0;
      loading        <= 1'b0;
      issuing        <= 1'b0;
      issue_word     <= '0;
      started        <= 1'b0;
      landing        <= 1'b0;
      output_valid   <= 1'b0;
    end else if (read_flush) begin
      read_pointer   <= '0;
      read_gray      <= '0;
      read_gray_next <= to_gray(pointer_t'(1));
      pending        <= 1'b0;
      loading        <= 1'b0;
      issuing        <= 1'b0;
      issue_word     <= '0;
      started        <= 1'b0;
      landing        <= 1'b0;
      output_valid   <= 1'b0;
    end else begin
      if (start) begin
        issuing    <= 1'b1;
        issue_word <= '0;
      end else if (issuing) begin
        issuing    <= !issue_last;
        issue_word <= issue_word + 1'b1;
      end

      // the block returns a word two cycles after its read
      started <= start;
      landing <= started;

      if (start)
        loading <= 1'b1;
      else if (released || (WORDS == 1 && landing))
        loading <= 1'b0;

      if (WORDS == 1 ? landing : released)
        output_valid <= 1'b1;
      else if (read_enable)
        output_valid <= 1'b0;

      // the gray code of the following slot is kept ready, so that the
      // pending compare takes no adder
      if (released) begin
        read_pointer   <= read_step;
        read_gray      <= read_gray_next;
        read_gray_next <= to_gray(read_pointer + pointer_t'(2));
        pending        <= read_gray_next != write_seen_gray;
      end else begin
        pending        <= read_gray != write_seen_gray;
      end
    end

  fib_port_sync #(.WIDTH(DEPTH_WIDTH + 1)) write_to_read (
    .clk     (read_clk),
    .reset_n (read_reset_n),
    .clear   (read_flush),
    .d       (write_gray),
    .q       (write_seen_gray)
  );

  // a single word is read from the block's output register and released when
  // taken. longer entries are collected word by word into flip-flops and
  // released once the last word is in, so the popped entry holds for three
  // cycles after read_enable
  if (WORDS == 1) begin : single_output
    assign released  = read_enable && output_valid;
    assign read_data = block_data[WIDTH-1:0];
  end else begin : collected_output
    logic [WORDS-1:0] capture;

    always_ff @(posedge read_clk or negedge read_reset_n)
      if (!read_reset_n)
        capture <= '0;
      else if (read_flush)
        capture <= '0;
      else
        capture <= {capture[WORDS-2:0], landing};

    for (genvar word = 0; word < WORDS; word++) begin : lane
      localparam int LOW  = word * WORD_WIDTH;
      localparam int BITS = WIDTH - LOW < WORD_WIDTH ? WIDTH - LOW : WORD_WIDTH;

      always_ff @(posedge read_clk or negedge read_reset_n)
        if (!read_reset_n)
          read_data[LOW +: BITS] <= '0;
        else if (capture[word])
          read_data[LOW +: BITS] <= block_data[BITS-1:0];
    end

    assign released = capture[WORDS-1];
  end

endmodule
