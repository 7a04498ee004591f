module sdram_model (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_addr,
  inout  wire  [31:0] sdram_dq,
  input  logic [3:0]  sdram_dqm
);

  timeunit 1ns;
  timeprecision 1ps;

  // 16M x 32 in four banks of 8,192 rows of 512 columns. The device sees its
  // clock CLOCK_DELAY after the pin (clock to pad and trace), and the timing
  // limits are the assumed figures of a -7 part at 100 MHz
  localparam realtime CLOCK_DELAY = 4.0;
  localparam realtime CYCLE       = 10.0;
  localparam realtime T_RCD       = 20.0;
  localparam realtime T_RP        = 20.0;
  localparam realtime T_RC        = 63.0;
  localparam realtime T_RAS       = 42.0;
  localparam realtime T_RAS_MAX   = 100000.0;
  localparam realtime T_RRD       = 14.0;
  localparam realtime T_RFC       = 63.0;
  localparam realtime T_WR        = 14.0;
  localparam realtime T_MRD       = 20.0;
  localparam realtime T_AC        = 5.4;
  localparam realtime T_OH        = 2.5;
  localparam realtime T_INIT      = 100000.0;

  logic [31:0] memory [logic [23:0]];
  bit          open_row [4];
  logic [12:0] row [4];
  realtime     activated [4];
  bit          open_too_long [4];
  realtime     last_activate = -1.0e9;
  realtime     closed [4];
  realtime     write_end [4];
  realtime     refreshed;
  realtime     mode_set = -1.0e9;
  realtime     clock_start;
  bit          clock_seen = 1'b0;
  bit          cke_seen = 1'b0;
  bit          mode_loaded = 1'b0;
  bit          initialized = 1'b0;
  int          refreshes_before_mode = 0;
  bit          precharged_all = 1'b0;
  int          cas_latency = 3;
  int          burst_length = 1;
  bit          single_write = 1'b0;

  int          errors = 0;
  string       first_error = "";
  int          commands = 0;
  int          reads = 0;
  int          writes = 0;
  int          refresh_count = 0;
  realtime     refresh_gap_max = 0;
  int          ras_max_errors = 0;
  realtime     open_longest = 0;

  // write burst in progress
  int          write_left = 0;
  int          write_bank;
  int          write_column;

  // read beats by the edge after which they are driven
  logic [31:0] beat_data [$];
  bit          beat_valid [$];
  logic [31:0] dq_out = '0;
  bit          dq_drive = 1'b0;
  logic [31:0] next_data;
  bit          next_valid;
  bit          trace = 1'b0;

  initial trace = $test$plusargs("sdram_trace");

  assign sdram_dq = dq_drive ? dq_out : 32'bz;

  function automatic void protocol_fail(string text);
    if (errors == 0) first_error = $sformatf("%s at %t", text, $realtime);
    errors++;
  endfunction

  // a bank must be precharged within tRAS (max) of its ACTIVE
  function automatic void ras_max_fail(int bank, realtime open_time);
    ras_max_errors++;
    protocol_fail($sformatf("tRAS (max) violated, bank %0d open %0.3f us after its ACTIVE", bank, open_time / 1000.0));
  endfunction

  function automatic void close_bank(int bank, realtime precharge_start);
    if (precharge_start - activated[bank] > open_longest) open_longest = precharge_start - activated[bank];
    if (precharge_start - activated[bank] > T_RAS_MAX && !open_too_long[bank])
      ras_max_fail(bank, precharge_start - activated[bank]);
  endfunction

  function automatic logic [23:0] location(int bank, logic [12:0] row_address, int column);
    return {2'(bank), row_address, 9'(column)};
  endfunction

  // After an sdram reset the controller ends the slot in progress and then
  // drops CKE. An ACTIVE or REFRESH may still be sampled up to 5 cycles after
  // the restart notice, the reset's two synchronizer edges, the edge at which
  // the controller takes it and the pin register edge, each ACTIVE must get
  // its READ or WRITE with auto precharge, and CKE must fall within 17 cycles
  // of the notice with every bank closed. The notice may come up to 1 ns
  // after the reset, so a command decided one edge too late is missed when
  // the reset comes within about a nanosecond after a controller edge.
  localparam realtime NEW_COMMAND_WINDOW = 5 * CYCLE;
  localparam realtime WIND_DOWN_LIMIT    = 17 * CYCLE;

  bit      winding = 1'b0;
  bit      wind_down_late = 1'b0;
  realtime notice;

  function automatic void restart();
    if (!winding) begin
      winding        = 1'b1;
      wind_down_late = 1'b0;
      notice         = $realtime;
    end
  endfunction

  // the state once CKE is low: the controller must initialise again
  function automatic void end_wind_down();
    for (int b = 0; b < 4; b++)
      if (open_row[b]) protocol_fail($sformatf("bank %0d open when CKE fell after a restart", b));
    winding = 1'b0;
    mode_loaded = 1'b0;
    refreshes_before_mode = 0;
    precharged_all = 1'b0;
    clock_seen = 1'b0;
    cke_seen = 1'b0;
  endfunction

  function automatic void wind_down_command(bit [2:0] command);
    case (command)
      3'b011, 3'b001:
        if ($realtime - notice >= NEW_COMMAND_WINDOW)
          protocol_fail($sformatf("%s %0.1f ns after the restart notice", command == 3'b011 ? "ACTIVE" : "REFRESH",
                                  $realtime - notice));
      3'b101, 3'b100:
        if (!sdram_addr[10]) protocol_fail("access without auto precharge after the restart notice");
      3'b010, 3'b000:
        if (mode_loaded || $realtime - notice >= NEW_COMMAND_WINDOW)
          protocol_fail($sformatf("command %b (ras, cas, we) after the restart notice", command));
      default: protocol_fail($sformatf("command %b (ras, cas, we) after the restart notice", command));
    endcase
  endfunction

  function automatic void store(int bank, int column);
    logic [31:0] word;
    logic [23:0] where = location(bank, row[bank], column % 512);
    word = memory.exists(where) ? memory[where] : 32'h0;
    for (int lane = 0; lane < 4; lane++)
      if (!sdram_dqm[lane]) word[8 * lane +: 8] = sdram_dq[8 * lane +: 8];
    memory[where] = word;
    if (trace && sdram_dqm != 4'hF) $display("%t sdram stores %h at bank %0d row %h column %h", $realtime, word, bank,
                                             row[bank], column % 512);
  endfunction

  always @(posedge sdram_clk) begin
    int          bank;
    int          column;
    bit [2:0]    command;
    logic [23:0] where;
    #(CLOCK_DELAY);
    if (winding && !sdram_cke) end_wind_down();
    if (winding && !wind_down_late && $realtime - notice > WIND_DOWN_LIMIT) begin
      protocol_fail($sformatf("CKE still high %0.1f ns after the restart notice", $realtime - notice));
      wind_down_late = 1'b1;
    end
    if (!clock_seen) begin
      clock_seen = 1'b1;
      refreshed  = $realtime;
    end

    // the power-up wait counts from the first edge with CKE high
    if (!sdram_cke) cke_seen = 1'b0;
    if (sdram_cke && !cke_seen) begin
      cke_seen    = 1'b1;
      clock_start = $realtime;
    end
    // after a restart the banks may be open, and a PRECHARGE ALL in the wait
    // closes them
    if (sdram_cke && !sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b111 && !mode_loaded
        && $realtime - clock_start < T_INIT
        && !(initialized && {sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b010 && sdram_addr[10]))
      protocol_fail($sformatf("command %b (ras, cas, we) %0.3f us after CKE rose, before the power-up wait",
                              {sdram_ras_n, sdram_cas_n, sdram_we_n}, ($realtime - clock_start) / 1000.0));

    for (int b = 0; b < 4; b++)
      if (open_row[b] && !open_too_long[b] && $realtime - activated[b] > T_RAS_MAX) begin
        ras_max_fail(b, $realtime - activated[b]);
        open_too_long[b] = 1'b1;
      end

    // read data from this edge on, driven by the process below
    next_data  = beat_data.size() != 0 ? beat_data.pop_front() : 32'h0;
    next_valid = beat_valid.size() != 0 ? beat_valid.pop_front() : 1'b0;

    command = {sdram_ras_n, sdram_cas_n, sdram_we_n};
    if (trace && sdram_cke && !sdram_cs_n && command != 3'b111)
      $display("%t sdram command %b bank %0d addr %h dq %h dqm %b", $realtime, command, sdram_ba, sdram_addr,
               sdram_dq, sdram_dqm);
    if (write_left > 0 && !(sdram_cke && !sdram_cs_n && command inside {3'b101, 3'b100, 3'b110})) begin
      store(write_bank, write_column);
      write_column++;
      write_left--;
      if (write_left == 0) write_end[write_bank] = $realtime;
    end

    if (sdram_cke && !sdram_cs_n) begin
      bank = int'(sdram_ba);
      if (command != 3'b111) commands++;
      if (winding && command != 3'b111) wind_down_command(command);
      if (command != 3'b111 && mode_loaded && $realtime - mode_set < T_MRD) protocol_fail("tMRD violated");
      case (command)
        3'b011: begin
          if (!mode_loaded) protocol_fail("ACTIVE before the mode register is loaded");
          if (open_row[bank]) protocol_fail($sformatf("ACTIVE to open bank %0d", bank));
          if ($realtime - closed[bank] < T_RP) protocol_fail("tRP violated");
          if ($realtime - activated[bank] < T_RC) protocol_fail("tRC violated");
          if ($realtime - last_activate < T_RRD) protocol_fail("tRRD violated");
          if ($realtime - refreshed < T_RFC) protocol_fail("tRFC violated");
          open_row[bank]      = 1'b1;
          open_too_long[bank] = 1'b0;
          row[bank]           = sdram_addr;
          activated[bank]     = $realtime;
          last_activate       = $realtime;
        end
        3'b101, 3'b100: begin
          column = int'(sdram_addr[8:0]);
          if (!open_row[bank]) protocol_fail($sformatf("access to closed bank %0d", bank));
          if ($realtime - activated[bank] < T_RCD) protocol_fail("tRCD violated");
          if (command == 3'b100) begin
            writes++;
            store(bank, column);
            write_left   = (single_write ? 1 : burst_length) - 1;
            write_bank   = bank;
            write_column = column + 1;
            write_end[bank] = $realtime;
            beat_data.delete();
            beat_valid.delete();
          end else begin
            reads++;
            write_left = 0;
            while (beat_data.size() > cas_latency - 2) begin
              void'(beat_data.pop_back());
              void'(beat_valid.pop_back());
            end
            while (beat_data.size() < cas_latency - 2) begin
              beat_data.push_back(32'h0);
              beat_valid.push_back(1'b0);
            end
            for (int beat = 0; beat < burst_length; beat++) begin
              where = location(bank, row[bank], (column + beat) % 512);
              beat_data.push_back(memory.exists(where) ? memory[where] : 32'h0);
              if (trace) $display("%t sdram reads bank %0d row %h column %h: %h", $realtime, bank, row[bank],
                                  (column + beat) % 512, memory.exists(where) ? memory[where] : 32'h0);
              beat_valid.push_back(1'b1);
            end
          end

          // auto precharge starts after the burst, and after tWR for a write
          if (sdram_addr[10]) begin
            open_row[bank] = 1'b0;
            closed[bank]   = $realtime + burst_length * CYCLE + (command == 3'b100 ? T_WR - CYCLE : 0.0);
            if (closed[bank] - activated[bank] < T_RAS) protocol_fail("tRAS violated by auto precharge");
            close_bank(bank, closed[bank]);
          end
        end
        3'b010: begin
          for (int b = 0; b < 4; b++)
            if (sdram_addr[10] || b == bank) begin
              if (open_row[b] && $realtime - activated[b] < T_RAS) protocol_fail("tRAS violated");
              if (open_row[b] && $realtime - write_end[b] < T_WR) protocol_fail("tWR violated");
              if (open_row[b]) begin
                closed[b] = $realtime;
                close_bank(b, $realtime);
              end
              open_row[b] = 1'b0;
            end
          if (sdram_addr[10] && (mode_loaded || $realtime - clock_start >= T_INIT)) precharged_all = 1'b1;
        end
        3'b001: begin
          for (int b = 0; b < 4; b++)
            if (open_row[b] || $realtime - closed[b] < T_RP) protocol_fail("REFRESH with a bank not precharged");
          if (mode_loaded && $realtime - refreshed > refresh_gap_max) refresh_gap_max = $realtime - refreshed;
          refreshed = $realtime;
          refresh_count++;
          if (!mode_loaded) refreshes_before_mode++;
        end
        3'b000: begin
          if (!precharged_all || refreshes_before_mode < 2)
            protocol_fail("LOAD MODE before precharge all and two refreshes");
          cas_latency  = int'(sdram_addr[6:4]);
          burst_length = sdram_addr[2:0] == 3'd7 ? 512 : 1 << sdram_addr[2:0];
          single_write = sdram_addr[9];
          if (cas_latency != 2 && cas_latency != 3) protocol_fail("CAS latency neither 2 nor 3");
          mode_loaded  = 1'b1;
          initialized  = 1'b1;
          mode_set     = $realtime;
        end
        3'b110: begin
          beat_data.delete();
          beat_valid.delete();
        end
        default: ;
      endcase
    end
  end

  // the beat before holds for tOH, the next one is valid tAC after the edge
  always @(posedge sdram_clk) begin
    #(CLOCK_DELAY + T_OH);
    dq_out = ~dq_out;
    #(T_AC - T_OH);
    dq_out   = next_data;
    dq_drive = next_valid;
    if (trace && next_valid) $display("%t sdram drives %h", $realtime, next_data);
  end

endmodule
