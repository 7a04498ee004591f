  // board reset pulses, each a delay after the clk_sdram edge that put an
  // ACTIVE on the sdram pins and a width
  typedef struct {
    realtime offset;
    realtime width;
  } pulse_s;

  pulse_s fetch_pulses [$] = '{'{2.0, 6.8}, '{4.5, 12.4}, '{7.0, 19.2}};
  pulse_s read_pulses [$]  = '{'{2.5, 7.4}, '{6.0, 16.3}};

  localparam int          PULSE_RUN_KEYS   = 2000;
  localparam int          PULSE_CHECK_KEYS = 300;
  localparam int          PULSE_RATE       = 20;
  localparam logic [12:0] KEY_FIRST_ROW    = KEY_WORDS[23:11];
  localparam logic [12:0] KEY_LAST_ROW     = RESULT_WORDS[23:11] - 13'd1;
  localparam logic [23:0] PULSE_READ_WORD  = 24'h7FF012;

  key_t     pulse_keys [$];
  fib_image pulse_image;
  bit       pulse_reloaded;

  // The keys and the words read by the host go straight into the sdram
  // model, because 24,000 host writes would take about 10 ms.
  function automatic logic [23:0] model_location(logic [23:0] address);
    return sdram.location(int'(address[3:2]), address[23:11], {address[10:4], address[1:0]});
  endfunction

  function automatic void model_write(logic [23:0] address, logic [31:0] word);
    sdram.memory[model_location(address)] = word;
  endfunction

  function automatic logic [31:0] model_read(logic [23:0] address);
    return sdram.memory.exists(model_location(address)) ? sdram.memory[model_location(address)] : 32'h0;
  endfunction

  function automatic void load_pulse_keys();
    key_t key;
    pulse_keys.delete();
    for (int index = 0; index < PULSE_RUN_KEYS; index++) begin
      key       = '0;
      key.ipv6  = random.chance(30);
      key.dst   = random_destination(key.ipv6);
      key.src   = key.ipv6 ? {random.next(), random.next()} : {32'(random.next()), 96'h0};
      key.proto = random.chance(50) ? 8'd6 : 8'd17;
      key.sport = 16'(random.next());
      key.dport = 16'(random.next());
      key.seq   = 32'(index) ^ 32'h00C0_0000;
      for (int word = 0; word < 12; word++) model_write(KEY_WORDS + 24'(12 * index + word), key[383 - 32 * word -: 32]);
      key.source = SRC_REPLAY;
      key.tag    = 32'(index);
      pulse_keys.push_back(key);
    end
  endfunction

  // ACTIVE at the pins in a row range, seen just after the clk_sdram edge
  // that launched it
  task automatic wait_active(logic [12:0] first_row, logic [12:0] last_row, realtime limit, output realtime launch,
                             output bit found);
    realtime start = $realtime;
    found = 1'b0;
    while (!found && $realtime - start < limit) begin
      @(posedge dut.clk_sdram);
      launch = $realtime;
      #0.2;
      found = sdram_cke && !sdram_cs_n && !sdram_ras_n && sdram_cas_n && sdram_we_n
              && sdram_addr >= first_row && sdram_addr <= last_row;
    end
  endtask

  task automatic pulse_pin(string check, pulse_s pulse, realtime launch, string what);
    int resets_before = core_resets;
    mark_in_flight(4'hF);
    tx_disturbed = 1'b1;
    #(launch + pulse.offset - $realtime);
    reset_n = 1'b0;
    #(pulse.width);
    reset_n = 1'b1;
    note(check, $sformatf("board reset pin low %0.1f ns from %0.1f ns after the ACTIVE of %s at %0.3f us", pulse.width,
                          pulse.offset, what, launch / 1000.0));
    wait_us(1);
    void'(verify(check, core_resets - resets_before == 1,
                 $sformatf("a pin pulse of %0.1f ns asserted the core reset %0d times", pulse.width,
                           core_resets - resets_before)));
  endtask

  // the model restarts from its reset image, the sdram is ready again and
  // the table clear has ended
  task automatic restart_after_pulse(string check);
    logic [31:0] value;
    realtime     start;
    device = new();
    device.commit_window = 1;
    pulse_reloaded = 1'b0;
    data_known = 1'b0;
    for (int pipe = 0; pipe < 4; pipe++) gen_armed[pipe] = 1'b0;
    seq_restart = '{default: 1'b1};
    replay_expected.delete();
    replay_results.delete();

    start = $realtime;
    while (!dut.rst_core_n && $realtime - start < 100us) wait_us(0.1);
    void'(verify(check, dut.rst_core_n, "the core reset is still asserted 100 us after the pin pulse"));
    wait_us(2);
    tx_disturbed = 1'b0;
    reg_read(REG_RPL_STATUS, value);
    void'(verify(check, value == 32'h0, $sformatf("RPL_STATUS reads %h after the reset", value)));
    reg_read(REG_RPL_DONE, value);
    void'(verify(check, value == 32'h0, $sformatf("RPL_DONE reads %0d after the reset", value)));
    reg_read(REG_SDR_ADDR, value);
    void'(verify(check, value == 32'h0, $sformatf("SDR_ADDR reads %h after the reset", value)));
    wait_sdram_ready(check);

    start = $realtime;
    do begin
      wait_us(20);
      reg_read(REG_MGR_STATUS, value);
    end while (value[1] && $realtime - start < 2ms);
    void'(verify(check, !value[1], $sformatf("the table clear has not ended 2 ms after the reset, MGR_STATUS %h", value)));
    cycles(8);
    end_clear();
  endtask

  task automatic reload_image(string check);
    command_s commands [$];
    bit       ok;
    fib_image_commands(device.shadow_image(), pulse_image, commands);
    foreach (commands[index]) stage(commands[index]);
    commit(check, ok);
    pulse_reloaded = 1'b1;
    note(check, $sformatf("image reloaded with %0d commands", commands.size() + 1));
  endtask

  // a run left hung by a pulse is ended by a board reset of 2 us
  task automatic end_hung_run(string check);
    logic [31:0] value;
    reg_read(REG_RPL_STATUS, value);
    if (value[0]) begin
      note(check, "a run after a pulse is still active, a board reset of 2 us ends it");
      mark_in_flight(4'hF);
      reset_n = 1'b0;
      wait_us(2);
      reset_n = 1'b1;
      restart_after_pulse(check);
      pulse_reloaded = 1'b0;
    end
  endtask

  // the phases after these find the image as it was, whatever failed
  task automatic end_pulse_phase(string check);
    end_hung_run(check);
    if (!pulse_reloaded) reload_image(check);
    if (present[UNIT_PORTS]) begin
      wait_ports_up(check, 4'hF, 3ms);
      wait_us(5);
      lossy = '{default: 1'b0};
    end
    lookup_check = "lookup_results";
  endtask

  // A run of count keys from key 0, whose keys, results at the core output
  // and result units must all be right. The units are marked beforehand, so
  // that a unit left from an earlier run does not pass.
  task automatic pulse_replay(string check, int count);
    logic [31:0]  value;
    logic [127:0] record;
    realtime      start;
    int           wrong = 0;
    string        first = "";
    int           ends [2] = '{0, count - 1};

    for (int index = 0; index < count; index++)
      for (int word = 0; word < 4; word++) model_write(RESULT_WORDS + 24'(4 * index + word), 32'hC0FF_EE00);
    replay_expected.delete();
    replay_results.delete();
    for (int index = 0; index < count; index++) replay_expected.push_back(pulse_keys[index]);
    replay_check  = check;
    result_checks = '{check};
    replay_takes.delete();
    reg_write(REG_RPL_COUNT, 32'(count));
    reg_write(REG_RPL_RATE, 32'(PULSE_RATE));
    reg_write(REG_RPL_CONTROL, 32'h1);

    // a hung run shows as running with no key taken
    start = $realtime;
    do begin
      wait_us(10);
      reg_read(REG_RPL_STATUS, value);
    end while ((value[0] || value[1]) && $realtime - start < 20 * count * 20ns + 200us);
    void'(verify(check, !value[0] && !value[1] && !value[3],
                 $sformatf("RPL_STATUS %h %0.0f us after the start of %0d keys, %0d taken", value,
                           ($realtime - start) / 1000.0, count, replay_takes.size())));
    reg_read(REG_RPL_DONE, value);
    void'(verify(check, value == 32'(count), $sformatf("RPL_DONE %0d of %0d", value, count)));
    reg_read(REG_RPL_LOST, value);
    void'(verify(check, value == 0, $sformatf("RPL_LOST %0d", value)));
    void'(verify(check, replay_expected.size() == 0,
                 $sformatf("%0d loaded keys never reached a pipe", replay_expected.size())));
    cycles(L + 40);
    result_checks.delete();
    replay_check = "replay";
    if (replay_takes.size() == count) check_replay_grid(check, count, PULSE_RATE, 1);

    for (int index = 0; index < count; index++) begin
      for (int word = 0; word < 4; word++) record[127 - 32 * word -: 32] = model_read(RESULT_WORDS + 24'(4 * index + word));
      if (!replay_results.exists(index) || record != replay_results[index]) begin
        wrong++;
        if (first == "") first = $sformatf("result unit of key %0d holds %h, the result was %h", index, record,
                                           replay_results.exists(index) ? replay_results[index] : 128'h0);
      end
    end
    void'(verify(check, wrong == 0, $sformatf("%0d of %0d result units wrong, first: %s", wrong, count, first)));

    // the first and the last unit through the host window as well
    foreach (ends[position]) begin
      int index = ends[position];
      read_record(check, RESULT_WORDS + 24'(4 * index), record);
      void'(verify(check, replay_results.exists(index) && record == replay_results[index],
                   $sformatf("result unit of key %0d reads %h through SDR_RDATA", index, record)));
    end
  endtask

  // replay runs cut by a short board reset just after the ACTIVE of a key fetch
  task automatic reset_pulse_fetch_phase();
    string       check = "reset_pulse_fetch";
    realtime     launch;
    bit          found;
    realtime     start;

    if (pulse_image == null) pulse_image = device.active_image().copy();
    pulse_reloaded = 1'b1;
    lookup_check = check;
    wait_sdram_ready(check);
    load_pulse_keys();
    foreach (fetch_pulses[trial]) begin
      end_hung_run(check);
      replay_expected.delete();
      foreach (pulse_keys[index]) replay_expected.push_back(pulse_keys[index]);
      replay_check = check;
      replay_takes.delete();
      reg_write(REG_RPL_COUNT, 32'(PULSE_RUN_KEYS));
      reg_write(REG_RPL_RATE, 32'(PULSE_RATE));
      reg_write(REG_RPL_CONTROL, 32'h1);
      usb.drain();

      // the fetch some keys into the run
      start = $realtime;
      while (replay_takes.size() < 12 + 5 * trial && $realtime - start < 200us) @(negedge dut.clk_core);
      if (replay_takes.size() < 12 + 5 * trial) begin
        fail(check, $sformatf("only %0d keys taken 200 us after the start of the run", replay_takes.size()));
        break;
      end
      wait_active(KEY_FIRST_ROW, KEY_LAST_ROW, 5us, launch, found);
      if (!found) begin
        fail(check, "no ACTIVE of a key row within 5 us in a running replay");
        break;
      end
      pulse_pin(check, fetch_pulses[trial], launch, $sformatf("a key fetch (row %h, %0d keys taken)", sdram_addr,
                                                            replay_takes.size()));
      restart_after_pulse(check);
      if (trial == fetch_pulses.size() - 1) reload_image(check);
      pulse_replay(check, PULSE_CHECK_KEYS);
    end
    end_pulse_phase(check);
  endtask

  // host reads cut by a short board reset just after their ACTIVE, then host
  // reads and a replay run
  task automatic reset_pulse_read_phase();
    string       check = "reset_pulse_read";
    realtime     launch;
    bit          found;
    logic [31:0] value;
    logic [23:0] address;
    int          wrong;

    if (pulse_image == null) pulse_image = device.active_image().copy();
    pulse_reloaded = 1'b1;
    lookup_check = check;
    wait_sdram_ready(check);
    if (pulse_keys.size() == 0) load_pulse_keys();
    for (int word = 0; word < 16; word++) model_write(PULSE_READ_WORD + 24'(word), 32'h5EED_0000 + 32'(word));
    foreach (read_pulses[trial]) begin
      reg_write(REG_SDR_ADDR, 32'(PULSE_READ_WORD));
      reg_write(REG_SDR_CMD, 32'h1);
      usb.drain();
      wait_active(PULSE_READ_WORD[23:11], PULSE_READ_WORD[23:11], 20us, launch, found);
      if (!found) begin
        fail(check, $sformatf("no ACTIVE of row %h within 20 us of a host read", PULSE_READ_WORD[23:11]));
        break;
      end
      pulse_pin(check, read_pulses[trial], launch, $sformatf("a host read of word %h", PULSE_READ_WORD));
      restart_after_pulse(check);

      // every read returns its own word, none the word of the read that was cut
      wrong = 0;
      for (int step = 0; step < 8; step++) begin
        address = PULSE_READ_WORD + 24'(2 * step + 1);
        sdram_access(check, 1'b0, address, 32'h0, value);
        if (value != model_read(address)) begin
          wrong++;
          fail(check, $sformatf("host read %0d of word %h after the reset returned %h, the word holds %h", step,
                                address, value, model_read(address)));
        end
      end
      if (wrong == 0) pass(check);
      reg_read(REG_SDR_ADDR, value);
      void'(verify(check, value == 32'(PULSE_READ_WORD + 24'd16), $sformatf("SDR_ADDR reads %h after 8 reads", value)));

      if (trial == read_pulses.size() - 1) reload_image(check);
      pulse_replay(check, PULSE_CHECK_KEYS);
    end
    end_pulse_phase(check);
  endtask
