module sdram_device (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  input  logic        dq_in_driven,
  output logic [31:0] dq_out,
  output logic        dq_drive
);

  timeunit 1ns;
  timeprecision 1ps;

  // datasheet figures assumed for a -7 part at 100 MHz and CAS latency 3
  localparam realtime T_RCD  = 20.0;
  localparam realtime T_RP   = 20.0;
  localparam realtime T_RAS  = 42.0;
  localparam realtime T_RAS_MAX = 100_000.0;
  localparam realtime T_RC   = 63.0;
  localparam realtime T_RFC  = 63.0;
  localparam realtime T_RRD  = 14.0;
  localparam realtime T_WR   = 14.0;
  localparam realtime T_MRD  = 20.0;
  localparam realtime T_REFI = 7812.5;
  localparam realtime T_INIT = 100_000.0;
  localparam realtime T_AC   = 5.4;
  localparam realtime T_OH   = 2.5;
  localparam realtime T_HZ   = 5.4;
  localparam realtime T_LZ   = 1.0;
  localparam realtime T_IS   = 1.5;
  localparam realtime T_IH   = 0.8;
  localparam realtime EPSILON = 0.001;

  // the fpga input register's own setup and hold narrow the read window, and
  // a plant can move the whole window later
  realtime fpga_setup = 1.0;
  realtime fpga_hold  = 1.5;
  realtime window_shift = 0.0;

  logic [31:0] memory [int];

  int      errors = 0;
  string   first_error = "";
  int      activates = 0;
  int      read_bursts = 0;
  int      write_bursts = 0;
  int      refreshes = 0;
  int      initializations = 0;
  realtime refresh_gap_max = 0;
  realtime period = 10.0;
  realtime last_edge = -1.0;

  // per bank
  bit      open_row [4];
  int      row [4];
  realtime activated [4] = '{default: -1000.0};
  realtime bank_ready [4] = '{default: 0.0};
  realtime written [4] = '{default: -1000.0};
  bit      open_too_long [4];

  // tRAS (max) violations, also counted apart for the runs that look for them
  int      ras_max_errors = 0;
  string   ras_max_first = "";
  realtime open_longest = 0;

  realtime last_activate = -1000.0;
  realtime last_refresh = -1000.0;
  realtime mode_set = -1000.0;
  realtime cke_rise = -1.0;
  bit      cke_high = 1'b0;
  bit      mode_loaded = 1'b0;
  bit      precharged_all = 1'b0;
  int      init_refreshes = 0;
  bit      refresh_since_rise = 1'b0;
  int      cas_latency = 3;
  int      burst_length = 4;

  // write burst in progress
  int      write_left = 0;
  int      write_bank;
  int      write_column;

  // input timing
  realtime input_change = -1000.0;
  realtime dq_change = -1000.0;
  realtime dq_hold_until = -1000.0;
  int      drive_owner = 0;
  int      read_serial = 0;

  function automatic void fail(string text);
    if (errors == 0) first_error = $sformatf("%0.3f ns: %s", $realtime, text);
    errors++;
  endfunction

  function automatic void ras_max_fail(int bank, realtime open_time);
    if (ras_max_errors == 0)
      ras_max_first = $sformatf("bank %0d open %0.3f us after its ACTIVE at %0.3f us", bank, open_time / 1000.0,
                                activated[bank] / 1000.0);
    ras_max_errors++;
    fail($sformatf("tRAS (max) violated on bank %0d, open %0.3f us", bank, open_time / 1000.0));
  endfunction

  function automatic void close_bank(int bank, realtime precharge_start);
    realtime open_time;
    open_time = precharge_start - activated[bank];
    if (open_time > open_longest) open_longest = open_time;
    if (open_time > T_RAS_MAX + EPSILON && !open_too_long[bank]) ras_max_fail(bank, open_time);
  endfunction

  function automatic int location(int bank, int row_address, int column);
    return (bank << 22) | (row_address << 9) | (column & 511);
  endfunction

  function automatic logic [31:0] peek(int bank, int row_address, int column);
    int where = location(bank, row_address, column);
    return memory.exists(where) ? memory[where] : 32'h0;
  endfunction

  // backdoor by controller word address: row, column above the two beat bits, bank
  function automatic int word_location(logic [23:0] word);
    return location(int'(word[3:2]), int'(word[23:11]), int'({word[10:4], word[1:0]}));
  endfunction

  function automatic logic [31:0] backdoor_read(logic [23:0] word);
    int where = word_location(word);
    return memory.exists(where) ? memory[where] : 32'h0;
  endfunction

  function automatic void backdoor_write(logic [23:0] word, logic [31:0] data);
    memory[word_location(word)] = data;
  endfunction

  // setup and hold of every sampled input
  // A lone rise of CS_N is the controller's reset forcing INHIBIT, which is
  // not timed to the clock. The device then sees either the command before it
  // or INHIBIT, both legal, so the race is counted rather than failed.
  int          select_races = 0;
  bit          select_only = 1'b0;
  logic [23:0] previous_inputs = '1;

  always begin
    @(cke or cs_n or ras_n or cas_n or we_n or ba or addr or dqm);
    select_only = cs_n && !previous_inputs[23] && {cke, ras_n, cas_n, we_n, ba, addr, dqm} == previous_inputs[22:0];
    previous_inputs = {cs_n, cke, ras_n, cas_n, we_n, ba, addr, dqm};
    if ($realtime - last_edge < T_IH - EPSILON && last_edge >= 0 && cke_high) begin
      if (select_only) select_races++;
      else fail($sformatf("command hold %0.3f ns after the edge", $realtime - last_edge));
    end
    input_change = $realtime;
  end

  always begin
    @(dq_in or dq_in_driven);
    if ($realtime < dq_hold_until - EPSILON)
      fail($sformatf("write data hold %0.3f ns after the edge", $realtime - last_edge));
    dq_change = $realtime;
  end

  always begin
    @(dq_drive or dq_in_driven);
    if (dq_drive && dq_in_driven) fail("data bus driven from both ends");
  end

  // read burst output, poisoned outside each beat's valid window
  task automatic read_burst(int bank, int row_address, int column, int serial);
    logic [31:0] data [4];
    realtime     start;
    realtime     valid_from;
    realtime     valid_to;
    for (int beat = 0; beat < 4; beat++) data[beat] = peek(bank, row_address, column + beat);
    valid_from = T_AC + fpga_setup + window_shift;
    valid_to   = T_OH - fpga_hold + window_shift;
    start = $realtime;
    #((cas_latency - 1) * period + T_LZ);
    drive_owner = serial;
    dq_drive    = 1'b1;
    dq_out      = ~data[0];
    for (int beat = 0; beat < 4; beat++) begin
      #(start + (cas_latency - 1 + beat) * period + valid_from - $realtime);
      dq_out = data[beat];
      #(start + (cas_latency + beat) * period + valid_to - $realtime);
      dq_out = ~data[beat];
    end
    #(start + (cas_latency + 3) * period + T_HZ - $realtime);
    if (drive_owner == serial) dq_drive = 1'b0;
  endtask

  initial begin
    dq_out   = '0;
    dq_drive = 1'b0;
  end

  always @(posedge clk) begin
    int          bank;
    int          column;
    logic [2:0]  command;
    realtime     now;

    now = $realtime;
    if (last_edge >= 0) period = now - last_edge;
    last_edge = now;

    if (now - input_change < T_IS - EPSILON && cke_high) begin
      if (select_only) select_races++;
      else fail($sformatf("command setup %0.3f ns before the edge", now - input_change));
    end

    // power-down and restart: every rise of cke begins a new initialization
    if (cke && !cke_high) begin
      cke_rise           = now;
      mode_loaded        = 1'b0;
      precharged_all     = 1'b0;
      init_refreshes     = 0;
      refresh_since_rise = 1'b0;
    end
    cke_high = cke;

    // a bank must be precharged within tRAS (max) whether or not commands come
    for (int b = 0; b < 4; b++)
      if (open_row[b] && !open_too_long[b] && now - activated[b] > T_RAS_MAX + EPSILON) begin
        ras_max_fail(b, now - activated[b]);
        open_too_long[b] = 1'b1;
      end

    // write beats after the first, a fully masked beat may find the pins released
    if (write_left > 0) begin
      logic [31:0] word;
      int          where;
      if (dqm != 4'hF) begin
        if (now - dq_change < T_IS - EPSILON) fail("write data setup");
        if (!dq_in_driven) fail("write beat with the data pins released");
        dq_hold_until = now + T_IH;
      end
      where = location(write_bank, row[write_bank], write_column);
      word  = peek(write_bank, row[write_bank], write_column);
      for (int lane = 0; lane < 4; lane++)
        if (!dqm[lane]) word[8*lane +: 8] = dq_in[8*lane +: 8];
      memory[where] = word;
      written[write_bank] = now;
      write_column++;
      write_left--;
    end

    if (cke && !cs_n) begin
      command = {ras_n, cas_n, we_n};
      bank    = int'(ba);
      // once initialized, the device may have a bank open at a restart, and a
      // PRECHARGE ALL in the wait closes it
      if (command != 3'b111 && now - cke_rise < T_INIT - EPSILON
          && !(command == 3'b010 && addr[10] && initializations > 0))
        fail("command before the power-up wait");
      case (command)
        3'b111: ;

        // activate
        3'b011: begin
          activates++;
          if (!mode_loaded) fail("ACTIVE before LOAD MODE");
          if (open_row[bank]) fail($sformatf("ACTIVE to open bank %0d", bank));
          if (now < bank_ready[bank] - EPSILON) fail($sformatf("tRP or tWR violated on bank %0d", bank));
          if (now - activated[bank] < T_RC - EPSILON) fail($sformatf("tRC violated on bank %0d", bank));
          if (now - last_activate < T_RRD - EPSILON) fail("tRRD violated");
          if (now - last_refresh < T_RFC - EPSILON) fail("tRFC violated by ACTIVE");
          if (now - mode_set < T_MRD - EPSILON) fail("tMRD violated");
          open_row[bank]      = 1'b1;
          open_too_long[bank] = 1'b0;
          row[bank]           = int'(addr);
          activated[bank]     = now;
          last_activate       = now;
        end

        // read and write, auto precharge on A10
        3'b101, 3'b100: begin
          realtime precharge_start;
          column = int'(addr[8:0]);
          if (!open_row[bank]) fail($sformatf("access to closed bank %0d", bank));
          if (now - activated[bank] < T_RCD - EPSILON) fail("tRCD violated");
          if (write_left > 0) fail("burst interrupted");
          if (command == 3'b100) begin
            logic [31:0] word;
            write_bursts++;
            if (now - dq_change < T_IS - EPSILON) fail("write data setup");
            if (!dq_in_driven) fail("write beat with the data pins released");
            dq_hold_until = now + T_IH;
            word = peek(bank, row[bank], column);
            for (int lane = 0; lane < 4; lane++)
              if (!dqm[lane]) word[8*lane +: 8] = dq_in[8*lane +: 8];
            memory[location(bank, row[bank], column)] = word;
            write_left   = burst_length - 1;
            write_bank   = bank;
            write_column = column + 1;
            written[bank] = now + (burst_length - 1) * period;
            precharge_start = written[bank] + T_WR;
          end else begin
            read_bursts++;
            read_serial++;
            fork
              read_burst(bank, row[bank], column, read_serial);
            join_none
            precharge_start = now + burst_length * period;
          end
          if (addr[10]) begin
            if (precharge_start < activated[bank] + T_RAS) precharge_start = activated[bank] + T_RAS;
            close_bank(bank, precharge_start);
            open_row[bank]   = 1'b0;
            bank_ready[bank] = precharge_start + T_RP;
          end
        end

        // precharge
        3'b010: begin
          for (int b = 0; b < 4; b++)
            if (addr[10] || b == bank) begin
              if (open_row[b] && now - activated[b] < T_RAS - EPSILON) fail("tRAS violated");
              if (open_row[b] && now - written[b] < T_WR - EPSILON) fail("tWR violated");
              if (open_row[b]) close_bank(b, now);
              if (open_row[b] || bank_ready[b] < now + T_RP) bank_ready[b] = now + T_RP;
              open_row[b] = 1'b0;
            end
          if (addr[10] && now - cke_rise >= T_INIT - EPSILON) precharged_all = 1'b1;
        end

        // auto refresh
        3'b001: begin
          refreshes++;
          for (int b = 0; b < 4; b++) begin
            if (open_row[b]) fail("REFRESH with a bank open");
            if (now < bank_ready[b] - EPSILON) fail("REFRESH before precharge completed");
            if (now - activated[b] < T_RC - EPSILON) fail("tRC violated by REFRESH");
          end
          if (now - last_refresh < T_RFC - EPSILON) fail("tRFC violated");
          if (mode_loaded && refresh_since_rise) begin
            if (now - last_refresh > refresh_gap_max) refresh_gap_max = now - last_refresh;
            if (now - last_refresh > T_REFI + EPSILON)
              fail($sformatf("refresh gap of %0.1f ns", now - last_refresh));
          end
          if (!mode_loaded) init_refreshes++;
          refresh_since_rise = 1'b1;
          last_refresh = now;
          for (int b = 0; b < 4; b++) bank_ready[b] = now + T_RFC;
        end

        // load mode register
        3'b000: begin
          if (!precharged_all || init_refreshes < 2) fail("LOAD MODE before PRECHARGE ALL and two refreshes");
          for (int b = 0; b < 4; b++) if (open_row[b] || now < bank_ready[b] - EPSILON) fail("LOAD MODE with a bank busy");
          cas_latency  = int'(addr[6:4]);
          burst_length = addr[2:0] == 3'd3 ? 8 : 1 << addr[2:0];
          if (cas_latency != 2 && cas_latency != 3) fail("CAS latency neither 2 nor 3");
          if (addr[3] || addr[9] || addr[2:0] > 3'd3) fail("unsupported mode word");
          mode_loaded = 1'b1;
          mode_set    = now;
          initializations++;
        end

        default: fail($sformatf("unexpected command %b", command));
      endcase
    end else if (!cke && !cs_n && {ras_n, cas_n, we_n} != 3'b111) begin
      fail("command with cke low");
    end
  end

endmodule
