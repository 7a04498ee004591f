module fib_sdram_controller
  import fib_sdram_pkg::*;
#(
  parameter int INIT_WAIT        = INIT_CYCLES,
  parameter int REFRESH_INTERVAL = REFRESH_CYCLES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_command_n,
  input  logic                   stop,
  output logic                   quiet,
  output logic                   ready,

  input  logic                   queue_empty,
  input  logic [QUEUE_WIDTH-1:0] queue_data,
  output logic                   queue_read,

  input  logic                   command_empty,
  input  request_t               command,
  output logic                   command_read,

  output logic                   reply_write,
  output logic [31:0]            reply_data,

  output logic                   key_write,
  output logic [RECORD_BITS-1:0] key_data,
  input  logic [COUNT_BITS-1:0]  key_taken_gray,

  output logic                   cke,
  output logic                   cs_n,
  output logic                   ras_n,
  output logic                   cas_n,
  output logic                   we_n,
  output logic [1:0]             ba,
  output logic [12:0]            addr,
  output logic [3:0]             dqm,
  output logic [31:0]            dq_out,
  output logic                   dq_oe,
  input  logic [31:0]            dq_in
);

  typedef enum logic [2:0] {
    HOLD,
    POWER_UP,
    INIT_REFRESH,
    LOAD_MODE,
    RUN
  } state_t;

  typedef enum logic [1:0] {
    SOURCE_QUEUE,
    SOURCE_KEY,
    SOURCE_HOST
  } source_t;

  typedef struct packed {
    logic       valid;
    logic       host;
    logic [1:0] beat;
  } token_t;

  // the early data enable needs a cycle between activate and write, and the
  // access must come inside the slot
  if (T_RCD < 2 || T_RCD >= SLOT_CYCLES) begin : slot_shape
    $error("T_RCD of %0d does not fit a slot of %0d cycles", T_RCD, SLOT_CYCLES);
  end

  localparam int WAIT_BITS = $clog2(INIT_WAIT + 1);
  localparam int AGE_BITS = $clog2(HOST_AGE + 1);
  localparam int RETURN_STAGES = RETURN_DELAY + BURST - 1;

  // A restart waits this long after CKE rises before it closes the banks, so
  // that an access or refresh that a stopped clock cut, and held by CKE since,
  // ends first. A whole write slot is the longest of them.
  localparam int CLOSE_WAIT = WRITE_RECOVERY;

  // burst writes, CAS latency, sequential bursts of four
  localparam logic [12:0] MODE_WORD = {6'b000000, 3'(CAS_LATENCY), 1'b0, 3'b010};

  state_t                 state;
  logic [WAIT_BITS-1:0]   wait_count;
  logic [3:0]             refreshes_left;
  logic [9:0]             refresh_count;
  logic [2:0]             refresh_owed;
  logic                   warm;
  logic                   stopping;
  logic                   running;
  logic                   discard;
  logic                   idle;

  // slot in progress, activate at s and read or write at s + T_RCD
  logic [T_RCD-1:0]       rw_stage;
  logic [1:0]             slot_wait;
  logic                   slot_write;
  source_t                slot_source;
  logic [1:0]             slot_bank;
  logic [6:0]             slot_column;
  logic [1:0]             slot_beat;
  logic [3:0][3:0]        act_wait;
  logic [3:0]             write_wait;

  // write beats 1 to 3 and the read return
  logic [1:0]             beat_index;
  logic                   beat_active;
  logic [95:0]            beat_data;
  logic [3:0]             beat_mask;
  logic                   beat_host;
  logic                   last_beat;
  token_t [RETURN_STAGES-1:0] return_pipe;
  logic [95:0]            key_shift;
  logic [31:0]            host_word;

  // host accesses and replay fetch
  logic [COUNT_BITS-1:0]  queue_taken;
  logic                   barrier_met;
  logic [AGE_BITS-1:0]    host_age;
  logic                   host_old;
  logic                   host_busy;
  logic [20:0]            fetch_left;
  logic [20:0]            fetch_issued;
  logic [1:0]             fetch_phase;
  logic [COUNT_BITS-1:0]  key_reserved;
  logic [COUNT_BITS-1:0]  key_taken;
  logic [COUNT_BITS-1:0]  key_level;
  logic                   credit_ok;

  logic [2:0]             write_sure;
  logic                   write_sure_host;
  logic                   host_write_sure;

  // candidates for the next slot, chosen a cycle ahead of the activate
  logic                   pick_key;
  logic                   pick_host;
  logic                   pick_queue;
  logic [UNIT_BITS-1:0]   head_unit;
  logic                   head_valid;
  logic                   next_valid;
  logic                   next_write;
  source_t                next_source;
  logic [UNIT_BITS-1:0]   next_unit;
  logic [RECORD_BITS-1:0] slot_data;
  logic                   key_active;
  logic                   key_continue;
  logic                   key_start;
  logic                   host_ready;
  logic                   host_aged;
  logic                   queue_ready;
  logic                   choice_valid;
  logic                   choice_write;
  source_t                choice_source;
  logic [UNIT_BITS-1:0]   choice_unit;
  logic [1:0]             next_bank;
  logic                   bank_idle;
  logic                   activate;
  logic                   activated;
  source_t                activated_source;
  logic                   key_issued;
  logic                   host_issued;
  logic                   access;
  logic                   refresh;
  logic                   write_next;
  logic [RECORD_BITS-1:0] queue_record;
  logic [31:0]            host_data;

  assign queue_record = {queue_data[STORED_BITS-1:0], 7'b0000000};
  assign host_data    = command.data;

  assign key_continue = key_active && fetch_phase != 2'd0;
  assign key_start    = key_active && fetch_phase == 2'd0 && credit_ok;
  assign host_ready   = !command_empty && !host_busy && barrier_met
                        && (command.kind == REQUEST_READ || command.kind == REQUEST_WRITE);
  assign host_aged    = host_ready && host_old;
  assign queue_ready  = head_valid;
  assign bank_idle    = act_wait == '0;

  // priority: a key already begun, a host access that has waited, capture
  // and replay results, a new key, then the host
  assign pick_key   = key_continue || (!host_aged && !queue_ready && key_start);
  assign pick_host  = !key_continue && (host_aged || (!queue_ready && !key_start && host_ready));
  assign pick_queue = !key_continue && !host_aged && queue_ready;

  assign choice_valid  = pick_key || pick_host || pick_queue;
  assign choice_write  = pick_queue || (pick_host && command.kind == REQUEST_WRITE);
  assign choice_source = source_t'(pick_queue ? SOURCE_QUEUE : pick_host ? SOURCE_HOST : SOURCE_KEY);
  assign choice_unit   = ({UNIT_BITS{pick_key}} & (KEY_BASE | UNIT_BITS'(fetch_issued)))
                         | ({UNIT_BITS{pick_host}} & command.address[WORD_BITS-1:2])
                         | ({UNIT_BITS{pick_queue}} & head_unit);

  // The choice is registered, so the activate sees only flip-flops. Nothing
  // but an activate withdraws a candidate, so the registered choice is still
  // valid, and it is dropped for the cycle after each activate. The queue is
  // popped from a flip-flop in the cycle after its activate, and its head is
  // a registered copy of the fifo output, so the old head can be chosen once
  // more in that cycle. The rest of the slot bookkeeping lags the activate by
  // a cycle as well. Such a stale choice is never used, because the next
  // activate comes SLOT_CYCLES after this one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      next_write   <= 1'b0;
      next_source  <= SOURCE_QUEUE;
      next_unit    <= '0;
      head_valid   <= 1'b0;
    end else begin
      next_valid   <= choice_valid && !activate;
      next_write   <= choice_write;
      next_source  <= choice_source;
      next_unit    <= choice_unit;
      head_valid   <= !queue_empty && !queue_read;
    end
  end

  always_ff @(posedge clk) head_unit <= queue_data[QUEUE_WIDTH-1 -: UNIT_BITS];

  assign next_bank = next_unit[1:0];

  // one command a cycle: the open slot's access, a refresh, then an activate
  // The read or write of a slot is a plain delay of its activate, and the
  // next activate waits for slot_wait, which outlasts it.
  assign access    = rw_stage[T_RCD-1];
  assign refresh   = running && refresh_owed != '0 && slot_wait == 2'd0 && bank_idle;
  assign activate  = running && refresh_owed == '0 && slot_wait == 2'd0 && next_valid
                    && act_wait[next_bank] == 4'd0 && (!next_write || write_wait == 4'd0);

  // the data pins are driven from the cycle before a write's first beat
  assign write_next = rw_stage[T_RCD-2] && slot_write;

  // Fifo pops and replies leave from flip-flops a cycle after their event.
  // The head of the command fifo is still there in the cycle of its pop, and
  // is not taken a second time.
  logic host_done;
  logic start;

  assign host_done = !discard && (host_write_sure
                                  || (return_pipe[RETURN_STAGES-1].valid && return_pipe[RETURN_STAGES-1].host));
  assign start     = !command_empty && !command_read && command.kind == REQUEST_START;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_read   <= 1'b0;
      command_read <= 1'b0;
      reply_write  <= 1'b0;
    end else begin
      queue_read   <= activate && next_source == SOURCE_QUEUE;
      command_read <= !command_empty && !command_read
                      && (command.kind == REQUEST_START || command.kind == REQUEST_NONE || host_done);
      reply_write  <= host_done;
    end

  always_ff @(posedge clk)
    reply_data <= return_pipe[RETURN_STAGES-1].beat == 2'd3 ? dq_in : host_word;

  // The state powers up in its reset value, as the command reset does, so
  // warm never takes an unknown state before the first edge.
  initial state = HOLD;

  // command and data registers ahead of the i/o cells
  always_ff @(posedge clk or negedge rst_command_n) begin
    if (!rst_command_n) begin
      state          <= HOLD;
      wait_count     <= '0;
      refreshes_left <= '0;
      refresh_count  <= '0;
      refresh_owed   <= '0;
      ready          <= 1'b0;
      cke            <= 1'b0;
      cs_n           <= 1'b1;
      ras_n          <= 1'b1;
      cas_n          <= 1'b1;
      we_n           <= 1'b1;
      ba             <= '0;
      addr           <= '0;
      dqm            <= 4'hF;
      dq_out         <= '0;
      dq_oe          <= 1'b0;
      rw_stage       <= '0;
      slot_wait      <= '0;
      slot_write     <= 1'b0;
      slot_source    <= SOURCE_QUEUE;
      slot_bank      <= '0;
      slot_column    <= '0;
      slot_beat      <= '0;
      act_wait       <= '0;
      write_wait     <= '0;
      beat_index     <= '0;
      beat_active    <= 1'b0;
      beat_data      <= '0;
      beat_mask      <= '0;
      beat_host      <= 1'b0;
    end else begin
      cs_n  <= 1'b1;
      ras_n <= 1'b1;
      cas_n <= 1'b1;
      we_n  <= 1'b1;

      if (slot_wait != '0) slot_wait <= slot_wait - 1'b1;
      rw_stage <= {rw_stage[T_RCD-2:0], activate};
      if (write_wait != '0) write_wait <= write_wait - 1'b1;
      for (int bank = 0; bank < 4; bank++)
        if (act_wait[bank] != '0) act_wait[bank] <= act_wait[bank] - 1'b1;

      // write beats, dqm stays low for reads while running
      if (access && slot_write) begin
        beat_active <= 1'b1;
        beat_index  <= 2'd1;
        beat_host   <= slot_source == SOURCE_HOST;
        if (slot_source == SOURCE_HOST) begin
          dq_out    <= host_data;
          beat_data <= {3{host_data}};
          dqm       <= slot_beat == 2'd0 ? 4'h0 : 4'hF;
          for (int beat = 0; beat < 4; beat++) beat_mask[beat] <= slot_beat == 2'(beat);
        end else begin
          dq_out    <= slot_data[127:96];
          beat_data <= slot_data[95:0];
          dqm       <= 4'h0;
          beat_mask <= 4'hF;
        end
      end else if (beat_active) begin
        dq_out    <= beat_data[95:64];
        beat_data <= {beat_data[63:0], 32'h0};
        dqm       <= beat_mask[beat_index] ? 4'h0 : 4'hF;
        beat_index <= beat_index + 1'b1;
        if (beat_index == 2'd3) beat_active <= 1'b0;
      end else begin
        dqm <= state == RUN ? 4'h0 : 4'hF;
      end

      // initialization
      case (state)
        // CKE stays low through the reset and rises in the first cycle after it
        HOLD: begin
          state      <= POWER_UP;
          cke        <= 1'b1;
          wait_count <= WAIT_BITS'(INIT_WAIT - 1);
        end

        // After a restart the sdram is powered and may hold a bank open, so
        // PRECHARGE ALL closes it early in the wait.
        POWER_UP: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
            if (warm && wait_count == WAIT_BITS'(INIT_WAIT - 1 - CLOSE_WAIT)) begin
              {cs_n, ras_n, cas_n, we_n} <= 4'b0010;
              addr[10] <= 1'b1;
            end
          end else begin
            {cs_n, ras_n, cas_n, we_n} <= 4'b0010;
            addr[10]       <= 1'b1;
            state          <= INIT_REFRESH;
            refreshes_left <= 4'(INIT_REFRESHES);
            wait_count     <= WAIT_BITS'(T_RP - 1);
          end
        end

        INIT_REFRESH: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else if (refreshes_left != '0) begin
            {cs_n, ras_n, cas_n, we_n} <= 4'b0001;
            refreshes_left <= refreshes_left - 1'b1;
            wait_count     <= WAIT_BITS'(T_RFC - 1);
          end else begin
            {cs_n, ras_n, cas_n, we_n} <= 4'b0000;
            ba         <= '0;
            addr       <= MODE_WORD;
            state      <= LOAD_MODE;
            wait_count <= WAIT_BITS'(T_MRD - 1);
          end
        end

        LOAD_MODE: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            state         <= RUN;
            ready         <= 1'b1;
            dqm           <= 4'h0;
            refresh_count <= '0;
            refresh_owed  <= '0;
          end
        end

        RUN: ;

        default: state <= HOLD;
      endcase

      if (stop) ready <= 1'b0;

      // refresh interval
      if (state == RUN) begin
        if (refresh_count == 10'(REFRESH_INTERVAL - 1)) begin
          refresh_count <= '0;
          if (!refresh && refresh_owed != '1) refresh_owed <= refresh_owed + 1'b1;
        end else begin
          refresh_count <= refresh_count + 1'b1;
          if (refresh) refresh_owed <= refresh_owed - 1'b1;
        end
      end

      if (refresh) begin
        {cs_n, ras_n, cas_n, we_n} <= 4'b0001;
        act_wait <= {4{4'(T_RFC - 1)}};
      end

      // activate
      if (activate) begin
        {cs_n, ras_n, cas_n, we_n} <= 4'b0011;
        ba          <= next_bank;
        addr        <= next_unit[UNIT_BITS-1 -: ROW_BITS];
        slot_wait   <= 2'(SLOT_CYCLES - 1);
        slot_write  <= next_write;
        slot_source <= next_source;
        slot_bank   <= next_bank;
        slot_column <= next_unit[8:2];
        slot_beat   <= command.address[1:0];
        act_wait[next_bank] <= next_write ? 4'(WRITE_RECOVERY - 1) : 4'(READ_RECOVERY - 1);
      end

      // read or write with auto precharge, beat 0 leaves with the command
      if (access) begin
        {cs_n, ras_n, cas_n, we_n} <= slot_write ? 4'b0100 : 4'b0101;
        ba        <= slot_bank;
        addr      <= {2'b00, 1'b1, 1'b0, slot_column, 2'b00};
        if (!slot_write) write_wait <= 4'(READ_TO_WRITE - T_RCD - 1);
      end

      dq_oe <= write_next || (access && slot_write) || beat_active;
    end
  end

  // set once the sdram has been initialized, kept through every reset
  initial warm = 1'b0;

  always_ff @(posedge clk)
    if (state == RUN) warm <= 1'b1;

  // A reset request starts no new command, and the command reset waits until
  // the slot in progress has given its access with auto precharge, its bank
  // has precharged and its data is counted. No bank is then open while the
  // controller is held, however long the reset lasts. A stop once begun
  // always ends in a command reset.
  logic returning;

  always_comb begin
    returning = 1'b0;
    for (int stage = 0; stage < RETURN_STAGES; stage++) returning |= return_pipe[stage].valid;
  end

  always_ff @(posedge clk or negedge rst_command_n)
    if (!rst_command_n) stopping <= 1'b0;
    else if (stop) stopping <= 1'b1;

  // Running and not stopping, formed a cycle ahead so that the stop adds no
  // logic to the activate and the slot choice behind it. It follows
  // state == RUN && !stopping exactly.
  always_ff @(posedge clk or negedge rst_command_n)
    if (!rst_command_n) running <= 1'b0;
    else running <= !stop && !stopping && (state == RUN || (state == LOAD_MODE && wait_count == '0));

  // A core reset shorter than the stop is over before the slot in progress
  // ends, so its read data or write acknowledgement would reach fifos and
  // counts that the reset has cleared. Everything a slot returns is dropped
  // from the link reset until the command reset has come, because no slot
  // begins in between.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) discard <= 1'b1;
    else if (state == HOLD) discard <= 1'b0;

  assign idle  = state != RUN || (rw_stage == '0 && slot_wait == '0 && !beat_active && bank_idle
                                  && !returning && write_sure == '0);
  assign quiet = stopping && idle;

  // read return, beat b of a burst is on dq_in while its token is at stage
  // RETURN_DELAY - 1 + b
  always_ff @(posedge clk or negedge rst_command_n) begin
    if (!rst_command_n) begin
      return_pipe <= '0;
    end else begin
      return_pipe <= {return_pipe[RETURN_STAGES-2:0], token_t'(0)};
      if (access && !slot_write) begin
        return_pipe[0].valid <= 1'b1;
        return_pipe[0].host  <= slot_source == SOURCE_HOST;
        return_pipe[0].beat  <= slot_beat;
      end
    end
  end

  // write counted three cycles after its last beat
  assign last_beat = beat_active && beat_index == 2'd3;

  always_ff @(posedge clk or negedge rst_command_n)
    if (!rst_command_n) begin
      write_sure      <= '0;
      write_sure_host <= 1'b0;
    end else begin
      write_sure      <= {write_sure[1:0], last_beat};
      if (last_beat) write_sure_host <= beat_host;
    end

  assign host_write_sure  = write_sure[2] && write_sure_host;

  // The bookkeeping of a slot is done a cycle after its activate, to keep
  // the activate's fan-out short. That is soon enough, because the choice for
  // the next activate is made three cycles later.
  always_ff @(posedge clk or negedge rst_command_n)
    if (!rst_command_n) begin
      activated        <= 1'b0;
      activated_source <= SOURCE_QUEUE;
    end else begin
      activated        <= activate;
      activated_source <= next_source;
    end

  assign key_issued   = activated && activated_source == SOURCE_KEY;
  assign host_issued  = activated && activated_source == SOURCE_HOST;

  // the queue record is copied as it is popped
  always_ff @(posedge clk)
    if (queue_read) slot_data <= queue_record;

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < BURST - 1; beat++)
      if (return_pipe[RETURN_DELAY - 1 + beat].valid) key_shift[95 - 32*beat -: 32] <= dq_in;
    for (int beat = 0; beat < BURST; beat++)
      if (return_pipe[RETURN_DELAY - 1 + beat].valid && return_pipe[RETURN_DELAY - 1 + beat].host
          && return_pipe[RETURN_DELAY - 1 + beat].beat == 2'(beat))
        host_word <= dq_in;
  end

  assign key_write   = return_pipe[RETURN_STAGES-1].valid && !return_pipe[RETURN_STAGES-1].host && !discard;
  assign key_data    = {key_shift, dq_in};

  // a host access stays at the head of the command fifo until it is done
  always_ff @(posedge clk or negedge rst_command_n)
    if (!rst_command_n)
      host_busy <= 1'b0;
    else if (host_issued)
      host_busy <= 1'b1;
    else if (command_read)
      host_busy <= 1'b0;

  // host accesses wait for every queue entry written before them
  logic [COUNT_BITS-1:0] barrier_distance;

  assign barrier_distance = queue_taken - command.barrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_taken  <= '0;
      barrier_met  <= 1'b0;
      host_age     <= '0;
      host_old     <= 1'b0;
      key_active   <= 1'b0;
      fetch_left   <= '0;
      fetch_issued <= '0;
      fetch_phase  <= '0;
      key_reserved <= '0;
      key_taken    <= '0;
      key_level    <= '0;
      credit_ok    <= 1'b0;
    end else begin
      if (queue_read) queue_taken <= queue_taken + 1'b1;

      if (command_empty || command_read)
        barrier_met <= 1'b0;
      else if (!barrier_distance[COUNT_BITS-1])
        barrier_met <= 1'b1;

      if (!host_ready || host_issued) begin
        host_age <= '0;
        host_old <= 1'b0;
      end else if (host_age != AGE_BITS'(HOST_AGE)) begin
        host_age <= host_age + 1'b1;
        host_old <= host_age == AGE_BITS'(HOST_AGE - 1);
      end

      // replay fetch, three units a key, only into room already in the fifo
      if (start) begin
        fetch_left   <= {command.data[19:0], 1'b0} + 21'(command.data[19:0]);
        key_active   <= command.data[19:0] != '0;
        fetch_issued <= '0;
        fetch_phase  <= '0;
      end else if (key_issued) begin
        fetch_issued <= fetch_issued + 1'b1;
        fetch_left   <= fetch_left - 1'b1;
        key_active   <= fetch_left != 21'd1;
        fetch_phase  <= fetch_phase == 2'd2 ? 2'd0 : fetch_phase + 1'b1;
        key_reserved <= key_reserved + 1'b1;
      end

      // The level lags by two cycles. A late count of taken units only makes
      // it high, and every unit reserved by one key is in it before the next
      // key can start, three slots later.
      key_taken <= from_gray(key_taken_gray);
      key_level <= key_reserved - key_taken;
      credit_ok <= key_level <= COUNT_BITS'(KEY_DEPTH - UNITS_PER_KEY);
    end
  end

endmodule
