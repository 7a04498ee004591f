module fib_hit_pair (
  input  logic        clk,
  input  logic        clk2x,
  input  logic        rst_n,

  // core registers: this cycle's results of the pair's even and odd pipe
  input  logic [1:0]  amount_a,
  input  logic [10:0] slot_a,
  input  logic        count_b,
  input  logic [10:0] slot_b,
  input  logic        read_toggle,
  input  logic [10:0] read_slot,
  input  logic [2:0]  read_tag,
  input  logic        clear_toggle,

  // clk2x registers that change only between core edges
  output logic        read_done_toggle,
  output logic [2:0]  read_done_tag,
  output logic [35:0] read_value,
  output logic        clear_done_toggle
);

  localparam logic [1:0] NONE  = 2'd0;
  localparam logic [1:0] ADD   = 2'd1;
  localparam logic [1:0] READ  = 2'd2;
  localparam logic [1:0] CLEAR = 2'd3;

  // Every clk_core value is taken over on a clk2x edge half a clk2x cycle or
  // more away from the clk_core edge that changes it: the half select and
  // the reset on falling edges, everything else on the edges between core
  // edges. The outputs change only on those edges too.
  logic core_toggle = 1'b0;
  logic toggle_late = 1'b0;
  logic toggle_early = 1'b0;
  logic second_half = 1'b0;
  logic reset_sampled = 1'b1;
  logic resetting = 1'b1;

  always_ff @(posedge clk) core_toggle <= ~core_toggle;

  always_ff @(negedge clk2x) begin
    toggle_late <= core_toggle;
    toggle_early <= toggle_late;
    reset_sampled <= !rst_n;
  end

  always_ff @(posedge clk2x) begin
    second_half <= toggle_late ^ toggle_early;
    resetting <= reset_sampled;
  end

  // requests taken over between core edges
  logic [1:0]  held_amount_a;
  logic [10:0] held_slot_a;
  logic        held_count_b;
  logic [10:0] held_slot_b;
  logic        read_seen;
  logic [10:0] read_slot_seen;
  logic [2:0]  read_tag_seen;
  logic        clear_seen;
  logic        read_meets_a;
  logic        read_meets_b;

  // the slot comparisons of the read are taken with the requests, so that
  // the operation select below starts from flip-flops
  always_ff @(posedge clk2x) begin
    if (!second_half) begin
      held_amount_a <= amount_a;
      held_slot_a <= slot_a;
      held_count_b <= count_b;
      held_slot_b <= slot_b;
      read_seen <= read_toggle;
      read_slot_seen <= read_slot;
      read_tag_seen <= read_tag;
      clear_seen <= clear_toggle;
      read_meets_a <= slot_a == read_slot;
      read_meets_b <= slot_b == read_slot;
    end
  end

  // one operation per clk2x edge: the even pipe's result at the core edge,
  // the odd pipe's between core edges. A read takes an idle edge, or rides
  // on an increment of its own slot and returns the count after it.
  logic        read_issued;
  logic        clear_started;
  logic        clearing;
  logic [10:0] clear_index;
  logic        read_pending;
  logic [1:0]  candidate_amount;
  logic [10:0] candidate_slot;
  logic [1:0]  operation;
  logic [1:0]  operation_amount;
  logic [10:0] operation_slot;
  logic        operation_reads;

  assign read_pending = read_seen != read_issued;
  assign candidate_amount = second_half ? held_amount_a : {1'b0, held_count_b};
  assign candidate_slot = second_half ? held_slot_a : held_slot_b;

  always_comb begin
    operation = NONE;
    operation_amount = candidate_amount;
    operation_slot = candidate_slot;
    operation_reads = 1'b0;
    if (resetting) begin
      operation = NONE;
    end else if (clearing) begin
      operation = CLEAR;
      operation_slot = clear_index;
    end else if (read_pending && (candidate_amount == 2'd0 || (second_half ? read_meets_a : read_meets_b))) begin
      operation = candidate_amount == 2'd0 ? READ : ADD;
      operation_slot = read_slot_seen;
      operation_reads = 1'b1;
    end else if (candidate_amount != 2'd0) begin
      operation = ADD;
    end
  end

  always_ff @(posedge clk2x) begin
    if (resetting) begin
      read_issued <= 1'b0;
      clear_started <= 1'b0;
      clearing <= 1'b0;
      clear_index <= '0;
    end else begin
      if (operation_reads) read_issued <= ~read_issued;
      if (!clearing && clear_seen != clear_started) begin
        clearing <= 1'b1;
        clear_index <= '0;
        clear_started <= clear_seen;
      end else if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 11'h7ff) clearing <= 1'b0;
      end
    end
  end

  // counter memory, 2,048 x 36 in four 2,048 x 9 blocks: read on the rising
  // edge, word in the output register one edge later, written on a falling edge
  logic [35:0] stored;
  logic        write_enable;
  logic [10:0] write_slot;
  logic [35:0] write_value;

  for (genvar column = 0; column < 4; column++) begin : columns
    fib_ebr_block #(
      .WIDTH(9)
    ) block (
      .write_clock(clk2x),
      .write_enable(write_enable),
      .write_address(write_slot),
      .write_data(write_value[column*9 +: 9]),
      .read_clock(clk2x),
      .read_enable(1'b1),
      .read_address(operation_slot),
      .read_data(stored[column*9 +: 9])
    );
  end

  // operation in flight: issued at k, word at k+1, sum written at k+2
  logic [1:0]  issued;
  logic [1:0]  issued_amount;
  logic [10:0] issued_slot;
  logic        issued_reads;
  logic [2:0]  issued_tag;
  logic [1:0]  pending;
  logic [1:0]  pending_amount;
  logic [10:0] pending_slot;
  logic        pending_reads;
  logic [2:0]  pending_tag;

  always_ff @(posedge clk2x) begin
    if (resetting) begin
      issued <= NONE;
      pending <= NONE;
      issued_reads <= 1'b0;
      pending_reads <= 1'b0;
    end else begin
      issued <= operation;
      issued_amount <= operation_amount;
      issued_slot <= operation_slot;
      issued_reads <= operation_reads;
      issued_tag <= read_tag_seen;
      pending <= issued;
      pending_amount <= issued_amount;
      pending_slot <= issued_slot;
      pending_reads <= issued_reads;
      pending_tag <= issued_tag;
    end
  end

  // the two writes still ahead of the memory are taken instead of the word,
  // the newer first, so back-to-back increments of one slot are all counted.
  // The slots are compared a stage early, off the adder's path.
  logic [35:0] previous_value;
  logic        newer_match;
  logic        older_match;
  logic [35:0] base;
  logic [35:0] sum;

  always_ff @(posedge clk2x) begin
    newer_match <= (pending == ADD || pending == CLEAR) && pending_slot == issued_slot;
    older_match <= write_enable && write_slot == issued_slot;
  end

  always_comb begin
    if (newer_match) base = write_value;
    else if (older_match) base = previous_value;
    else base = stored;
    sum = base + 36'(pending_amount);
  end

  logic        result_toggle;
  logic [35:0] result_value;
  logic [2:0]  result_tag;

  always_ff @(posedge clk2x) begin
    if (resetting) begin
      write_enable <= 1'b0;
      result_toggle <= 1'b0;
    end else begin
      write_enable <= pending == ADD || pending == CLEAR;
      write_slot <= pending_slot;
      write_value <= pending == CLEAR ? '0 : sum;
      previous_value <= write_value;
      if (pending_reads) begin
        result_toggle <= ~result_toggle;
        result_value <= pending == READ ? base : sum;
        result_tag <= pending_tag;
      end
    end
  end

  // reported to the core between core edges
  always_ff @(posedge clk2x) begin
    if (resetting) begin
      read_done_toggle <= 1'b0;
      clear_done_toggle <= 1'b0;
    end else if (!second_half) begin
      read_done_toggle <= result_toggle;
      read_value <= result_value;
      read_done_tag <= result_tag;
      clear_done_toggle <= clear_started ^ clearing;
    end
  end

endmodule
