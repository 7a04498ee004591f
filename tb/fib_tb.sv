module fib_tb #(
  parameter bit CORE_PRESENT    = 1'b0,
  parameter bit PORTS_PRESENT   = 1'b0,
  parameter bit TEST_PRESENT    = 1'b0,
  parameter bit CAPTURE_PRESENT = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  import fib_pkg::*;
  import fib_model_pkg::*;
  import fib_tb_pkg::*;

  localparam int L = LOOKUP_LATENCY;
  localparam int RATE_SKEW = 32;

  // line-rate phase: 64-byte frames, 2.5 M replay keys/s at 50 MHz, receive
  // clocks within 100 ppm, the oscillator 37 ppm off
  localparam int  RATE_LENGTH  = 64;
  localparam real LINE_MPPS    = 125.0 / real'(RATE_LENGTH + PREAMBLE + GAP);
  localparam int  KEY_SPACING  = 20;
  localparam real RX_PPM_LIMIT = 100.0;
  localparam real TX_PPM       = 37.0;

  bit present [UNITS] = '{1'b1, CORE_PRESENT, PORTS_PRESENT, TEST_PRESENT, CAPTURE_PRESENT};

  // run length, set by plusargs
  int    frames_per_port  = 40;
  int    generator_cycles = 20000;
  int    flap_flows       = 32;
  int    oversub_frames   = 30;
  int    capture_frames   = 8;
  int    sdram_reset_delay = 0;
  int    replay_keys      = 16;
  int    rate_us          = 100;
  int    seed             = 1;
  int    time_limit_ms    = 60;
  string checks_file      = "tb/checks.txt";

  // with +pins_only the key and result streams inside the design are not
  // read (the synthesized netlist has none). Frame results then come from the
  // model and the generator's key count from GEN_COUNT
  bit    pins_only        = 1'b0;

  // board oscillator, off nominal by a fixed offset
  real     osc_ppm   = 37.0;
  logic    clk_osc   = 1'b0;
  logic    reset_n   = 1'b0;
  realtime osc_ideal = 0;

  initial begin
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    forever begin
      osc_ideal += 20.0 * (1.0 + osc_ppm * 1.0e-6);
      #(osc_ideal - $realtime);
      clk_osc = !clk_osc;
    end
  end

  // pins
  logic [7:0]  led;
  wire         usb_clkout;
  wire  [7:0]  usb_data;
  wire         usb_rxf_n;
  wire         usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;
  wire  [3:0]  rgmii_rxc;
  wire  [3:0]  rgmii_rx_ctl;
  wire  [15:0] rgmii_rxd;
  wire  [3:0]  rgmii_txc;
  wire  [3:0]  rgmii_tx_ctl;
  wire  [15:0] rgmii_txd;
  wire  [3:0]  phy_reset_n;
  logic [3:0]  phy_int_n = 4'hF;
  wire         mdc;
  wire         mdio;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_addr;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  fib_top #(
    .CORE_PRESENT    (CORE_PRESENT),
    .PORTS_PRESENT   (PORTS_PRESENT),
    .TEST_PRESENT    (TEST_PRESENT),
    .CAPTURE_PRESENT (CAPTURE_PRESENT)
  ) dut (
    .clk_osc      (clk_osc),
    .reset_n      (reset_n),
    .led          (led),
    .usb_clkout   (usb_clkout),
    .usb_data     (usb_data),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_reset_n  (phy_reset_n),
    .phy_int_n    (phy_int_n),
    .mdc          (mdc),
    .mdio         (mdio),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_addr   (sdram_addr),
    .sdram_dq     (sdram_dq),
    .sdram_dqm    (sdram_dqm)
  );

  usb_host_model #(.PPM(-35.0)) usb (
    .usb_clkout (usb_clkout),
    .usb_data   (usb_data),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n)
  );

  // every phy on its own clock
  localparam real PHY_PPM [4] = '{60.0, -80.0, 95.0, -20.0};

  for (genvar port = 0; port < 4; port++) begin : phy
    rgmii_phy_model #(.PORT(port), .PPM(PHY_PPM[port])) model (
      .phy_reset_n (phy_reset_n[port]),
      .rxc         (rgmii_rxc[port]),
      .rx_ctl      (rgmii_rx_ctl[port]),
      .rxd         (rgmii_rxd[4 * port +: 4]),
      .txc         (rgmii_txc[port]),
      .tx_ctl      (rgmii_tx_ctl[port]),
      .txd         (rgmii_txd[4 * port +: 4]),
      .mdc         (mdc),
      .mdio        (mdio)
    );
  end

  sdram_model sdram (
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_addr  (sdram_addr),
    .sdram_dq    (sdram_dq),
    .sdram_dqm   (sdram_dqm)
  );

  // check list, with the units each check needs
  function automatic int unit_index(string name);
    case (name)
      "host":    return UNIT_HOST;
      "core":    return UNIT_CORE;
      "ports":   return UNIT_PORTS;
      "test":    return UNIT_TEST;
      "capture": return UNIT_CAPTURE;
      default:   return -1;
    endcase
  endfunction

  task automatic load_checks();
    int    file;
    string line;
    string name;
    string units;
    string token;
    string missing;
    file = $fopen(checks_file, "r");
    if (file == 0) begin
      fail("testbench", {"cannot open ", checks_file});
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %s", name, units) != 2) continue;
      if (units == "icarus") continue;
      declare(name);
      missing = "";
      token   = "";
      for (int i = 0; i <= units.len(); i++) begin
        if (i == units.len() || units[i] == ",") begin
          if (unit_index(token) < 0) fail("testbench", {"unknown unit ", token, " in ", checks_file});
          else if (!present[unit_index(token)])
            missing = missing == "" ? unit_name(unit_index(token)) : {missing, " and the ", unit_name(unit_index(token))};
          token = "";
        end else begin
          token = {token, units.substr(i, i)};
        end
      end
      if (missing != "") not_run(name, {"needs the ", missing, ", not built"});
    end
    $fclose(file);
  endtask

  function automatic bit runs(string name);
    declare(name);
    return check_table[name].reason == "";
  endfunction

  // register access over the bridge
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    usb.write_register(address, data);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit ok;
    usb.read_register(address, data, ok);
    if (!ok) fail("host_registers", $sformatf("read of 0x%04h got no reply", address));
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge dut.clk_core);
    @(negedge dut.clk_core);
  endtask

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  // reference model and scoreboard
  fib_device    device;
  fib_builder   builder;
  random_source random;
  longint       cycle = 0;

  typedef struct {
    key_t     key;
    longint   cycle;
    bit       epoch;
    bit [7:0] stamp;
    int       frame;
  } flight_s;

  typedef struct {
    flight_s entry;
    result_t res;
    int      pipe;
  } held_s;

  flight_s  flight [4][$];
  held_s    held [$];
  bit       change_open  = 1'b0;
  longint   change_start = 0;
  longint   change_end   = 0;
  fib_image prior [2];
  fib_image steps [$];

  // a reset phase takes the result mismatches that its reset causes
  string    lookup_check = "lookup_results";
  string    result_checks [$];

  longint   results_total  = 0;
  bit       ecc_counting = 1'b0;
  longint   ecc_corrected_expected = 0;
  longint   ecc_uncorrectable_expected = 0;
  int       ecc_last_level = 0;
  int       ecc_last_address = 0;

  function automatic bit result_matches(fib_image image, key_t key, result_t res, output lookup_s outcome);
    outcome = fib_lookup(image, key);
    if (res.reason != outcome.reason) return 0;
    if (res.ecc_corrected != outcome.ecc_corrected) return 0;
    if (outcome.reason == REASON_NONE || outcome.reason == REASON_GROUP_DOWN)
      if (int'(res.group) != outcome.group) return 0;
    if (outcome.forwarded)
      if (int'(res.member) != outcome.member || int'(res.slot) != outcome.slot || int'(res.port) != outcome.port
          || res.hash != outcome.hash) return 0;
    return 1;
  endfunction

  function automatic void check_frame_egress(tb_frame frame);
    if (frame.egress_count == 0 || !frame.result_seen) return;
    void'(verify("port_egress", frame.allowed_ports[frame.egress_port],
                 $sformatf("frame %0d from port %0d left on port %0d, its result allows ports %b%s",
                           frame.id, frame.ingress, frame.egress_port, frame.allowed_ports,
                           frame.drop_allowed ? " or a drop" : "")));
  endfunction

  // a result during a table change may show the image before or after it
  function automatic void check_result(int pipe, flight_s entry, result_t res, bit in_change);
    lookup_s  outcome;
    lookup_s  first;
    bit       matched = 1'b0;
    int       candidates = 0;
    fib_image image;
    fib_image used;
    walk_s    walk;
    tb_frame  frame;
    bit       collided;
    int       step_count;
    int       step;

    if (res.seq == entry.key.seq && res.tag == entry.key.tag && res.source == entry.key.source
        && res.ipv6 == entry.key.ipv6 && res.epoch == entry.epoch && res.stamp == entry.stamp)
      pass("lookup_results");
    else
      fail("lookup_results",
           $sformatf("pipe %0d cycle %0d %s: carried fields seq %0d tag %h source %0d ipv6 %0d epoch %0d stamp %0d, key had %0d %h %0d %0d %0d %0d",
                     pipe, entry.cycle, key_text(entry.key), res.seq, res.tag, res.source, res.ipv6, res.epoch,
                     res.stamp, entry.key.seq, entry.key.tag, entry.key.source, entry.key.ipv6, entry.epoch,
                     entry.stamp));

    collided = in_change && prior[entry.epoch] != null && collision.exists(entry.cycle * 4 + pipe);
    if (collision.exists(entry.cycle * 4 + pipe)) collision.delete(entry.cycle * 4 + pipe);

    // the image after the change, before it, and any step in between
    step_count = steps.size() / 2;
    for (int candidate = 0; candidate < 2 + step_count && !matched; candidate++) begin
      if (candidate == 0) begin
        if (collided) continue;
        if (in_change && entry.cycle < change_start - L - 2) continue;
        image = device.bank[entry.epoch];
      end else if (candidate == 1) begin
        if (!in_change || entry.cycle >= change_end || prior[entry.epoch] == null) continue;
        image = prior[entry.epoch];
      end else begin
        if (!in_change) continue;
        step = 2 * (candidate - 2) + (entry.epoch ? 1 : 0);
        image = steps[step];
      end
      candidates++;
      if (result_matches(image, entry.key, res, outcome)) begin
        matched = 1'b1;
        used    = image;
      end
      if (candidates == 1) first = outcome;
    end

    results_total++;
    if (!matched && clean(lookup_check)) begin
      walk = fib_walk(device.bank[entry.epoch], entry.key);
      $display("%t model state at the first mismatch: epoch %0d, %0d candidates, %0d steps, roots %h %h / %h %h",
               $realtime, device.epoch, candidates, step_count, device.bank[0].root[0], device.bank[0].root[1],
               device.bank[1].root[0], device.bank[1].root[1]);
      $display("     walk: %0d levels read, result index %0d, word %h, hit %0d; image A says %s", walk.levels_read,
               walk.result_index, walk.result_index >= 0 ? device.bank[entry.epoch].result[walk.result_index] : 18'h0,
               walk.hit, image_a == null ? "-" : lookup_text(fib_lookup(image_a, entry.key)));
    end
    if (!matched)
      fail(lookup_check,
           $sformatf("pipe %0d cycle %0d epoch %0d %s: got reason %0d group %0d member %0d slot %0d port %0d hash %h ecc %0d, model %s hash %h ecc %0d",
                     pipe, entry.cycle, entry.epoch, key_text(entry.key), res.reason, res.group, res.member, res.slot,
                     res.port, res.hash, res.ecc_corrected, lookup_text(first), first.hash, first.ecc_corrected));
    else
      pass(lookup_check);
    if (collided && matched)
      pass("state_write_collision");
    else if (collided)
      fail("state_write_collision",
           $sformatf("pipe %0d cycle %0d %s read the live word in the cycle of its write and did not see the old word",
                     pipe, entry.cycle, key_text(entry.key)));
    foreach (result_checks[index])
      if (matched)
        pass(result_checks[index]);
      else
        fail(result_checks[index], $sformatf("pipe %0d cycle %0d %s differs from the model", pipe, entry.cycle,
                                             key_text(entry.key)));

    if (ecc_counting && matched) begin
      walk = fib_walk(used, entry.key);
      ecc_corrected_expected     += walk.corrected_count;
      ecc_uncorrectable_expected += walk.uncorrectable_count;
      if (walk.ecc_uncorrectable) begin
        ecc_last_level   = walk.last_error_level;
        ecc_last_address = walk.last_error_address;
      end
    end

    if (entry.frame >= 0 && frames.exists(entry.frame)) begin
      frame = frames[entry.frame];
      frame.result_seen   = 1'b1;
      frame.result_member = matched && res.reason == REASON_NONE ? int'(res.member) : -1;
      if (matched ? res.reason == REASON_NONE : first.forwarded)
        frame.allowed_ports[matched ? int'(res.port) : first.port] = 1'b1;
      else
        frame.drop_allowed = 1'b1;
      check_frame_egress(frame);
    end
  endfunction

  task automatic begin_change();
    @(negedge dut.clk_core);
    prior[0]    = device.bank[0].copy();
    prior[1]    = device.bank[1].copy();
    change_start = cycle;
    change_open  = 1'b1;
  endtask

  // every key that entered before the change was confirmed has left
  task automatic end_change();
    @(negedge dut.clk_core);
    change_end = cycle + 16;
    cycles(L + 24);
    check_live_writes();
    foreach (held[index]) check_result(held[index].pipe, held[index].entry, held[index].res, 1'b1);
    held.delete();
    steps.delete();
    change_open = 1'b0;
    prior[0]   = null;
    prior[1]   = null;
  endtask

  // the live words written during a change follow the masks the model went
  // through for them, in order, and each word written ends at its final mask
  int live_checked = 0;
  bit live_trace = 1'b0;

  function automatic bit live_mask(int state, int bank, int group, output bit [63:0] mask);
    if (state < 0) begin
      if (prior[bank] == null) return 1'b0;
      mask = prior[bank].live[group];
    end else if (state < steps.size() / 2) begin
      mask = steps[2 * state + bank].live[group];
    end else begin
      mask = device.bank[bank].live[group];
    end
    return 1'b1;
  endfunction

  function automatic void check_live_writes();
    string       live_check = result_checks.size() != 0 ? result_checks[$] : "lookup_results";
    int          bank;
    int          group;
    int          last_state [int];
    int          state;
    int          states = steps.size() / 2 + 1;
    bit [63:0]   mask;
    logic [63:0] final_word [int];
    for (int index = live_checked; index < live_writes.size(); index++) begin
      if (live_writes[index].cycle < change_start) continue;
      bank  = int'(live_writes[index].address[8]);
      group = int'(live_writes[index].address[7:0]);
      if (!last_state.exists(int'(live_writes[index].address))) last_state[int'(live_writes[index].address)] = -1;
      state = last_state[int'(live_writes[index].address)];
      while (state < states && !(live_mask(state, bank, group, mask) && mask == live_writes[index].data)) state++;
      if (state == states) begin
        fail(live_check, $sformatf("cycle %0d live word of bank %0d group %0d written as %h, no later model state has it",
                                         live_writes[index].cycle, bank, group, live_writes[index].data));
        state = last_state[int'(live_writes[index].address)];
      end else begin
        pass(live_check);
      end
      last_state[int'(live_writes[index].address)] = state;
      final_word[int'(live_writes[index].address)] = live_writes[index].data;
      if (live_trace && group == STORM_GROUP)
        $display("%t live write cycle %0d bank %0d group %0d %h, model state %0d of %0d", $realtime,
                 live_writes[index].cycle, bank, group, live_writes[index].data, state, states);
    end
    foreach (final_word[address]) begin
      bank  = address >> 8;
      group = address & 255;
      void'(verify(live_check, final_word[address] == device.bank[bank].live[group],
                   $sformatf("live word of bank %0d group %0d ends as %h, the model as %h", bank, group,
                             final_word[address], device.bank[bank].live[group])));
    end
    live_checked = live_writes.size();
  endfunction

  function automatic void take_step();
    steps.push_back(device.bank[0].copy());
    steps.push_back(device.bank[1].copy());
  endfunction

  // a change of several commands, each one a state the lookups may see
  task automatic stage_step(command_s command);
    stage(command);
    take_step();
  endtask

  // the copy-back of a commit, then each command held behind it as its own step
  function automatic void complete_commit_in_steps();
    command_s waiting [$] = device.held;
    device.held.delete();
    device.commit_done();
    take_step();
    foreach (waiting[index]) begin
      device.stage(waiting[index].table_id, waiting[index].level, waiting[index].address, waiting[index].data);
      take_step();
    end
  endfunction

  // frames and their bookkeeping
  tb_frame frames [int];
  int      next_frame_id = 1;
  int      pending [4][$];
  longint  last_seq [4] = '{-1, -1, -1, -1};
  bit      seq_restart [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int      last_egress_id [4][4];
  bit      tx_disturbed = 1'b0;
  int      truncated_frames = 0;
  longint  wire_bytes [4];
  realtime wire_first [4];
  realtime wire_last [4];

  // frame starts at the pins during the line-rate phase. A frame on the
  // receive pins starts where RX_CTL rises at a rising RXC edge
  bit      rate_watch = 1'b0;
  int      rate_first_id = 0;
  longint  rx_edges [4];
  longint  rx_start_edge [4];
  int      rx_starts [4];
  int      rx_spacing_errors [4];
  string   rx_spacing_error [4];
  realtime rx_first [4];
  realtime rx_last [4];
  int      tx_starts [4];
  int      tx_back_to_back [4];
  realtime tx_first [4];
  realtime tx_last [4];
  realtime tx_transit_min [4];
  realtime tx_transit_max [4];

  for (genvar port = 0; port < 4; port++) begin : rx_pins
    logic previous = 1'b0;

    always @(posedge rgmii_rxc[port]) begin
      rx_edges[port]++;
      if (rate_watch && rgmii_rx_ctl[port] && !previous) begin
        if (rx_starts[port] == 0) begin
          rx_first[port] = $realtime;
        end else if (rx_edges[port] - rx_start_edge[port] != longint'(RATE_LENGTH + PREAMBLE + GAP)) begin
          if (rx_spacing_errors[port] == 0)
            rx_spacing_error[port] = $sformatf("port %0d frame %0d started %0d receive cycles after the one before at %t",
                                               port, rx_starts[port], rx_edges[port] - rx_start_edge[port], $realtime);
          rx_spacing_errors[port]++;
        end
        rx_start_edge[port] = rx_edges[port];
        rx_last[port]       = $realtime;
        rx_starts[port]++;
      end
      previous = rgmii_rx_ctl[port];
    end
  end

  function automatic bit same_flow_key(key_t seen, key_t sent);
    key_t a = seen;
    key_t b = sent;
    a.seq = '0;
    b.seq = '0;
    return a == b;
  endfunction

  function automatic void port_key_in(int port, key_t key, ref flight_s entry);
    int      found = -1;
    tb_frame frame;
    foreach (pending[port][index])
      if (same_flow_key(key, frames[pending[port][index]].key)) begin
        found = index;
        break;
      end
    if (found < 0) begin
      fail("port_keys", $sformatf("port %0d key %s dport %0d length %0d matches no frame sent", port, key_text(key),
                                  key.dport, key.length));
      return;
    end
    for (int index = 0; index < found; index++) begin
      frame = frames[pending[port][0]];
      if (!frame.may_be_lost && !frame.may_miss_ingress)
        fail("port_keys", $sformatf("frame %0d of port %0d gave no key, the next frame's key came first", frame.id, port));
      void'(pending[port].pop_front());
    end
    frame = frames[pending[port].pop_front()];
    frame.key_seen = 1'b1;
    frame.key.seq  = key.seq;
    entry.frame    = frame.id;
    // a frame lost after the receive side took it still used its number
    if (seq_restart[port])
      void'(verify("port_keys", key.seq == 0 || last_seq[port] < 0 || frame.may_be_lost,
                   $sformatf("port %0d first key after a receive reset has seq %0d", port, key.seq)));
    else
      void'(verify("port_keys", longint'(key.seq) > last_seq[port] && longint'(key.seq) <= last_seq[port] + 1 + found,
                   $sformatf("port %0d key seq %0d follows %0d with %0d frames lost between", port, key.seq,
                             last_seq[port], found)));
    seq_restart[port] = 1'b0;
    last_seq[port]    = longint'(key.seq);
  endfunction

  // generator sequence as the tap sees it
  bit        gen_armed [4];
  bit [31:0] gen_seed = '0;
  int        gen_mode = 0;
  bit [63:0] gen_state [4];
  longint    gen_taken [4];
  longint    gen_first [4];
  longint    gen_last [4];
  longint    gen_tag_offset = 0;
  bit        gen_tag_known = 1'b0;
  longint    gen_idle_cycles = 0;

  function automatic void generator_key_in(int pipe, key_t key);
    key_t expected;
    if (gen_armed[pipe]) begin
      gen_armed[pipe] = 1'b0;
      gen_state[pipe] = generator_start(gen_seed, pipe);
      gen_taken[pipe] = 0;
      gen_first[pipe] = cycle;
    end
    expected = generator_key(gen_state[pipe], gen_mode, 32'(gen_taken[pipe]), key.tag);
    if (!gen_tag_known) begin
      gen_tag_offset = longint'(dut.cycle_count[31:0]) - longint'(key.tag);
      gen_tag_known  = 1'b1;
      note("generator_keys", $sformatf("first key's tag is the core cycle counter minus %0d", gen_tag_offset));
    end
    if (key == expected)
      pass("generator_keys");
    else
      fail("generator_keys",
           $sformatf("pipe %0d key %0d: %s proto %0d ports %0d/%0d ipv6 %0d seq %0d, expected %s proto %0d ports %0d/%0d ipv6 %0d seq %0d",
                     pipe, gen_taken[pipe], key_text(key), key.proto, key.sport, key.dport, key.ipv6, key.seq,
                     key_text(expected), expected.proto, expected.sport, expected.dport, expected.ipv6, expected.seq));
    if (longint'(dut.cycle_count[31:0]) - longint'(key.tag) == gen_tag_offset)
      pass("generator_keys");
    else
      fail("generator_keys", $sformatf("pipe %0d key %0d tag %h with cycle counter %h", pipe, gen_taken[pipe], key.tag,
                                       dut.cycle_count[31:0]));
    if (gen_last[pipe] >= 0 && cycle - gen_last[pipe] > 1) gen_idle_cycles += cycle - gen_last[pipe] - 1;
    gen_last[pipe]  = cycle;
    gen_state[pipe] = xorshift64(gen_state[pipe]);
    gen_taken[pipe]++;
  endfunction

  // live-table writes and group reads inside the core (tb/core_probe.sv,
  // bound only when the core is built), to find reads that meet a write to
  // their address at one edge
  typedef struct {
    longint      cycle;
    logic [8:0]  address;
    logic [63:0] data;
  } live_write_s;

  bit          collision [longint];
  live_write_s live_writes [$];
  int          collisions_seen = 0;

  // capture records and replay keys as the taps see them
  bit           capture_on = 1'b0;
  logic [127:0] captured [$];
  longint       captured_cycle [$];
  logic [127:0] replay_results [int];

  // The capture intake's holding registers, stepped with the results, give
  // the order in which port records take their ring slots: a pipe whose next
  // result is arriving goes first, the others in turn from the pipe after the
  // last one served. The model assumes the queue to the controller never
  // fills, which every capture check of this bench also requires.
  bit           intake_valid [4];
  bit           intake_replay [4];
  logic [127:0] intake_record [4];
  logic [1:0]   intake_turn = '0;
  logic [127:0] ring_expected [$];

  function automatic void intake_step(bit clear);
    bit [3:0]   wanted;
    bit [3:0]   urgent;
    bit         drain;
    logic [1:0] drained;
    if (clear) begin
      intake_valid = '{default: 1'b0};
      intake_turn  = '0;
      return;
    end

    for (int pipe = 0; pipe < 4; pipe++) begin
      wanted[pipe] = dut.res_valid[pipe] && (capture_on && dut.res[pipe].source <= 3'd3
                                             || dut.res[pipe].source == SRC_REPLAY);
      urgent[pipe] = intake_valid[pipe] && wanted[pipe];
    end

    drain   = 1'b0;
    drained = '0;
    if (urgent != '0) begin
      drain = 1'b1;
      for (int pipe = 3; pipe >= 0; pipe--)
        if (urgent[pipe]) drained = 2'(pipe);
    end else begin
      for (int step = 3; step >= 0; step--)
        if (intake_valid[2'(intake_turn + 2'(step))]) begin
          drain   = 1'b1;
          drained = 2'(intake_turn + 2'(step));
        end
    end

    if (drain) begin
      if (!intake_replay[drained]) ring_expected.push_back(intake_record[drained]);
      intake_valid[drained] = 1'b0;
      intake_turn = drained + 1'b1;
    end

    for (int pipe = 0; pipe < 4; pipe++)
      if (wanted[pipe] && !intake_valid[pipe]) begin
        intake_valid[pipe]  = 1'b1;
        intake_replay[pipe] = dut.res[pipe].source == SRC_REPLAY;
        intake_record[pipe] = result_record(dut.res[pipe], dut.cycle_count[31:0]);
      end
  endfunction
  key_t         replay_expected [$];
  string        replay_check = "replay";
  longint       replay_first = -1;
  longint       replay_last = -1;
  int           replay_taken = 0;
  int           replay_rate = 20;
  realtime      replay_first_time;
  realtime      replay_last_time;
  longint       replay_late_min;
  longint       replay_late_max;

  // sdram bursts and clock edges at the first and the latest replay key
  longint       sdram_edges = 0;
  longint       sdram_reads_at [2];
  longint       sdram_writes_at [2];
  longint       sdram_edges_at [2];

  always @(posedge sdram_clk) sdram_edges++;

  function automatic void replay_key_in(key_t key);
    key_t expected;
    if (replay_expected.size() == 0) begin
      fail(replay_check, $sformatf("replay key %s that no run loaded", key_text(key)));
      return;
    end
    expected = replay_expected.pop_front();
    if (key == expected) pass(replay_check);
    else fail(replay_check, $sformatf("replay key %s tag %0d, loaded %s tag %0d", key_text(key), key.tag,
                                      key_text(expected), expected.tag));
    if (replay_taken == 0) begin
      replay_first      = cycle;
      replay_first_time = $realtime;
      replay_late_min   = 0;
      replay_late_max   = 0;
      sdram_reads_at[0]  = sdram.reads;
      sdram_writes_at[0] = sdram.writes;
      sdram_edges_at[0]  = sdram_edges;
    end
    if (cycle - replay_first - longint'(KEY_SPACING) * replay_taken < replay_late_min)
      replay_late_min = cycle - replay_first - longint'(KEY_SPACING) * replay_taken;
    if (cycle - replay_first - longint'(KEY_SPACING) * replay_taken > replay_late_max)
      replay_late_max = cycle - replay_first - longint'(KEY_SPACING) * replay_taken;
    replay_last      = cycle;
    replay_last_time = $realtime;
    sdram_reads_at[1]  = sdram.reads;
    sdram_writes_at[1] = sdram.writes;
    sdram_edges_at[1]  = sdram_edges;
    replay_taken++;
  endfunction

  // core reset assertions, to tell one reset from a reset that repeats
  int core_resets = 0;

  always @(negedge dut.rst_core_n) core_resets++;

  // end of the table clear, for the record only
  longint busy_fall = -1;

  always @(negedge dut.commit_busy) busy_fall = cycle;

  // results, keys and frames at every core edge
  longint reset_results      = 0;
  longint reset_keys         = 0;
  longint group_down_results = 0;

  always @(posedge dut.clk_core) begin
    flight_s entry;
    cycle++;

    if (probe_live_write) begin
      live_writes.push_back('{cycle: cycle, address: probe_live_address, data: probe_live_data});
      for (int pipe = 0; pipe < 4; pipe++)
        if (probe_group_read[pipe] && probe_group_address[pipe] == probe_live_address) begin
          collision[(cycle - 64) * 4 + pipe] = 1'b1;
          collisions_seen++;
        end
    end

    intake_step(!dut.rst_core_n);

    if (!dut.rst_core_n) begin
      for (int pipe = 0; pipe < 4; pipe++) flight[pipe].delete();
      if (dut.res_valid != '0) reset_results++;
      if (dut.port_valid != '0) reset_keys++;
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (dut.res_valid[pipe] && capture_on && dut.res[pipe].source <= 3'd3) begin
          captured.push_back(result_record(dut.res[pipe], dut.cycle_count[31:0]));
          captured_cycle.push_back(cycle);
        end
        if (dut.res_valid[pipe] && dut.res[pipe].source == SRC_REPLAY)
          replay_results[int'(dut.res[pipe].tag)] = result_record(dut.res[pipe], dut.cycle_count[31:0]);
        if (dut.res_valid[pipe] && dut.res[pipe].reason == REASON_GROUP_DOWN) group_down_results++;
        if (dut.res_valid[pipe]) begin
          while (flight[pipe].size() != 0 && flight[pipe][0].cycle + L < cycle) begin
            fail("lookup_latency", $sformatf("pipe %0d key of cycle %0d (%s) gave no result at cycle %0d",
                                             pipe, flight[pipe][0].cycle, key_text(flight[pipe][0].key),
                                             flight[pipe][0].cycle + L));
            void'(flight[pipe].pop_front());
          end
          if (flight[pipe].size() == 0 || flight[pipe][0].cycle + L != cycle) begin
            fail("lookup_latency", $sformatf("pipe %0d result at cycle %0d (seq %0d source %0d) has no key %0d cycles before",
                                             pipe, cycle, dut.res[pipe].seq, dut.res[pipe].source, L));
          end else begin
            entry = flight[pipe].pop_front();
            pass("lookup_latency");
            if (change_open) held.push_back('{entry: entry, res: dut.res[pipe], pipe: pipe});
            else check_result(pipe, entry, dut.res[pipe], 1'b0);
          end
        end
        while (flight[pipe].size() != 0 && flight[pipe][0].cycle + L < cycle) begin
          fail("lookup_latency", $sformatf("pipe %0d key of cycle %0d (%s) gave no result", pipe,
                                           flight[pipe][0].cycle, key_text(flight[pipe][0].key)));
          void'(flight[pipe].pop_front());
        end
      end

      for (int pipe = 0; pipe < 4; pipe++) begin
        entry.frame = -1;
        entry.cycle = cycle;
        entry.epoch = dut.epoch;
        entry.stamp = dut.cycle_count[7:0];
        if (dut.port_valid[pipe]) begin
          entry.key = dut.port_key[pipe];
          if (present[UNIT_PORTS]) port_key_in(pipe, entry.key, entry);
        end else if (dut.test_valid[pipe] && dut.test_ready[pipe]) begin
          entry.key = dut.test_key[pipe];
          if (entry.key.source == SRC_GENERATOR) generator_key_in(pipe, entry.key);
          if (entry.key.source == SRC_REPLAY) replay_key_in(entry.key);
        end else begin
          continue;
        end
        if (present[UNIT_CORE]) flight[pipe].push_back(entry);
      end
    end

    for (int port = 0; port < 4; port++)
      while (phy_transmitted[port].size() != 0) egress(port, phy_transmitted[port].pop_front());
  end

  function automatic void egress(int port, tb_wire_frame sent);
    int      id;
    tb_frame frame;
    bit      same;

    if (!sent.fcs_ok || !sent.preamble_ok || sent.error_seen) begin
      if (tx_disturbed) begin
        truncated_frames++;
        return;
      end
      fail("port_egress", $sformatf("port %0d sent a frame of %0d bytes with %s", port, sent.bytes.size(),
                                    !sent.preamble_ok ? "a bad preamble" : sent.error_seen ? "TX_ER" : "a bad FCS"));
      return;
    end
    if (sent.gap_before < GAP)
      fail("port_egress", $sformatf("port %0d gap of %0d bytes before a frame", port, sent.gap_before));
    id = frame_id_of(sent.bytes);
    if (id < 0 || !frames.exists(id)) begin
      fail("port_egress", $sformatf("port %0d sent a frame of %0d bytes that was never received", port,
                                    sent.bytes.size()));
      return;
    end
    frame = frames[id];
    same  = sent.bytes.size() == frame.bytes.size();
    for (int i = 0; same && i < sent.bytes.size(); i++) same = sent.bytes[i] == frame.bytes[i];
    void'(verify("port_egress", same, $sformatf("frame %0d left port %0d changed", id, port)));
    void'(verify("port_egress", frame.accepted, $sformatf("frame %0d of kind %s should have been dropped", id,
                                                          frame.kind.name())));
    frame.egress_count++;
    frame.egress_port = port;
    void'(verify("port_egress", frame.egress_count == 1, $sformatf("frame %0d left %0d times", id, frame.egress_count)));
    void'(verify("port_egress", id > last_egress_id[frame.ingress][port],
                 $sformatf("frame %0d from port %0d, received by %0.3f us, left port %0d after frame %0d", id,
                           frame.ingress, frame.sent_end / 1000.0, port, last_egress_id[frame.ingress][port])));
    last_egress_id[frame.ingress][port] = id;
    check_frame_egress(frame);
    if (rate_watch && id >= rate_first_id) begin
      if (tx_starts[port] == 0) begin
        tx_first[port]       = sent.start;
        tx_transit_min[port] = sent.start - frame.sent_end;
        tx_transit_max[port] = sent.start - frame.sent_end;
      end
      if (sent.start - frame.sent_end < tx_transit_min[port]) tx_transit_min[port] = sent.start - frame.sent_end;
      if (sent.start - frame.sent_end > tx_transit_max[port]) tx_transit_max[port] = sent.start - frame.sent_end;
      if (tx_starts[port] != 0 && sent.gap_before == GAP) tx_back_to_back[port]++;
      tx_last[port] = sent.start;
      tx_starts[port]++;
    end
    if (wire_bytes[port] == 0) wire_first[port] = sent.start;
    wire_bytes[port] += sent.bytes.size() + PREAMBLE + GAP;
    wire_last[port] = sent.finish;
  endfunction

  // sdram pins while the controller is absent
  always @(posedge dut.clk_core) begin
    if (!CAPTURE_PRESENT && cycle % 997 == 0 && reset_n)
      void'(verify("sdram_pins", sdram_clk == 1'b0 && sdram_cke == 1'b0 && sdram_cs_n && sdram_ras_n && sdram_cas_n
                   && sdram_we_n && sdram_ba == '0 && sdram_addr == '0 && sdram_dqm == 4'hF,
                   $sformatf("tied-off sdram pins read clk %b cke %b cs_n %b ras_n %b cas_n %b we_n %b ba %b addr %h dqm %b",
                             sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                             sdram_addr, sdram_dqm)));
  end

  // table images
  route_s   routes_a [$];
  route_s   routes_b [$];
  group_s   groups_a [256];
  group_s   groups_b [256];
  fib_image image_a;
  fib_image image_b;

  localparam int FLAP_GROUP    = 4;
  localparam int STORM_GROUP   = 10;
  localparam int OVERSUB_GROUP = 17;
  localparam int OVERSUB_PORT  = 2;
  localparam int DOWN_GROUP    = 20;

  function automatic route_s v4_route(bit [31:0] address, int length, int group);
    route_s route;
    route.ipv6   = 1'b0;
    route.prefix = {address, 96'h0};
    route.length = length;
    route.group  = group;
    return route;
  endfunction

  function automatic route_s v6_route(bit [63:0] address, int length, int group);
    route_s route;
    route.ipv6   = 1'b1;
    route.prefix = {address, 64'h0};
    route.length = length;
    route.group  = group;
    return route;
  endfunction

  function automatic bit [63:0] route_bits(route_s route);
    return route.ipv6 ? route.prefix[127:64] : {route.prefix[127:96], 32'h0};
  endfunction

  // inside one of the ranges kept for the flap and oversubscription flows
  function automatic bit reserved_range(route_s route);
    bit [63:0] bits = route_bits(route);
    if (route.ipv6) return 1'b0;
    if (route.length >= 24 && bits[63:40] == 24'h0A0102) return 1'b1;
    if (route.length >= 15 && bits[63:49] == 15'(32'hC6120000 >> 17)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_random_routes(ref route_s routes [$], input int count, input bit ipv6);
    string  seen [string];
    route_s route;
    int     group;
    int     groups [17] = '{0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 20, 3};
    foreach (routes[index])
      seen[$sformatf("%0d/%0d/%h", routes[index].ipv6, routes[index].length,
                     route_bits(routes[index]) & fib_prefix_mask(routes[index].length))] = "";
    while (count > 0) begin
      bit [63:0] bits = random.next();
      int length = ipv6 ? random.between(1, 64) : random.between(1, 32);
      string name;
      group = groups[random.below(17)];
      route = ipv6 ? v6_route(bits & fib_prefix_mask(length), length, group)
                   : v4_route(bits[63:32] & fib_prefix_mask(length)[63:32], length, group);
      name = $sformatf("%0d/%0d/%h", ipv6, length, route_bits(route) & fib_prefix_mask(length));
      if (seen.exists(name) || reserved_range(route)) continue;
      seen[name] = "";
      routes.push_back(route);
      count--;
    end
  endfunction

  // fixed routes and group plans are read from tests/cases/top_tables
  string tables = "tests/cases/top_tables";

  function automatic void split(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n") begin
        if (word != "") words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
  endfunction

  // each line holds the family, the prefix in hex, the length and the group,
  // and group -1 removes the route
  function automatic void read_routes(string name, ref route_s routes [$]);
    int        file;
    string     line;
    string     words [$];
    route_s    route;
    bit [63:0] bits;
    int        found;
    file = $fopen({tables, "/", name}, "r");
    if (file == 0) begin
      fail("testbench", {"cannot open ", tables, "/", name});
      return;
    end
    while ($fgets(line, file) != 0) begin
      split(line, words);
      if (words.size() != 4) continue;
      void'($sscanf(words[1], "%h", bits));
      route = words[0] == "6" ? v6_route(bits, words[2].atoi(), words[3].atoi())
                              : v4_route(bits[31:0], words[2].atoi(), words[3].atoi());
      found = -1;
      foreach (routes[index])
        if (routes[index].ipv6 == route.ipv6 && routes[index].length == route.length
            && route_bits(routes[index]) == route_bits(route)) found = index;
      if (found >= 0 && route.group < 0) routes.delete(found);
      else if (found >= 0) routes[found].group = route.group;
      else if (route.group >= 0) routes.push_back(route);
    end
    $fclose(file);
  endfunction

  // each line holds the group, its member count and field select in hex, then
  // optional port and weight lists, where a single value applies to every
  // member. Unlisted weights are random from 1 to 255, with the first at 1 and
  // the last at 255 in groups of three or more
  function automatic void read_groups(string name, ref group_s groups [256]);
    int      file;
    string   line;
    string   words [$];
    int      group;
    int      count;
    int      ports [$];
    int      weights [$];
    int      list;
    member_s member;
    file = $fopen({tables, "/", name}, "r");
    if (file == 0) begin
      fail("testbench", {"cannot open ", tables, "/", name});
      return;
    end
    while ($fgets(line, file) != 0) begin
      split(line, words);
      if (words.size() < 3) continue;
      group = words[0].atoi();
      count = words[1].atoi();
      groups[group].members.delete();
      groups[group].field_select = 5'(words[2].atohex());
      ports.delete();
      weights.delete();
      list = 0;
      for (int index = 3; index < words.size(); index++) begin
        if (words[index] == "ports") list = 1;
        else if (words[index] == "weights") list = 2;
        else if (list == 1) ports.push_back(words[index].atoi());
        else if (list == 2) weights.push_back(words[index].atoi());
      end
      for (int index = 0; index < count; index++) begin
        member.weight = random.between(1, 255);
        if (count >= 3 && index == 0) member.weight = 1;
        if (count >= 3 && index == count - 1) member.weight = 255;
        if (weights.size() != 0) member.weight = weights[weights.size() == 1 ? 0 : index];
        member.port = random.below(4);
        if (ports.size() != 0) member.port = ports[ports.size() == 1 ? 0 : index];
        groups[group].members.push_back(member);
      end
    end
    $fclose(file);
  endfunction

  function automatic void make_routes_a();
    routes_a.delete();
    read_routes("image_a.routes", routes_a);
    add_random_routes(routes_a, 24, 1'b0);
    add_random_routes(routes_a, 12, 1'b1);
  endfunction

  // B moves a route, drops one, adds a default for IPv6 and a route to a new group
  function automatic void make_routes_b();
    routes_b = routes_a;
    read_routes("image_b.routes", routes_b);
  endfunction

  function automatic void make_groups(ref group_s groups [256]);
    foreach (groups[group]) begin
      groups[group].members.delete();
      groups[group].field_select = 5'h1F;
    end
    read_groups("groups.txt", groups);
  endfunction

  // B also moves every member of group 3 to the next port, reweights group 7
  // and adds group 16
  function automatic void make_groups_b();
    foreach (groups_a[group]) groups_b[group] = groups_a[group];
    foreach (groups_b[7].members[index]) groups_b[7].members[index].weight = random.between(1, 255);
    foreach (groups_b[3].members[index]) groups_b[3].members[index].port = (groups_a[3].members[index].port + 1) % 4;
    read_groups("image_b.groups", groups_b);
  endfunction

  // staging, with the data words written only where they change
  logic [31:0] data_written [5];
  bit          data_known = 1'b0;

  task automatic stage(command_s command);
    logic [31:0] value;
    for (int word = 0; word < 5; word++) begin
      value = word == 4 ? {16'h0, command.data[143:128]} : command.data[32 * word +: 32];
      if (!data_known || data_written[word] != value) begin
        reg_write(REG_TBL_DATA0 + 16'(4 * word), value);
        data_written[word] = value;
      end
    end
    data_known = 1'b1;
    reg_write(REG_TBL_CMD, command_word(command));
    device.stage(command.table_id, command.level, command.address, command.data);
  endtask

  // staging empty and no commit window
  task automatic barrier(string check, output bit ok);
    logic [31:0] status;
    ok = 1'b0;
    repeat (400) begin
      reg_read(REG_MGR_STATUS, status);
      if (status[2] && !status[1]) begin
        ok = 1'b1;
        break;
      end
      wait_us(2);
    end
    if (!ok) fail(check, $sformatf("staging not empty after 800 us, MGR_STATUS %h", status));
    cycles(16);
  endtask

  function automatic bit old_epoch_in_flight(bit epoch);
    for (int pipe = 0; pipe < 4; pipe++)
      foreach (flight[pipe][index])
        if (flight[pipe][index].epoch != epoch) return 1'b1;
    foreach (held[index])
      if (held[index].entry.epoch != epoch) return 1'b1;
    return 1'b0;
  endfunction

  // commit and wait for done. The model copies back only once no key of the
  // old epoch is left, so that an early copy-back in the design shows
  task automatic commit(string check, output bit ok);
    logic [31:0] status;
    int          done_before;
    reg_read(REG_MGR_STATUS, status);
    done_before = int'(status[31:16]);
    stage(make_command(TABLE_COMMIT, 0, 0, '0));
    ok = 1'b0;
    repeat (400) begin
      wait_us(2);
      reg_read(REG_MGR_STATUS, status);
      if (int'(status[31:16]) == done_before + 1 && !status[1]) begin
        ok = 1'b1;
        break;
      end
    end
    void'(verify(check, ok, $sformatf("commit not done after 800 us, MGR_STATUS %h", status)));
    void'(verify(check, status[0] == 1'(device.epoch), $sformatf("MGR_STATUS epoch %0d, model %0d", status[0], device.epoch)));
    while (old_epoch_in_flight(1'(device.epoch)) && !change_open) @(negedge dut.clk_core);
    if (change_open) cycles(L + 8);
    device.commit_done();
  endtask

  task automatic stage_image(fib_image image, output int count);
    command_s commands [$];
    fib_image_commands(device.shadow_image(), image, commands);
    foreach (commands[index]) stage(commands[index]);
    count = commands.size();
  endtask

  // frames
  typedef enum int {MIX_ALL, MIX_GOOD, MIX_FLOW, MIX_OVERSUB} mix_t;

  key_t    flows [$];
  bit      lossy [4];
  bit      ingress_lossy = 1'b0;
  realtime busy_until [4];
  realtime line_free [4];
  localparam realtime BYTE_TIME     = 8.0;
  localparam realtime PACING_BUDGET = 1024 * 8.0;

  function automatic bit [127:0] random_destination(bit ipv6);
    route_s    pick;
    bit [63:0] bits = random.next();
    int        tries = 0;
    if (random.chance(75)) begin
      do begin
        pick = routes_a[random.below(routes_a.size())];
        tries++;
      end while (pick.ipv6 != ipv6 && tries < 100);
      if (pick.ipv6 == ipv6)
        bits = (route_bits(pick) & fib_prefix_mask(pick.length)) | (bits & ~fib_prefix_mask(pick.length));
    end
    if (!ipv6 && bits[63:40] == 24'h0A0102) bits[63:56] = 8'h0B;
    if (!ipv6 && bits[63:49] == 15'(32'hC6120000 >> 17)) bits[63:56] = 8'hC7;
    return ipv6 ? {bits, random.next()} : {bits[63:32], 96'h0};
  endfunction

  function automatic tb_frame make_frame(int port, mix_t mix, int flow = -1);
    frame_kind_t kind;
    bit          ipv6;
    bit          vlan;
    bit [127:0]  dst;
    bit [127:0]  src;
    bit [7:0]    proto;
    bit [15:0]   sport;
    bit [15:0]   dport;
    int          length;
    int          pick = random.below(100);
    tb_frame     frame;

    kind = KIND_IPV4;
    if (mix == MIX_ALL)
      kind = pick < 68 ? KIND_IPV4 : pick < 88 ? KIND_IPV6 : pick < 91 ? KIND_NON_IP : pick < 94 ? KIND_BAD_FCS
           : pick < 97 ? KIND_RUNT : KIND_RECEIVE_ERROR;
    else if (mix == MIX_GOOD)
      kind = pick < 75 ? KIND_IPV4 : KIND_IPV6;
    ipv6  = kind == KIND_IPV6 || (kind inside {KIND_BAD_FCS, KIND_RECEIVE_ERROR} && random.chance(30));
    vlan  = random.chance(20);
    pick  = random.below(100);
    proto = pick < 45 ? 8'd6 : pick < 90 ? 8'd17 : ipv6 ? 8'd58 : 8'd1;
    dst   = random_destination(ipv6);
    src   = ipv6 ? {random.next(), random.next()} : {32'(random.next()), 96'h0};
    sport = 16'(random.next());
    dport = 16'(random.next());
    pick  = random.below(100);
    length = pick < 50 ? random.between(64, 128) : pick < 80 ? random.between(129, 600) : random.between(601, 1518);

    if (mix == MIX_FLOW) begin
      dst    = flows[flow].dst;
      src    = flows[flow].src;
      proto  = flows[flow].proto;
      sport  = flows[flow].sport;
      dport  = flows[flow].dport;
      ipv6   = 1'b0;
      length = random.between(64, 300);
    end
    if (mix == MIX_OVERSUB) begin
      dst    = {16'hC612, 16'(random.next()), 96'h0};
      ipv6   = 1'b0;
      length = random.chance(70) ? random.between(1000, 1518) : random.between(64, 200);
    end
    if (kind == KIND_RUNT) begin
      proto  = 8'd17;
      vlan   = 1'b0;
      length = random.between(52, 63);
    end

    frame = build_frame(next_frame_id++, port, kind, ipv6, vlan, dst, src, proto, sport, dport, length, random);
    frame.flow = flow;
    return frame;
  endfunction

  function automatic bit [3:0] predicted_ports(key_t key);
    bit [3:0] ports = '0;
    lookup_s  outcome;
    for (int bank = 0; bank < 2; bank++) begin
      outcome = fib_lookup(device.bank[bank], key);
      if (outcome.forwarded) ports[outcome.port] = 1'b1;
      if (prior[bank] != null) begin
        outcome = fib_lookup(prior[bank], key);
        if (outcome.forwarded) ports[outcome.port] = 1'b1;
      end
    end
    return ports;
  endfunction

  // the model's result for a frame, which holds only outside a table change
  function automatic void predict_result(tb_frame frame);
    lookup_s outcome = fib_lookup(device.active_image(), frame.key);
    frame.key_seen    = 1'b1;
    frame.result_seen = 1'b1;
    if (outcome.forwarded) frame.allowed_ports[outcome.port] = 1'b1;
    else frame.drop_allowed = 1'b1;
  endfunction

  // a paced frame waits until its egress queues are estimated to hold less
  // than a quarter of their room. Head-of-line waits in the readers can still
  // bunch frames, so an admit drop stays possible but must be counted
  task automatic offer(tb_frame frame, bit paced);
    realtime  finish;
    bit [3:0] ports;
    bit       room;
    int       port = frame.ingress;
    ports = frame.accepted ? predicted_ports(frame.key) : 4'h0;
    forever begin
      finish = ($realtime > line_free[port] ? $realtime : line_free[port]) + (frame.length + PREAMBLE) * BYTE_TIME;
      room = 1'b1;
      for (int q = 0; q < 4; q++)
        if (paced && ports[q] && busy_until[q] - finish > PACING_BUDGET) room = 1'b0;
      if (room) break;
      wait_us(0.5);
    end
    for (int q = 0; q < 4; q++)
      if (ports[q])
        busy_until[q] = (busy_until[q] > finish ? busy_until[q] : finish) + (frame.length + PREAMBLE + GAP) * BYTE_TIME;
    line_free[port] = finish + GAP * BYTE_TIME;
    if (pins_only && frame.accepted) predict_result(frame);
    frame.may_be_lost      = lossy[port];
    frame.may_miss_ingress = ingress_lossy;
    frames[frame.id] = frame;
    if (frame.accepted) pending[port].push_back(frame.id);
    phy_waiting[port].push_back(frame);
    while (phy_waiting[port].size() > 1) wait_us(0.2);
  endtask

  task automatic stream(int port, int count, mix_t mix, bit paced);
    for (int index = 0; index < count; index++)
      offer(make_frame(port, mix, mix == MIX_FLOW ? (4 * index + port) % flows.size() : -1), paced);
  endtask

  int streams_running = 0;

  task automatic traffic(int count, mix_t mix, bit paced, bit [3:0] ports = 4'hF);
    for (int port = 0; port < 4; port++) begin
      automatic int lane = port;
      if (ports[lane]) begin
        streams_running++;
        fork
          begin
            stream(lane, count, mix, paced);
            streams_running--;
          end
        join_none
      end
    end
    wait (streams_running == 0);
  endtask

  // background traffic for the reset tests, one sender per port
  int       background_generation = 0;
  int       background_senders = 0;
  bit [3:0] background_ports = 4'hF;

  task automatic background(mix_t mix);
    background_generation++;
    for (int port = 0; port < 4; port++) begin
      automatic int lane = port;
      automatic int generation = background_generation;
      background_senders++;
      fork
        begin
          while (generation == background_generation) begin
            if (background_ports[lane]) offer(make_frame(lane, mix), 1'b1);
            else wait_us(1);
          end
          background_senders--;
        end
      join_none
    end
  endtask

  task automatic stop_background();
    background_generation++;
    wait (background_senders == 0);
  endtask

  // every phy idle, then time for the last frames to leave
  task automatic settle();
    realtime start = $realtime;
    bit      busy = 1'b1;
    while (busy && $realtime - start < 5ms) begin
      busy = 1'b0;
      for (int port = 0; port < 4; port++)
        if (phy_waiting[port].size() != 0 || phy_in_frame[port]) busy = 1'b1;
      if (busy) wait_us(2);
    end
    wait_us(90);
    @(negedge dut.clk_core);
  endtask

  // outcome of every frame of a range
  typedef struct {
    int no_key [4];
    int accepted [4];
    int bad_fcs [4];
    int non_ip [4];
    int errors [4];
    int lookup_drops [4];
    int delivered [4];
    int missing [4];
    int lost;
  } tally_s;

  function automatic void account(int first_id, int last_id, bit [3:0] drop_ports, output tally_s tally);
    tb_frame frame;
    int      egress;
    tally = '{default: 0};
    for (int id = first_id; id <= last_id; id++) begin
      if (!frames.exists(id)) continue;
      frame = frames[id];
      case (frame.kind)
        KIND_BAD_FCS:       tally.bad_fcs[frame.ingress]++;
        KIND_NON_IP:        tally.non_ip[frame.ingress]++;
        KIND_RUNT,
        KIND_RECEIVE_ERROR: tally.errors[frame.ingress]++;
        default:            tally.accepted[frame.ingress]++;
      endcase
      if (!frame.accepted) begin
        void'(verify("port_egress", frame.egress_count == 0, $sformatf("frame %0d of kind %s left", id, frame.kind.name())));
        continue;
      end
      if (!frame.key_seen) begin
        tally.no_key[frame.ingress]++;
        if (frame.may_be_lost || frame.may_miss_ingress) tally.lost++;
        else fail("port_keys", $sformatf("frame %0d from port %0d gave no key", id, frame.ingress));
        continue;
      end
      if (!frame.result_seen) begin
        if (frame.may_be_lost) tally.lost++;
        else fail("port_egress", $sformatf("frame %0d from port %0d gave no result", id, frame.ingress));
        continue;
      end
      if (frame.allowed_ports == '0) begin
        tally.lookup_drops[frame.ingress]++;
        void'(verify("port_egress", frame.egress_count == 0, $sformatf("dropped frame %0d left", id)));
        continue;
      end
      if (frame.egress_count != 0) begin
        tally.delivered[frame.egress_port]++;
        continue;
      end
      egress = 0;
      while (!frame.allowed_ports[egress]) egress++;
      if (frame.may_be_lost) tally.lost++;
      else if (drop_ports[egress]) tally.missing[egress]++;
      else fail("port_egress", $sformatf("frame %0d from port %0d for port %0d, received by %0.3f us, never left", id,
                                         frame.ingress, egress, frame.sent_end / 1000.0));
    end
  endfunction

  localparam int COUNTERS = 12;
  logic [31:0] phase_counts [4][COUNTERS];

  task automatic read_port_counters(output logic [31:0] counts [4][COUNTERS]);
    int ticket [4][COUNTERS];
    bit ok;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < COUNTERS; index++)
        ticket[port][index] = usb.request_read(port_register(port, 6'(4 * index)));
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < COUNTERS; index++) begin
        usb.collect(ticket[port][index], 1'b1, counts[port][index], ok);
        if (!ok) fail("host_registers", $sformatf("port %0d counter %0d got no reply", port, index));
      end
    counter_snapshot(counts);
  endtask

  function automatic void compare_counters(string check, logic [31:0] first [4][COUNTERS],
                                           logic [31:0] last [4][COUNTERS], tally_s tally, bit pairing_clean);
    string names [COUNTERS] = '{"RX_FRAMES", "RX_FCS_ERRORS", "RX_NON_IP", "RX_OVERFLOW", "TX_FRAMES", "TX_ADMIT_DROPS",
                                "PAIR_DROPS", "LOOKUP_DROPS", "CLK_LOSS", "PORT_STATUS", "RX_ERRORS", "RESULT_DROPS"};
    int expected [COUNTERS];
    for (int port = 0; port < 4; port++) begin
      expected = '{tally.accepted[port] - tally.no_key[port], tally.bad_fcs[port], tally.non_ip[port],
                   tally.no_key[port], tally.delivered[port],
                   tally.missing[port], 0, tally.lookup_drops[port], 0, 0, tally.errors[port], 0};
      for (int index = 0; index < COUNTERS; index++) begin
        if (index == 9) continue;
        if (!pairing_clean && (index == 6 || index == 11)) continue;
        void'(verify(check, last[port][index] - first[port][index] == 32'(expected[index]),
                     $sformatf("port %0d %s went up by %0d, expected %0d", port, names[index],
                               last[port][index] - first[port][index], expected[index])));
      end
    end
  endfunction

  // frames of a phase. A forwarded frame that never left must be an admit drop
  // counted at its egress port, unless that port's counters were reset
  task automatic account_frames(string check, int first_id, bit counters_kept);
    logic [31:0] last [4][COUNTERS];
    tally_s      tally;
    int          dropped = 0;
    read_port_counters(last);
    account(first_id, next_frame_id - 1, 4'hF, tally);
    for (int port = 0; port < 4; port++) begin
      dropped += tally.missing[port];
      if (counters_kept)
        void'(verify(check, last[port][5] - phase_counts[port][5] == 32'(tally.missing[port]),
                     $sformatf("port %0d TX_ADMIT_DROPS went up by %0d, %0d frames for it did not leave", port,
                               last[port][5] - phase_counts[port][5], tally.missing[port])));
    end
    if (dropped != 0) note(check, $sformatf("%0d paced frames were dropped at admission", dropped));
    if (tally.lost != 0) note(check, $sformatf("%0d frames lost inside the part that was reset", tally.lost));
  endtask

  function automatic string drop_text(logic [31:0] first [4][COUNTERS], logic [31:0] last [4][COUNTERS]);
    string text = "admit, pair and result drops by port:";
    foreach (first[port]) text = {text, $sformatf(" %0d/%0d/%0d", int'(last[port][5] - first[port][5]),
                                                 int'(last[port][6] - first[port][6]),
                                                 int'(last[port][11] - first[port][11]))};
    return text;
  endfunction

  task automatic wait_ports_up(string check, bit [3:0] ports, realtime limit = 3ms);
    logic [31:0] status;
    realtime     start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status[7:4] & ports) == ports) break;
      if ($realtime - start > limit) begin
        fail(check, $sformatf("ports %b not up after %0.0f us, STATUS %h", ports, limit / 1000.0, status));
        break;
      end
      wait_us(25);
    end
  endtask

  // phases
  function automatic int failures(string names [$]);
    int count = 0;
    foreach (names[index]) begin
      declare(names[index]);
      count += check_table[names[index]].failed;
    end
    return count;
  endfunction

  string traffic_checks [$] = '{"lookup_results", "lookup_latency", "port_keys", "port_egress"};

  task automatic boot();
    realtime start;
    reset_n = 1'b0;
    wait_us(1);
    reset_n = 1'b1;
    start = $realtime;
    while (!dut.rst_core_n && $realtime - start < 60us) wait_us(0.1);
    void'(verify("host_registers", dut.rst_core_n, "core reset not released 60 us after the board reset"));
    wait_us(2);
  endtask

  task automatic host_phase();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    realtime     first_time;
    realtime     second_time;
    real         rate;
    logic [31:0] scratch;
    int          ticket;
    bit          ok;
    logic [15:0] holes [$] = '{16'h0028, 16'h00FC, 16'h10F4, 16'h0210, 16'h0214, 16'h0250, 16'h02FC,
                               16'h0600, 16'h8000, 16'hFFFC};

    reg_read(REG_ID, value);
    void'(verify("host_registers", value == 32'h46494231, $sformatf("ID reads %h", value)));
    reg_read(REG_LATENCY, value);
    void'(verify("host_registers", value == 32'(L), $sformatf("LATENCY reads %0d", value)));
    reg_read(REG_CONTROL, value);
    void'(verify("host_registers", value == 32'hF, $sformatf("CONTROL reads %h after reset", value)));
    reg_read(REG_STATUS, value);
    void'(verify("host_registers", value[8], $sformatf("STATUS %h has no PLL lock", value)));
    reg_read(REG_SCRATCH, value);
    void'(verify("host_registers", value == 0, $sformatf("SCRATCH reads %h after reset", value)));
    for (int round = 0; round < 4; round++) begin
      scratch = 32'(random.next());
      reg_write(REG_SCRATCH, scratch);
      reg_read(REG_SCRATCH, value);
      void'(verify("host_registers", value == scratch, $sformatf("SCRATCH reads %h after writing %h", value, scratch)));
    end

    // cycle counter runs at the core clock
    reg_read(REG_CYCLE_LO, first);
    first_time = $realtime;
    reg_read(REG_CYCLE_HI, value);
    void'(verify("host_registers", value == 0, $sformatf("CYCLE_HI reads %h early in the run", value)));
    wait_us(40);
    reg_read(REG_CYCLE_LO, second);
    second_time = $realtime;
    rate = real'(second - first) / (second_time - first_time) * 1000.0;
    void'(verify("host_registers", rate > 49.0 && rate < 51.0, $sformatf("cycle counter runs at %0.2f MHz", rate)));

    // unknown opcodes and unmapped addresses
    ticket = usb.request_unknown(8'hA5);
    usb.collect(ticket, 1'b0, value, ok);
    void'(verify("host_protocol", ok, "opcode 0xA5 got no '?' reply"));
    ticket = usb.request_unknown(8'h00);
    usb.collect(ticket, 1'b0, value, ok);
    void'(verify("host_protocol", ok, "opcode 0x00 got no '?' reply"));
    if (!present[UNIT_CAPTURE]) holes.push_back(16'h0300);
    if (!present[UNIT_TEST]) holes.push_back(16'h0218);
    if (!present[UNIT_CORE]) holes.push_back(16'h0118);
    if (!present[UNIT_PORTS]) holes.push_back(16'h0400);
    foreach (holes[index]) begin
      reg_write(holes[index], 32'hFFFF_FFFF);
      reg_read(holes[index], value);
      void'(verify("host_protocol", value == 0, $sformatf("unmapped 0x%04h reads %h", holes[index], value)));
    end
    reg_read(REG_SCRATCH, value);
    void'(verify("host_protocol", value == scratch, $sformatf("SCRATCH reads %h after writes to unmapped addresses", value)));
  endtask

  task automatic load_phase();
    int          count;
    bit          ok;
    logic [31:0] value;
    key_t        key;

    image_a = new();
    make_routes_a();
    make_groups(groups_a);
    if (!builder.build_trie(routes_a, image_a)) fail("testbench", {"image A trie: ", builder.error});
    if (!builder.build_ecmp(groups_a, image_a)) fail("testbench", {"image A ecmp: ", builder.error});

    stage_image(image_a, count);
    note("table_load", $sformatf("image A: %0d routes, %0d staged commands", routes_a.size(), count));
    barrier("table_load", ok);
    for (int word = 0; word < 5; word++) begin
      reg_read(REG_TBL_DATA0 + 16'(4 * word), value);
      void'(verify("table_load", value == data_written[word],
                   $sformatf("TBL_DATA%0d reads %h, last written %h", word, value, data_written[word])));
    end
    reg_read(REG_MGR_STATUS, value);
    void'(verify("table_load", value[0] == 1'b0 && value[2] && value[31:16] == 0,
                 $sformatf("MGR_STATUS %h before the first commit", value)));
    commit("table_load", ok);
    reg_read(REG_MGR_STATUS, value);
    void'(verify("table_load", value[0] == 1'b1 && !value[1] && value[2] && value[15:8] == 0 && value[31:16] == 1,
                 $sformatf("MGR_STATUS %h after the first commit", value)));

    // the model's active bank is image A
    for (int index = 0; index < 500; index++) begin
      key = '0;
      key.ipv6 = random.chance(30);
      key.dst  = random_destination(key.ipv6);
      key.src  = {random.next(), random.next()};
      key.sport = 16'(random.next());
      if (fib_lookup(device.active_image(), key) != fib_lookup(image_a, key))
        fail("testbench", $sformatf("model device disagrees with image A for %s", key_text(key)));
    end
  endtask

  task automatic port_phase();
    logic [31:0] first [4][COUNTERS];
    logic [31:0] last [4][COUNTERS];
    tally_s      tally;
    int          first_id;
    wait_ports_up("port_egress", 4'hF);
    read_port_counters(first);
    first_id = next_frame_id;
    traffic(frames_per_port, MIX_ALL, 1'b1);
    settle();
    read_port_counters(last);
    account(first_id, next_frame_id - 1, 4'hF, tally);
    compare_counters("port_counters", first, last, tally, 1'b1);
    if (tally.missing[0] + tally.missing[1] + tally.missing[2] + tally.missing[3] != 0)
      note("port_egress", $sformatf("paced frames dropped at admission by egress port: %0d/%0d/%0d/%0d",
                                    tally.missing[0], tally.missing[1], tally.missing[2], tally.missing[3]));
    note("port_egress", $sformatf("%0d frames: delivered %0d/%0d/%0d/%0d by egress port, lookup drops %0d/%0d/%0d/%0d by ingress port",
                                  next_frame_id - first_id, tally.delivered[0], tally.delivered[1], tally.delivered[2],
                                  tally.delivered[3], tally.lookup_drops[0], tally.lookup_drops[1],
                                  tally.lookup_drops[2], tally.lookup_drops[3]));
  endtask

  // generator. With +pins_only the keys taken are read from GEN_COUNT, which
  // restarts at every enable, and shared out evenly over the four pipes
  task automatic generator_total(output longint total);
    logic [31:0] value;
    if (pins_only) begin
      reg_read(REG_GEN_COUNT_LO, value);
      total = longint'(value);
      for (int pipe = 0; pipe < 4; pipe++) gen_taken[pipe] = total / 4;
    end else begin
      total = gen_taken[0] + gen_taken[1] + gen_taken[2] + gen_taken[3];
    end
  endtask

  // GEN_COUNT_LO and CYCLE_LO read back to back
  task automatic generator_sample(output logic [31:0] keys, output logic [31:0] core_cycle);
    int ticket [2];
    bit ok;
    ticket[0] = usb.request_read(REG_GEN_COUNT_LO);
    ticket[1] = usb.request_read(REG_CYCLE_LO);
    usb.collect(ticket[0], 1'b1, keys, ok);
    usb.collect(ticket[1], 1'b1, core_cycle, ok);
  endtask

  task automatic generator_enable(int mode);
    @(negedge dut.clk_core);
    gen_seed = 32'(random.next());
    gen_mode = mode;
    for (int pipe = 0; pipe < 4; pipe++) begin
      gen_armed[pipe] = 1'b1;
      gen_last[pipe]  = -1;
      gen_first[pipe] = -1;
      gen_taken[pipe] = 0;
    end
    gen_idle_cycles = 0;
    reg_write(REG_GEN_SEED, gen_seed);
    reg_write(REG_GEN_CONTROL, {29'h0, 2'(mode), 1'b1});
  endtask

  task automatic generator_disable();
    longint total;
    longint later;
    reg_write(REG_GEN_CONTROL, 32'h0);
    generator_total(later);
    do begin
      total = later;
      cycles(20);
      generator_total(later);
    end while (total != later);
    cycles(L + 20);
  endtask

  task automatic wait_generator_start(output bit ok);
    realtime start = $realtime;
    longint  total;
    generator_total(total);
    while (total == 0 && $realtime - start < 100us) begin
      if (pins_only) wait_us(1);
      else @(negedge dut.clk_core);
      generator_total(total);
    end
    ok = total != 0;
    if (!ok) fail("generator_keys", "no generator key reached a pipe within 100 us of GEN_CONTROL");
  endtask

  task automatic read_hits(int slots [$], output logic [35:0] counts [int]);
    int          status_ticket [$];
    int          low_ticket [$];
    int          high_ticket [$];
    int          retry [$];
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    bit          ok;
    for (int start = 0; start < slots.size(); start += 32) begin
      status_ticket.delete();
      low_ticket.delete();
      high_ticket.delete();
      for (int index = start; index < start + 32 && index < slots.size(); index++) begin
        reg_write(REG_HIT_SLOT, 32'(slots[index]));
        status_ticket.push_back(usb.request_read(REG_HIT_STATUS));
        low_ticket.push_back(usb.request_read(REG_HIT_COUNT_LO));
        high_ticket.push_back(usb.request_read(REG_HIT_COUNT_HI));
      end
      foreach (status_ticket[index]) begin
        usb.collect(status_ticket[index], 1'b1, status, ok);
        usb.collect(low_ticket[index], 1'b1, low, ok);
        usb.collect(high_ticket[index], 1'b1, high, ok);
        if (ok && status[0]) counts[slots[start + index]] = {high[3:0], low};
        else retry.push_back(slots[start + index]);
      end
    end
    foreach (retry[index]) begin
      reg_write(REG_HIT_SLOT, 32'(retry[index]));
      wait_us(2);
      reg_read(REG_HIT_STATUS, status);
      reg_read(REG_HIT_COUNT_LO, low);
      reg_read(REG_HIT_COUNT_HI, high);
      void'(verify("hit_counters", status[0], $sformatf("slot %0d count not valid 2 us after HIT_SLOT, HIT_STATUS %h",
                                                        retry[index], status)));
      counts[retry[index]] = {high[3:0], low};
    end
  endtask

  task automatic generator_phase();
    logic [31:0] value;
    logic [31:0] count_low;
    logic [31:0] count_high;
    logic [31:0] count_before;
    logic [31:0] lat_count;
    logic [31:0] lat_errors;
    logic [35:0] counts [int];
    longint      expected [int];
    longint      results_before;
    longint      total;
    longint      span;
    int          slots [$];
    bit          ok;
    bit [63:0]   state;
    key_t        key;
    lookup_s     outcome;
    realtime     start;
    logic [31:0] keys_first;
    logic [31:0] keys_last;
    logic [31:0] cycle_first;
    logic [31:0] cycle_last;

    // counters from zero
    reg_write(REG_HIT_CLEAR, 32'h1);
    start = $realtime;
    do begin
      reg_read(REG_HIT_STATUS, value);
    end while (value[1] && $realtime - start < 200us);
    void'(verify("hit_counters", !value[1], "HIT_CLEAR still in progress after 200 us"));
    reg_read(REG_GEN_COUNT_LO, count_before);
    reg_read(REG_LAT_COUNT, lat_count);
    reg_read(REG_LAT_ERRORS, lat_errors);
    results_before = results_total;

    generator_enable(2);
    wait_generator_start(ok);
    if (!ok) return;
    if (pins_only) generator_sample(keys_first, cycle_first);
    cycles(generator_cycles);
    if (pins_only) generator_sample(keys_last, cycle_last);
    generator_disable();

    // count and rate
    generator_total(total);
    reg_read(REG_GEN_COUNT_LO, count_low);
    reg_read(REG_GEN_COUNT_HI, count_high);
    if (pins_only) begin
      // the two reads of a sample are some core cycles apart, and that skew
      // may differ by up to RATE_SKEW cycles between the samples
      span = longint'(cycle_last - cycle_first);
      void'(verify("generator_rate", total % 4 == 0 && total >= 4 * longint'(generator_cycles)
                   && longint'(keys_last - keys_first) >= 4 * (span - RATE_SKEW)
                   && longint'(keys_last - keys_first) <= 4 * (span + RATE_SKEW),
                   $sformatf("GEN_COUNT went up by %0d in %0d core cycles, %0d keys in all", keys_last - keys_first,
                             span, total)));
      note("generator_rate", $sformatf("GEN_COUNT went up by %0d in %0d core cycles by CYCLE_LO: %0.3f keys per cycle, %0.1f million lookups/s at 50 MHz",
                                       keys_last - keys_first, span, real'(keys_last - keys_first) / real'(span),
                                       real'(keys_last - keys_first) / real'(span) * 50.0));
    end else begin
      void'(verify("generator_keys", count_low - count_before == 32'(total),
                   $sformatf("GEN_COUNT went up by %0d, the pipes took %0d keys", count_low - count_before, total)));
      span = 0;
      for (int pipe = 0; pipe < 4; pipe++)
        if (gen_last[pipe] - gen_first[pipe] + 1 > span) span = gen_last[pipe] - gen_first[pipe] + 1;
      void'(verify("generator_rate", gen_idle_cycles == 0 && gen_taken[0] == gen_taken[1] && gen_taken[1] == gen_taken[2]
                   && gen_taken[2] == gen_taken[3] && total >= 4 * longint'(generator_cycles),
                   $sformatf("keys per pipe %0d/%0d/%0d/%0d with %0d idle pipe cycles", gen_taken[0], gen_taken[1],
                             gen_taken[2], gen_taken[3], gen_idle_cycles)));
      note("generator_rate", $sformatf("%0d keys in %0d core cycles: %0.3f keys per cycle, %0.1f million lookups/s at 50 MHz",
                                       total, span, real'(total) / real'(span), real'(total) / real'(span) * 50.0));
    end

    // expected counts over the specified key sequence
    for (int pipe = 0; pipe < 4; pipe++) begin
      state = generator_start(gen_seed, pipe);
      for (longint index = 0; index < gen_taken[pipe]; index++) begin
        key = generator_key(state, gen_mode, 32'(index), 32'h0);
        outcome = fib_lookup(device.active_image(), key);
        if (outcome.forwarded) begin
          if (expected.exists(outcome.slot)) expected[outcome.slot]++;
          else expected[outcome.slot] = 1;
        end
        state = xorshift64(state);
      end
    end
    foreach (expected[slot]) slots.push_back(slot);
    for (int index = 0; index < 16; index++) begin
      int slot = random.below(SLOTS);
      if (!expected.exists(slot)) slots.push_back(slot);
    end
    read_hits(slots, counts);
    foreach (slots[index]) begin
      longint want = expected.exists(slots[index]) ? expected[slots[index]] : 0;
      void'(verify("hit_counters", counts.exists(slots[index]) && longint'(counts[slots[index]]) == want,
                   $sformatf("slot %0d counted %0d, model %0d", slots[index],
                             counts.exists(slots[index]) ? counts[slots[index]] : 36'h0, want)));
    end
    note("hit_counters", $sformatf("%0d slots read, %0d with hits", slots.size(), expected.size()));

    // latency monitor on every result, then once with the wrong expectation.
    // Without the result stream every generator key counts as one result
    if (pins_only) results_before = results_total - total;
    reg_read(REG_LAT_COUNT, value);
    void'(verify("latency_monitor", longint'(value - lat_count) == results_total - results_before,
                 $sformatf("LAT_COUNT went up by %0d over %0d results", value - lat_count, results_total - results_before)));
    reg_read(REG_LAT_ERRORS, value);
    void'(verify("latency_monitor", value == lat_errors, $sformatf("LAT_ERRORS went up by %0d", value - lat_errors)));

    reg_write(REG_LAT_EXPECT, L - 1);
    reg_read(REG_LAT_EXPECT, value);
    void'(verify("latency_monitor", value == L - 1, $sformatf("LAT_EXPECT reads %0d after writing %0d", value, L - 1)));
    reg_read(REG_LAT_ERRORS, lat_errors);
    results_before = results_total;
    generator_enable(0);
    wait_generator_start(ok);
    cycles(500);
    generator_disable();
    if (pins_only) begin
      generator_total(total);
      results_before = results_total - total;
    end
    reg_read(REG_LAT_ERRORS, value);
    void'(verify("latency_monitor", longint'(value - lat_errors) == results_total - results_before
                 && results_total > results_before,
                 $sformatf("with LAT_EXPECT %0d, LAT_ERRORS went up by %0d over %0d results", L - 1, value - lat_errors,
                           results_total - results_before)));
    reg_read(REG_LAT_LAST, value);
    void'(verify("latency_monitor", value[7:0] == 8'(L), $sformatf("LAT_LAST reads %h", value)));
    if (value[31:8] != 0)
      note("latency_monitor", $sformatf("LAT_LAST reads %h, bits above [7:0] are not in the register map", value));
    reg_write(REG_LAT_EXPECT, L);
    reg_read(REG_LAT_EXPECT, value);
    reg_read(REG_LAT_ERRORS, lat_errors);
    generator_enable(1);
    wait_generator_start(ok);
    cycles(200);
    generator_disable();
    reg_read(REG_LAT_ERRORS, value);
    void'(verify("latency_monitor", value == lat_errors, $sformatf("LAT_ERRORS went up by %0d after restoring LAT_EXPECT",
                                                                   value - lat_errors)));
  endtask

  // members of a group from the heaviest down
  function automatic void heavy_members(int group, int count, ref int members [$]);
    int order [$];
    members.delete();
    for (int index = 0; index < groups_a[group].members.size(); index++) order.push_back(index);
    order.sort() with (-groups_a[group].members[item].weight);
    for (int index = 0; index < count && index < order.size(); index++) members.push_back(order[index]);
  endfunction

  task automatic state_write_phase();
    int       members [$];
    bit       ok;
    longint   writes_before;
    int       consecutive;
    int       collisions_before;

    heavy_members(STORM_GROUP, 6, members);
    if (present[UNIT_TEST]) begin
      generator_enable(0);
      wait_generator_start(ok);
    end else begin
      background(MIX_GOOD);
    end

    // single writes to the active bank while the group is looked up every cycle
    collisions_before = collisions_seen;
    result_checks.push_back("state_write_collision");
    foreach (members[index]) begin
      begin_change();
      stage(member_state(STORM_GROUP, members[index], 1'b0, BANK_ACTIVE));
      barrier("state_write_collision", ok);
      end_change();
      cycles(100);
    end
    begin_change();
    foreach (members[index]) stage_step(member_state(STORM_GROUP, members[index], 1'b1, BANK_BOTH));
    barrier("state_write_collision", ok);
    end_change();
    void'(result_checks.pop_back());
    note("state_write_collision", $sformatf("%0d lookups read a live word at the edge of its write",
                                            collisions_seen - collisions_before));
    if (present[UNIT_TEST])
      void'(verify("state_write_collision", collisions_seen > collisions_before,
                   "no lookup met a member-state write at the same edge"));

    // state writes staged behind a commit leave staging back to back
    writes_before = live_writes.size();
    result_checks.push_back("state_write_bypass");
    begin_change();
    stage(make_command(TABLE_COMMIT, 0, 0, '0));
    stage(member_state(STORM_GROUP, members[0], 1'b0, BANK_ACTIVE));
    stage(member_state(STORM_GROUP, members[1], 1'b0, BANK_BOTH));
    stage(member_state(STORM_GROUP, members[0], 1'b1, BANK_ACTIVE));
    stage(member_state(STORM_GROUP, members[2], 1'b0, BANK_ACTIVE));
    stage(member_state(STORM_GROUP, members[3], 1'b0, BANK_SHADOW));
    stage(member_state(STORM_GROUP, members[2], 1'b1, BANK_BOTH));
    stage(member_state(STORM_GROUP, members[4], 1'b0, BANK_BOTH));
    barrier("state_write_bypass", ok);
    complete_commit_in_steps();
    end_change();
    void'(result_checks.pop_back());

    // two writes of one live word in consecutive update cycles need the bypass
    consecutive = 0;
    for (int later = int'(writes_before); later < live_writes.size(); later++)
      for (int earlier = int'(writes_before); earlier < later; earlier++)
        if (live_writes[later].address[7:0] == 8'(STORM_GROUP) && live_writes[later].address == live_writes[earlier].address
            && live_writes[later].cycle - live_writes[earlier].cycle == 2) consecutive++;
    if (CORE_PRESENT)
      void'(verify("state_write_bypass", consecutive > 0,
                   "no live word of the group was written twice in consecutive update cycles"));
    note("state_write_bypass", $sformatf("%0d live-word writes followed a write of the same word one update cycle before",
                                         consecutive));

    // lookups of the final state, then back up
    result_checks.push_back("state_write_bypass");
    cycles(400);
    void'(result_checks.pop_back());
    begin_change();
    foreach (members[index]) stage_step(member_state(STORM_GROUP, members[index], 1'b1, BANK_BOTH));
    barrier("state_write_bypass", ok);
    end_change();

    if (present[UNIT_TEST]) generator_disable();
    else begin
      stop_background();
      settle();
    end
  endtask

  // results of each epoch
  longint epoch_results [2];

  always @(posedge dut.clk_core)
    for (int pipe = 0; pipe < 4; pipe++)
      if (dut.res_valid[pipe]) epoch_results[dut.res[pipe].epoch]++;

  task automatic commit_phase();
    fib_image trie_b;
    int       first_id;
    longint   epochs_seen [2];
    int       offset [2:17];
    int       result_offset;
    int       count;
    bit       ok;
    bit       old_epoch;
    key_t     key;

    // image B beside image A, in slots A does not use
    make_routes_b();
    make_groups_b();
    trie_b = new();
    if (!builder.build_trie(routes_b, trie_b)) fail("testbench", {"image B trie: ", builder.error});
    for (int level = 2; level <= 16; level++) begin
      offset[level] = used_slots(device.active_image(), level);
      if (offset[level] + used_slots(trie_b, level) > node_depth(level))
        fail("testbench", $sformatf("image B does not fit beside image A at level %0d", level));
    end
    offset[17] = 0;
    result_offset = used_results(device.active_image());
    image_b = overlay_trie(relocate_trie(trie_b, offset, result_offset), device.active_image());
    if (!builder.build_ecmp(groups_b, image_b)) fail("testbench", {"image B ecmp: ", builder.error});
    for (int index = 0; index < 1000; index++) begin
      walk_s moved;
      walk_s plain;
      key = '0;
      key.ipv6 = random.chance(40);
      key.dst  = random_destination(key.ipv6);
      moved = fib_walk(image_b, key);
      plain = fib_walk(trie_b, key);
      if (moved.hit != plain.hit || moved.group != plain.group)
        fail("testbench", $sformatf("relocated image B walks %s to group %0d, unrelocated to %0d", key_text(key),
                                    moved.group, plain.group));
    end

    // load it with traffic running, then commit in the middle of it
    old_epoch = 1'(device.epoch);
    epochs_seen = epoch_results;
    if (present[UNIT_TEST]) begin
      generator_enable(2);
      wait_generator_start(ok);
    end
    first_id = next_frame_id;
    if (present[UNIT_PORTS]) begin
      read_port_counters(phase_counts);
      background(MIX_GOOD);
    end
    result_checks.push_back("commit_in_traffic");
    stage_image(image_b, count);
    barrier("commit_in_traffic", ok);
    note("commit_in_traffic", $sformatf("image B: %0d staged commands while traffic ran", count));
    commit("commit_in_traffic", ok);
    cycles(2000);
    void'(result_checks.pop_back());
    if (present[UNIT_PORTS]) begin
      stop_background();
      settle();
      account_frames("commit_in_traffic", first_id, 1'b1);
    end
    if (present[UNIT_TEST]) generator_disable();
    void'(verify("commit_in_traffic", 1'(device.epoch) != old_epoch, "the epoch did not change"));
    void'(verify("commit_in_traffic", epoch_results[0] > epochs_seen[0] && epoch_results[1] > epochs_seen[1],
                 $sformatf("results of epochs 0 and 1 during the commit: %0d and %0d", epoch_results[0] - epochs_seen[0],
                           epoch_results[1] - epochs_seen[1])));
  endtask


  task automatic flap_phase();
    int     original [$];
    int     votes [64];
    int     down;
    int     first_id;
    int     change_last;
    int     round_first;
    int     moved;
    int     count;
    bit     ok;
    tb_frame frame;
    key_t   flow;

    flows.delete();
    for (int index = 0; index < flap_flows; index++) begin
      flow = '0;
      flow.dst   = {8'h0A, 8'h01, 8'h02, 8'(random.between(4, 127)), 96'h0};
      flow.src   = {32'(random.next()), 96'h0};
      flow.proto = random.chance(50) ? 8'd6 : 8'd17;
      flow.sport = 16'(random.next());
      flow.dport = 16'(random.next());
      flows.push_back(flow);
    end
    wait_ports_up("member_flap", 4'hF);

    // every flow's member with all members live
    read_port_counters(phase_counts);
    round_first = next_frame_id;
    traffic(flap_flows / 4 + 1, MIX_FLOW, 1'b1);
    settle();
    original = '{};
    for (int index = 0; index < flap_flows; index++) original.push_back(-1);
    for (int id = round_first; id < next_frame_id; id++) begin
      frame = frames[id];
      if (frame.flow >= 0 && frame.result_member >= 0) original[frame.flow] = frame.result_member;
    end
    foreach (votes[index]) votes[index] = 0;
    foreach (original[index]) if (original[index] >= 0) votes[original[index]]++;
    down = 0;
    foreach (votes[index]) if (votes[index] > votes[down]) down = index;
    note("member_flap", $sformatf("member %0d of group %0d goes down, %0d of %0d flows were on it", down, FLAP_GROUP,
                                  votes[down], flap_flows));

    for (int state = 0; state < 2; state++) begin
      first_id = next_frame_id;
      fork
        traffic(flap_flows / 4 + 1, MIX_FLOW, 1'b1);
        begin
          wait_us(10);
          begin_change();
          stage(member_state(FLAP_GROUP, down, 1'(state), BANK_BOTH));
          barrier("member_flap", ok);
          end_change();
        end
      join
      change_last = next_frame_id;
      traffic(flap_flows / 4 + 1, MIX_FLOW, 1'b1);
      settle();
      moved = 0;
      count = 0;
      for (int id = change_last; id < next_frame_id; id++) begin
        frame = frames[id];
        if (frame.flow < 0 || original[frame.flow] < 0 || frame.result_member < 0) continue;
        count++;
        if (state == 0 && original[frame.flow] == down) begin
          moved++;
          void'(verify("member_flap", frame.result_member != down,
                       $sformatf("flow %0d stayed on member %0d after it went down", frame.flow, down)));
        end else begin
          void'(verify("member_flap", frame.result_member == original[frame.flow],
                       $sformatf("flow %0d moved from member %0d to %0d when member %0d went %s", frame.flow,
                                 original[frame.flow], frame.result_member, down, state == 0 ? "down" : "up")));
        end
      end
      void'(verify("member_flap", count > 0, "no flow frame was seen after the change"));
      note("member_flap", $sformatf("member %s: %0d frames after the change, %0d moved", state == 0 ? "down" : "up",
                                    count, moved));
    end
    account_frames("member_flap", round_first, 1'b1);
  endtask

  task automatic ecc_phase();
    int          first_id;
    key_t        key;
    walk_s       walk;
    int          index;
    bit [63:0]   data;
    logic [31:0] value;
    bit          ok;
    logic [71:0] inject [3] = '{72'h0_0000_0000_0000_0080, 72'h10_0000_0000_0000_0000, 72'h0_0000_0000_0000_0003};

    key = '0;
    key.dst = {32'h0A000001, 96'h0};
    walk = fib_walk(device.active_image(), key);
    index = walk.address[2];
    if (index < 0) begin
      fail("ecc", "no level-2 node on the path of 10.0.0.1");
      return;
    end
    data = device.active_image().node[2][index][63:0];

    reg_write(REG_ECC_CLEAR, 32'h1);
    reg_read(REG_ECC_CORRECTED, value);
    void'(verify("ecc", value == 0, $sformatf("ECC_CORRECTED reads %0d after ECC_CLEAR", value)));
    ecc_corrected_expected     = 0;
    ecc_uncorrectable_expected = 0;
    ecc_last_level             = 0;
    ecc_last_address           = 0;
    ecc_counting               = 1'b1;
    result_checks.push_back("ecc");

    // data bit, check bit, then two data bits in the node
    for (int round = 0; round < 3; round++) begin
      begin_change();
      reg_write(REG_ECC_INJECT0, inject[round][31:0]);
      reg_write(REG_ECC_INJECT1, inject[round][63:32]);
      reg_write(REG_ECC_INJECT2, {24'h0, inject[round][71:64]});
      device.ecc_inject = inject[round];
      stage(make_command(TABLE_NODE, 2, index, 144'(data)));
      barrier("ecc", ok);
      end_change();
      if (present[UNIT_TEST]) begin
        generator_enable(0);
        wait_generator_start(ok);
        cycles(1500);
        generator_disable();
      end
      if (present[UNIT_PORTS]) begin
        flows.delete();
        for (int flow = 0; flow < 8; flow++) begin
          key = '0;
          key.dst = {8'h0A, 24'(random.next()), 96'h0};
          key.src = {32'(random.next()), 96'h0};
          key.proto = 8'd17;
          flows.push_back(key);
        end
        read_port_counters(phase_counts);
        first_id = next_frame_id;
        traffic(4, MIX_FLOW, 1'b1);
        settle();
        account_frames("ecc", first_id, 1'b1);
      end
      cycles(L + 20);
      reg_read(REG_ECC_CORRECTED, value);
      void'(verify("ecc", longint'(value) == ecc_corrected_expected,
                   $sformatf("round %0d: ECC_CORRECTED %0d, model %0d", round, value, ecc_corrected_expected)));
      reg_read(REG_ECC_UNCORRECT, value);
      void'(verify("ecc", longint'(value) == ecc_uncorrectable_expected,
                   $sformatf("round %0d: ECC_UNCORRECTABLE %0d, model %0d", round, value, ecc_uncorrectable_expected)));
      if (round == 2) begin
        reg_read(REG_ECC_LAST, value);
        void'(verify("ecc", value[31] && int'(value[20:16]) == ecc_last_level && int'(value[11:0]) == ecc_last_address,
                     $sformatf("ECC_LAST %h, model level %0d address %0d", value, ecc_last_level, ecc_last_address)));
      end
    end
    void'(verify("ecc", ecc_corrected_expected > 0 && ecc_uncorrectable_expected > 0,
                 "no lookup crossed the corrupted node"));

    // repair
    begin_change();
    reg_write(REG_ECC_INJECT0, 32'h0);
    reg_write(REG_ECC_INJECT1, 32'h0);
    reg_write(REG_ECC_INJECT2, 32'h0);
    device.ecc_inject = '0;
    stage(make_command(TABLE_NODE, 2, index, 144'(data)));
    barrier("ecc", ok);
    end_change();
    void'(result_checks.pop_back());
    ecc_counting = 1'b0;
    reg_write(REG_ECC_CLEAR, 32'h1);
    reg_read(REG_ECC_UNCORRECT, value);
    void'(verify("ecc", value == 0, $sformatf("ECC_UNCORRECTABLE reads %0d after ECC_CLEAR", value)));
    reg_read(REG_ECC_LAST, value);
    void'(verify("ecc", value == 0, $sformatf("ECC_LAST reads %h after ECC_CLEAR", value)));
  endtask

  task automatic oversubscription_phase();
    logic [31:0] first [4][COUNTERS];
    logic [31:0] last [4][COUNTERS];
    tally_s      tally;
    int          first_id;
    longint      offered;
    longint      dropped;
    longint      bytes_before;
    realtime     start;
    realtime     finish;
    realtime     span;
    real         busy;
    longint      bound;
    tb_frame     frame;

    wait_ports_up("oversubscription", 4'hF);
    read_port_counters(first);
    first_id     = next_frame_id;
    bytes_before = wire_bytes[OVERSUB_PORT];
    wire_bytes[OVERSUB_PORT] = 0;
    ingress_lossy = 1'b1;
    traffic(oversub_frames, MIX_OVERSUB, 1'b0);
    settle();
    ingress_lossy = 1'b0;
    read_port_counters(last);
    account(first_id, next_frame_id - 1, 4'hF, tally);
    compare_counters("oversubscription", first, last, tally, 1'b1);

    // offered and dropped wire bytes, against what the port can carry
    offered = 0;
    dropped = 0;
    for (int id = first_id; id < next_frame_id; id++) begin
      frame = frames[id];
      if (!frame.accepted || frame.allowed_ports == '0) continue;
      offered += frame.length + PREAMBLE + GAP;
      if (frame.egress_count == 0) dropped += frame.length + PREAMBLE + GAP;
    end
    start  = 1.0e12;
    finish = 0;
    for (int id = first_id; id < next_frame_id; id++) begin
      frame = frames[id];
      if (frame.sent_end - (frame.length + PREAMBLE) * BYTE_TIME < start)
        start = frame.sent_end - (frame.length + PREAMBLE) * BYTE_TIME;
      if (frame.sent_end > finish) finish = frame.sent_end;
    end
    bound = offered - longint'((finish - start) / BYTE_TIME) - 4096 - 1542;
    void'(verify("oversubscription", dropped >= bound,
                 $sformatf("%0d of %0d bytes dropped, at least %0d must be", dropped, offered, bound)));
    void'(verify("oversubscription", tally.missing[OVERSUB_PORT] > 0, "no frame was dropped at 4 x line rate"));
    span = wire_last[OVERSUB_PORT] - wire_first[OVERSUB_PORT];
    busy = real'(wire_bytes[OVERSUB_PORT]) * BYTE_TIME / span;
    note("oversubscription", $sformatf("%0d frames offered, %0d delivered, %0d dropped (%0d bytes, bound %0d), port busy %0.1f%%",
                                       next_frame_id - first_id, tally.delivered[OVERSUB_PORT],
                                       tally.missing[OVERSUB_PORT], dropped, bound, 100.0 * busy));
    if (tally.no_key[0] + tally.no_key[1] + tally.no_key[2] + tally.no_key[3] != 0)
      note("oversubscription", $sformatf("frames dropped at the ingress buffers (RX_OVERFLOW) by port: %0d/%0d/%0d/%0d",
                                         tally.no_key[0], tally.no_key[1], tally.no_key[2], tally.no_key[3]));
    wire_bytes[OVERSUB_PORT] += bytes_before;
  endtask

  // sdram window, one word per command
  task automatic wait_sdram_ready(string check);
    logic [31:0] status;
    realtime     start = $realtime;
    do begin
      reg_read(REG_SDR_CMD, status);
      if (!status[1]) wait_us(5);
    end while (!status[1] && $realtime - start < 400us);
    void'(verify(check, status[1], $sformatf("SDR_STATUS %h, controller not ready after 400 us", status)));
  endtask

  task automatic sdram_access(string check, bit write, logic [23:0] address, logic [31:0] data,
                              output logic [31:0] value);
    logic [31:0] status;
    realtime     start = $realtime;
    reg_write(REG_SDR_ADDR, 32'(address));
    if (write) reg_write(REG_SDR_WDATA, data);
    reg_write(REG_SDR_CMD, write ? 32'h2 : 32'h1);
    do reg_read(REG_SDR_CMD, status);
    while (status[0] && $realtime - start < 50us);
    if (status[0] || status[2])
      fail(check, $sformatf("sdram %s of word %h left SDR_STATUS %h", write ? "write" : "read", address, status));
    value = 32'h0;
    if (!write) reg_read(REG_SDR_RDATA, value);
  endtask

  task automatic read_record(string check, logic [23:0] address, output logic [127:0] record);
    logic [31:0] word;
    for (int index = 0; index < 4; index++) begin
      sdram_access(check, 1'b0, address + 24'(index), 32'h0, word);
      record[127 - 32 * index -: 32] = word;
    end
  endtask

  task automatic capture_phase(int count);
    logic [31:0]  value;
    logic [127:0] record;
    logic [127:0] expected [logic [34:0]];
    int           seen;
    wait_sdram_ready("capture");
    wait_ports_up("capture", 4'hF);
    reg_write(REG_CAP_CONTROL, 32'h2);
    reg_write(REG_CAP_CONTROL, 32'h1);
    reg_read(REG_CAP_COUNT, value);
    void'(verify("capture", value == 0, $sformatf("CAP_COUNT reads %0d after the clear", value)));
    @(negedge dut.clk_core);
    captured.delete();
    ring_expected.delete();
    capture_on = 1'b1;
    traffic(count, MIX_GOOD, 1'b1);
    settle();
    capture_on = 1'b0;
    reg_write(REG_CAP_CONTROL, 32'h0);
    wait_us(5);

    reg_read(REG_CAP_COUNT, value);
    void'(verify("capture", value == 32'(captured.size()),
                 $sformatf("CAP_COUNT %0d, %0d port results while enabled", value, captured.size())));
    reg_read(REG_CAP_WRPTR, value);
    void'(verify("capture", value == 32'(captured.size()), $sformatf("CAP_WRPTR %0d", value)));
    reg_read(REG_CAP_OVERFLOW, value);
    void'(verify("capture", value == 0, $sformatf("CAP_OVERFLOW %0d", value)));

    // every record once, in any order among results of one cycle
    foreach (captured[index]) expected[{captured[index][15:13], captured[index][127:96]}] = captured[index];
    seen = 0;
    for (int index = 0; index < captured.size(); index++) begin
      read_record("capture", 24'(4 * index), record);
      if (!expected.exists({record[15:13], record[127:96]})) begin
        fail("capture", $sformatf("ring slot %0d holds %h, no such result", index, record));
        continue;
      end
      void'(verify("capture", record == expected[{record[15:13], record[127:96]}],
                   $sformatf("ring slot %0d holds %h, the result was %h", index, record,
                             expected[{record[15:13], record[127:96]}])));
      expected.delete({record[15:13], record[127:96]});
      seen++;
    end
    note("capture", $sformatf("%0d records captured and read back", seen));
  endtask

  task automatic replay_phase(int count);
    key_t        key;
    logic [31:0] value;
    logic [127:0] record;
    realtime     start;

    wait_sdram_ready("replay");
    replay_expected.delete();
    replay_results.delete();
    for (int index = 0; index < count; index++) begin
      key = '0;
      key.ipv6  = random.chance(30);
      key.dst   = random_destination(key.ipv6);
      key.src   = key.ipv6 ? {random.next(), random.next()} : {32'(random.next()), 96'h0};
      key.proto = random.chance(50) ? 8'd6 : 8'd17;
      key.sport = 16'(random.next());
      key.dport = 16'(random.next());
      key.seq   = 32'(index);
      for (int word = 0; word < 12; word++)
        sdram_access("replay", 1'b1, KEY_WORDS + 24'(12 * index + word), key[383 - 32 * word -: 32], value);
      key.source = SRC_REPLAY;
      key.tag    = 32'(index);
      replay_expected.push_back(key);
    end
    reg_write(REG_RPL_COUNT, 32'(count));
    reg_read(REG_RPL_RATE, value);
    replay_rate    = int'(value[15:0]);
    replay_last    = -1;
    reg_write(REG_RPL_CONTROL, 32'h1);

    start = $realtime;
    do begin
      wait_us(5);
      reg_read(REG_RPL_STATUS, value);
    end while ((value[0] || value[1]) && $realtime - start < 1ms);
    void'(verify("replay", !value[0] && !value[1] && !value[3], $sformatf("RPL_STATUS %h after the run", value)));
    void'(verify("replay", replay_expected.size() == 0,
                 $sformatf("%0d loaded keys never reached a pipe", replay_expected.size())));
    reg_read(REG_RPL_DONE, value);
    void'(verify("replay", value == 32'(count), $sformatf("RPL_DONE %0d of %0d", value, count)));
    reg_read(REG_RPL_LOST, value);
    void'(verify("replay", value == 0, $sformatf("RPL_LOST %0d", value)));
    if (count > 1) check_replay_grid("replay", count, replay_rate, 1);

    for (int index = 0; index < count; index++) begin
      read_record("replay", RESULT_WORDS + 24'(4 * index), record);
      void'(verify("replay", replay_results.exists(index) && record == replay_results[index],
                   $sformatf("result unit of key %0d holds %h, the result was %h", index, record,
                             replay_results.exists(index) ? replay_results[index] : 128'h0)));
    end
    note("replay", $sformatf("%0d keys replayed, their results read back", count));
  endtask

  // host window at the speed of the bridge. Commands go out in batches of
  // 64 with a wait after each, and SDR_ADDR, which steps only for a command
  // taken, shows at the end of a batch whether every one was taken. A read
  // is fetched from SDR_RDATA after the next command has been taken, which
  // needs the read finished, and before the next read can finish. A read
  // that finished early would repeat its value in the next word, so a batch
  // with two equal neighbours is read again one word at a time, polling
  // SDR_STATUS. A batch that fails is sent again with a longer wait
  localparam int      SDRAM_BATCH    = 64;
  localparam realtime SDRAM_WAIT_MAX = 2000.0;

  realtime     sdram_wait [2] = '{500.0, 200.0};
  int          sdram_resends = 0;
  int          sdram_rereads = 0;
  logic [31:0] block_words [$];

  task automatic sdram_block(string check, bit write, logic [23:0] base, int count);
    int          tickets [$];
    int          address_ticket;
    int          batch;
    int          done = 0;
    bit          careful = 1'b0;
    bit          good;
    bit          repeated;
    bit          ok;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] read [$];
    realtime     start;

    if (!write) block_words.delete();
    while (done < count) begin
      batch = count - done < SDRAM_BATCH ? count - done : SDRAM_BATCH;
      reg_write(REG_SDR_ADDR, 32'(base + 24'(done)));
      for (int index = done; index < done + batch; index++) begin
        if (write) reg_write(REG_SDR_WDATA, block_words[index]);
        reg_write(REG_SDR_CMD, write ? 32'h2 : 32'h1);
        if (!write && !careful && index > done) tickets.push_back(usb.request_read(REG_SDR_RDATA));
        #(sdram_wait[write]);
        if (!write && careful) begin
          start = $realtime;
          do reg_read(REG_SDR_CMD, status);
          while (status[0] && $realtime - start < 50us);
          tickets.push_back(usb.request_read(REG_SDR_CMD));
          tickets.push_back(usb.request_read(REG_SDR_RDATA));
        end
      end
      if (!write && !careful) begin
        tickets.push_back(usb.request_read(REG_SDR_CMD));
        tickets.push_back(usb.request_read(REG_SDR_RDATA));
      end
      address_ticket = usb.request_read(REG_SDR_ADDR);

      // replies, with a status before every word of a careful batch and
      // before the last word of a fast one
      good = 1'b1;
      read.delete();
      for (int index = 0; index < (write ? 0 : batch); index++) begin
        if (careful || index == batch - 1) begin
          usb.collect(tickets.pop_front(), 1'b1, status, ok);
          if (!ok || status[0] || !status[1] || status[2]) good = 1'b0;
        end
        usb.collect(tickets.pop_front(), 1'b1, value, ok);
        if (!ok) good = 1'b0;
        read.push_back(value);
      end
      usb.collect(address_ticket, 1'b1, value, ok);
      if (!ok || value[23:0] != base + 24'(done + batch)) good = 1'b0;
      repeated = 1'b0;
      for (int index = 1; index < read.size(); index++) if (read[index] == read[index - 1]) repeated = 1'b1;

      start = $realtime;
      do reg_read(REG_SDR_CMD, status);
      while (status[0] && $realtime - start < 50us);
      if (good && repeated && !careful) begin
        careful = 1'b1;
        sdram_rereads++;
      end else if (good) begin
        foreach (read[index]) block_words.push_back(read[index]);
        done += batch;
        careful = 1'b0;
      end else begin
        sdram_resends++;
        sdram_wait[write] += 50.0;
        if (sdram_wait[write] > SDRAM_WAIT_MAX) begin
          fail(check, $sformatf("sdram %s of words %h to %h still failing with %0.0f ns after each command, SDR_ADDR %h",
                                write ? "write" : "read", base + 24'(done), base + 24'(done + batch - 1),
                                SDRAM_WAIT_MAX, value));
          return;
        end
      end
    end
    void'(verify(check, !status[0] && !status[2], $sformatf("SDR_STATUS %h after %0d words from %h", status, count, base)));
  endtask

  // flows of one ingress port whose lookups all leave on one egress port
  key_t rate_flows [4][$];
  bit   rate_stop = 1'b0;
  int   rate_feeders = 0;

  function automatic void choose_rate_flows(int ingress, int egress, int count, ref int groups [int]);
    key_t    key;
    lookup_s outcome;
    int      tries = 0;
    rate_flows[ingress].delete();
    while (rate_flows[ingress].size() < count && tries < 100000) begin
      tries++;
      key        = '0;
      key.dst    = random_destination(1'b0);
      key.src    = {32'(random.next()), 96'h0};
      key.proto  = random.chance(50) ? 8'd6 : 8'd17;
      key.sport  = 16'(random.next());
      key.dport  = 16'(random.next());
      key.source = 3'(ingress);
      key.length = 16'(RATE_LENGTH);
      outcome = fib_lookup(device.active_image(), key);
      if (!outcome.forwarded || outcome.port != egress) continue;
      rate_flows[ingress].push_back(key);
      groups[outcome.group] = 1;
    end
  endfunction

  // a few frames always wait in the phy, so that it sends back to back
  task automatic rate_feed(int port);
    int      index = 0;
    key_t    flow;
    tb_frame frame;
    while (!rate_stop) begin
      while (phy_waiting[port].size() < 4) begin
        flow = rate_flows[port][index % rate_flows[port].size()];
        index++;
        frame = build_frame(next_frame_id++, port, KIND_IPV4, 1'b0, 1'b0, flow.dst, flow.src, flow.proto, flow.sport,
                            flow.dport, RATE_LENGTH, random);
        frames[frame.id] = frame;
        pending[port].push_back(frame.id);
        phy_waiting[port].push_back(frame);
      end
      wait_us(0.5);
    end
  endtask

  function automatic real ratio_error(real measured, real expected);
    return measured > expected ? measured / expected - 1.0 : 1.0 - measured / expected;
  endfunction

  // capture ring records as read back, each against the record that the
  // intake order gives its slot
  function automatic void compare_ring(string check, int count);
    logic [127:0] record;
    if (ring_expected.size() != count)
      fail(check, $sformatf("the intake order gives %0d records, %0d port results were captured",
                            ring_expected.size(), count));
    for (int index = 0; index < count && index < ring_expected.size(); index++) begin
      record = {block_words[4 * index], block_words[4 * index + 1], block_words[4 * index + 2],
                block_words[4 * index + 3]};
      if (record !== ring_expected[index])
        fail(check, $sformatf("ring slot %0d holds %h, the intake order gives %h", index, record,
                              ring_expected[index]));
      else
        pass(check);
    end
  endfunction

  task automatic line_rate_phase();
    logic [31:0] first [4][COUNTERS];
    logic [31:0] last [4][COUNTERS];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] rate_register;
    logic [127:0] record;
    int          groups [int];
    int          sent [4];
    int          wrong_port [4];
    int          keys;
    int          egress;
    int          failed_before;
    int          load_resends;
    int          load_rereads;
    int          frames_sent;
    int          window_records;
    key_t        key;
    tally_s      tally;
    realtime     start;
    realtime     load_start;
    realtime     load_time;
    realtime     traffic_start;
    realtime     window;
    realtime     spread_bound;
    real         rx_rate [4];
    real         tx_rate [4];
    real         key_rate;
    real         core_mhz;
    real         bandwidth;
    longint      span;
    longint      expected_span;
    longint      key_bursts;
    longint      write_bursts;
    longint      edges;
    longint      results_before;
    string       text;

    failed_before = failures(traffic_checks);
    wait_sdram_ready("line_rate_capture");
    wait_ports_up("line_rate_ports", 4'hF);

    // port p sends to port p + 1, so each egress port carries exactly one
    // port's line rate
    for (int port = 0; port < 4; port++) begin
      choose_rate_flows(port, (port + 1) % 4, 8, groups);
      if (rate_flows[port].size() == 0) begin
        fail("line_rate_ports", $sformatf("no route of the active image leads from port %0d to port %0d", port,
                                          (port + 1) % 4));
        return;
      end
    end
    text = "";
    foreach (groups[group]) text = {text, $sformatf(" %0d", group)};
    note("line_rate_ports", {"8 flows per port, port p to port p + 1 mod 4, through groups", text});

    // replay keys through the bridge, enough for the whole traffic window
    keys = (rate_us - 40) * 5 / 2;
    if (keys < 2) begin
      fail("line_rate_replay", $sformatf("%0d us of traffic leaves no room for a replay run", rate_us));
      return;
    end
    replay_expected.delete();
    replay_results.delete();
    block_words.delete();
    for (int index = 0; index < keys; index++) begin
      key       = '0;
      key.ipv6  = random.chance(30);
      key.dst   = random_destination(key.ipv6);
      key.src   = key.ipv6 ? {random.next(), random.next()} : {32'(random.next()), 96'h0};
      key.proto = random.chance(50) ? 8'd6 : 8'd17;
      key.sport = 16'(random.next());
      key.dport = 16'(random.next());
      key.seq   = 32'(index);
      for (int word = 0; word < 12; word++) block_words.push_back(key[383 - 32 * word -: 32]);
      key.source = SRC_REPLAY;
      key.tag    = 32'(index);
      replay_expected.push_back(key);
    end
    load_start   = $realtime;
    load_resends = sdram_resends;
    sdram_block("line_rate_replay", 1'b1, KEY_WORDS, 12 * keys);
    load_time = $realtime - load_start;
    note("line_rate_replay", $sformatf("%0d keys (%0d words) loaded over the bridge in %0.1f us, %0d batches sent again, %0.0f ns after each command",
                                       keys, 12 * keys, load_time / 1000.0, sdram_resends - load_resends, sdram_wait[1]));
    reg_write(REG_RPL_COUNT, 32'(keys));
    reg_read(REG_RPL_RATE, rate_register);

    // capture from an empty ring
    read_port_counters(first);
    reg_write(REG_CAP_CONTROL, 32'h2);
    reg_write(REG_CAP_CONTROL, 32'h1);
    reg_read(REG_CAP_COUNT, value);
    void'(verify("line_rate_capture", value == 0, $sformatf("CAP_COUNT reads %0d after the clear", value)));
    @(negedge dut.clk_core);
    captured.delete();
    captured_cycle.delete();
    ring_expected.delete();
    capture_on = 1'b1;
    results_before = results_total;

    // all four ports at line rate, replay started once they run
    foreach (rx_starts[port]) begin
      rx_starts[port]         = 0;
      rx_spacing_errors[port] = 0;
      tx_starts[port]         = 0;
      tx_back_to_back[port]   = 0;
    end
    rate_first_id = next_frame_id;
    rate_stop     = 1'b0;
    rate_watch    = 1'b1;
    for (int port = 0; port < 4; port++) begin
      automatic int lane = port;
      rate_feeders++;
      fork
        begin
          rate_feed(lane);
          rate_feeders--;
        end
      join_none
    end
    traffic_start = $realtime;
    wait_us(20);
    replay_check = "line_rate_replay";
    replay_taken = 0;
    replay_first = -1;
    replay_last  = -1;
    reg_write(REG_RPL_CONTROL, 32'h1);

    start = $realtime;
    do begin
      wait_us(20);
      reg_read(REG_RPL_STATUS, status);
    end while ((status[0] || status[1]) && $realtime - start < 2.0 * real'(keys) * 400.0 + 1.0e5);
    while ($realtime - traffic_start < real'(rate_us) * 1000.0 || $realtime - replay_last_time < 20us) wait_us(1);
    rate_stop = 1'b1;
    wait (rate_feeders == 0);
    settle();
    capture_on = 1'b0;
    reg_write(REG_CAP_CONTROL, 32'h0);
    wait_us(5);
    rate_watch   = 1'b0;
    replay_check = "replay";
    read_port_counters(last);

    // every frame received, looked up and sent on port p + 1
    account(rate_first_id, next_frame_id - 1, 4'h0, tally);
    compare_counters("line_rate_ports", first, last, tally, 1'b1);
    sent        = '{default: 0};
    wrong_port  = '{default: 0};
    frames_sent = next_frame_id - rate_first_id;
    for (int id = rate_first_id; id < next_frame_id; id++) begin
      sent[frames[id].ingress]++;
      if (frames[id].egress_count != 1 || frames[id].egress_port != (frames[id].ingress + 1) % 4)
        wrong_port[frames[id].ingress]++;
    end

    // rates at the pins. An egress frame waits at most one frame time for
    // the one before it, plus the backlog that a receive clock 137 ppm
    // faster than clk_tx builds over the window, plus 100 ns of crossings
    window = $realtime - traffic_start;
    spread_bound = real'(RATE_LENGTH + PREAMBLE + GAP) * BYTE_TIME + (RX_PPM_LIMIT + TX_PPM) * 1.0e-6 * window + 100.0;
    for (int port = 0; port < 4; port++) begin
      egress = (port + 1) % 4;
      rx_rate[port] = rx_starts[port] > 1 ? real'(rx_starts[port] - 1) / (rx_last[port] - rx_first[port]) * 1000.0 : 0.0;
      tx_rate[egress] = tx_starts[egress] > 1 ? real'(tx_starts[egress] - 1) / (tx_last[egress] - tx_first[egress]) * 1000.0
                                              : 0.0;
      void'(verify("line_rate_ports", rx_starts[port] == sent[port] && sent[port] > 1,
                   $sformatf("port %0d: %0d frames started at the receive pins, %0d sent", port, rx_starts[port],
                             sent[port])));
      void'(verify("line_rate_ports", rx_spacing_errors[port] == 0, rx_spacing_error[port]));
      void'(verify("line_rate_ports", ratio_error(rx_rate[port], LINE_MPPS) <= RX_PPM_LIMIT * 1.0e-6 + 1.0e-6,
                   $sformatf("port %0d receives %0.6f Mpps, line rate %0.6f", port, rx_rate[port], LINE_MPPS)));
      void'(verify("line_rate_ports", wrong_port[port] == 0,
                   $sformatf("%0d frames from port %0d did not leave once on port %0d", wrong_port[port], port, egress)));
      void'(verify("line_rate_ports", tx_starts[egress] == sent[port],
                   $sformatf("port %0d sent %0d frames, port %0d received %0d for it", egress, tx_starts[egress], port,
                             sent[port])));
      void'(verify("line_rate_ports", tx_transit_max[egress] - tx_transit_min[egress] <= spread_bound,
                   $sformatf("port %0d: time from the end of a frame at port %0d to its start at port %0d spans %0.1f to %0.1f ns, bound %0.1f ns",
                             egress, port, egress, tx_transit_min[egress], tx_transit_max[egress], spread_bound)));
      void'(verify("line_rate_ports", tx_starts[egress] > 1
                   && ratio_error(tx_rate[egress], rx_rate[port]) <= spread_bound / (tx_last[egress] - tx_first[egress]),
                   $sformatf("port %0d sends %0.6f Mpps, its source port %0d receives %0.6f Mpps", egress,
                             tx_rate[egress], port, rx_rate[port])));
    end
    void'(verify("line_rate_ports", failures(traffic_checks) == failed_before,
                 $sformatf("%0d lookup, key or egress checks failed at line rate", failures(traffic_checks) - failed_before)));
    note("line_rate_ports", $sformatf("%0d frames in %0.1f us, %0d lookups checked against the model with latency %0d",
                                      frames_sent, window / 1000.0, results_total - results_before, L));
    for (int port = 0; port < 4; port++)
      note("line_rate_ports", $sformatf("port %0d: received %0d frames at %0.5f Mpps (%0.0f ppm), sent %0d at %0.5f Mpps (%0d back to back), transit %0.1f to %0.1f ns",
                                        port, rx_starts[port], rx_rate[port], (rx_rate[port] / LINE_MPPS - 1.0) * 1.0e6,
                                        tx_starts[port], tx_rate[port], tx_back_to_back[port], tx_transit_min[port],
                                        tx_transit_max[port]));
    note("line_rate_ports", $sformatf("in all %0.4f Mpps received, %0.4f Mpps sent", rx_rate[0] + rx_rate[1] + rx_rate[2]
                                      + rx_rate[3], tx_rate[0] + tx_rate[1] + tx_rate[2] + tx_rate[3]));

    // capture ring
    reg_read(REG_CAP_COUNT, value);
    void'(verify("line_rate_capture", value == 32'(captured.size()),
                 $sformatf("CAP_COUNT %0d, %0d port results while enabled", value, captured.size())));
    reg_read(REG_CAP_WRPTR, value);
    void'(verify("line_rate_capture", value == 32'(captured.size() % (1 << 21)), $sformatf("CAP_WRPTR %0d", value)));
    reg_read(REG_CAP_OVERFLOW, value);
    void'(verify("line_rate_capture", value == 0, $sformatf("CAP_OVERFLOW %0d", value)));
    void'(verify("line_rate_capture", captured.size() == frames_sent,
                 $sformatf("%0d port results while capture ran, %0d frames sent", captured.size(), frames_sent)));
    load_start   = $realtime;
    load_resends = sdram_resends;
    load_rereads = sdram_rereads;
    sdram_block("line_rate_capture", 1'b0, 24'h0, 4 * captured.size());
    if (block_words.size() == 4 * captured.size()) compare_ring("line_rate_capture", captured.size());
    else fail("line_rate_capture", $sformatf("%0d of %0d ring words read back", block_words.size(), 4 * captured.size()));
    note("line_rate_capture", $sformatf("%0d records at %0.4f Mpps, every one read back and compared in %0.1f us (%0d batches sent again, %0d read again with status, %0.0f ns after each command)",
                                        captured.size(), captured.size() > 1 ? real'(captured.size() - 1)
                                        / real'(captured_cycle[$] - captured_cycle[0]) * 50.0 : 0.0,
                                        ($realtime - load_start) / 1000.0, sdram_resends - load_resends,
                                        sdram_rereads - load_rereads, sdram_wait[0]));

    // replay run
    void'(verify("line_rate_replay", !status[0] && !status[1] && !status[2] && !status[3],
                 $sformatf("RPL_STATUS %h after the run (running, outstanding, rate missed, refused)", status)));
    void'(verify("line_rate_replay", replay_expected.size() == 0 && replay_taken == keys,
                 $sformatf("%0d of %0d loaded keys reached a pipe", replay_taken, keys)));
    reg_read(REG_RPL_DONE, value);
    void'(verify("line_rate_replay", value == 32'(keys), $sformatf("RPL_DONE %0d of %0d", value, keys)));
    reg_read(REG_RPL_LOST, value);
    void'(verify("line_rate_replay", value == 0, $sformatf("RPL_LOST %0d", value)));
    sdram_block("line_rate_replay", 1'b0, RESULT_WORDS, 4 * keys);
    for (int index = 0; index < keys && 4 * index + 3 < block_words.size(); index++) begin
      record = {block_words[4 * index], block_words[4 * index + 1], block_words[4 * index + 2], block_words[4 * index + 3]};
      void'(verify("line_rate_replay", replay_results.exists(index) && record == replay_results[index],
                   $sformatf("result unit of key %0d holds %h, the result was %h", index, record,
                             replay_results.exists(index) ? replay_results[index] : 128'h0)));
    end
    void'(verify("line_rate_replay", block_words.size() == 4 * keys,
                 $sformatf("%0d of %0d result words read back", block_words.size(), 4 * keys)));

    // replay rate against 2.5 M keys/s. Key k falls due KEY_SPACING k cycles
    // after key 0 and is never taken before. It waits at most one cycle, for
    // a port key in its pipe, because port keys of one pipe are at least 14
    // cycles apart
    span          = replay_last - replay_first;
    expected_span = longint'(KEY_SPACING) * longint'(keys - 1);
    key_rate      = replay_taken > 1 ? real'(replay_taken - 1) / real'(span) * 50.0 : 0.0;
    core_mhz      = real'(span) / (replay_last_time - replay_first_time) * 1000.0;
    void'(verify("replay_rate", replay_taken == keys && replay_late_min >= 0 && replay_late_max <= 1,
                 $sformatf("%0d keys in %0d core cycles (%0.5f M keys/s at 50 MHz), each taken %0d to %0d cycles after its due cycle, 0 to 1 allowed",
                           replay_taken, span, key_rate, replay_late_min, replay_late_max)));
    note("replay_rate", $sformatf("%0d keys in %0d core cycles (%0d for 2.5 M keys/s) with RPL_RATE %0d: %0.5f M keys/s at 50 MHz, %0.5f M keys/s of board time (core clock %0.4f MHz), each key %0d to %0d cycles after its due cycle",
                                  replay_taken, span, expected_span, rate_register, key_rate,
                                  real'(replay_taken - 1) / (replay_last_time - replay_first_time) * 1000.0, core_mhz,
                                  replay_late_min, replay_late_max));

    // sdram traffic between the first and the last replay key
    key_bursts   = sdram_reads_at[1] - sdram_reads_at[0];
    write_bursts = sdram_writes_at[1] - sdram_writes_at[0];
    edges        = sdram_edges_at[1] - sdram_edges_at[0];
    window_records = 0;
    foreach (captured_cycle[index])
      if (captured_cycle[index] >= replay_first + L && captured_cycle[index] <= replay_last + L) window_records++;
    bandwidth = 16.0 * real'(key_bursts + write_bursts) / (replay_last_time - replay_first_time) * 1000.0;
    note("line_rate_replay", $sformatf("%0d keys and their results read back and compared, none lost", keys));
    note("line_rate_replay", $sformatf("sdram over the replay run (%0.1f us): %0d key bursts read, %0d record and result bursts written (%0d records), %0.1f MB/s, data on %0.1f%% of %0d clock cycles",
                                       (replay_last_time - replay_first_time) / 1000.0, key_bursts, write_bursts,
                                       window_records, bandwidth, 400.0 * real'(key_bursts + write_bursts) / real'(edges),
                                       edges));
  endtask

  // resets
  function automatic void mark_in_flight(bit [3:0] ports);
    foreach (frames[id])
      if (ports[frames[id].ingress] && frames[id].egress_count == 0) frames[id].may_be_lost = 1'b1;
    for (int port = 0; port < 4; port++)
      if (ports[port]) lossy[port] = 1'b1;
  endfunction

  task automatic reset_rx_phase();
    int      failed_before;
    int      first_id = next_frame_id;
    realtime start;

    failed_before = failures(traffic_checks);
    read_port_counters(phase_counts);
    background(MIX_GOOD);
    for (int port = 0; port < 4; port++) begin
      wait_us(25);
      mark_in_flight(4'(1 << port));
      phy_paused[port] = 1'b1;
      reg_write(REG_RESET, 32'(1 << (4 + port)));
      start = $realtime;
      while (dut.rst_rx_n[port] && $realtime - start < 50us) wait_us(0.02);
      void'(verify("reset_rx", !dut.rst_rx_n[port], $sformatf("RESET bit %0d did not reset receive domain %0d",
                                                              4 + port, port)));
      seq_restart[port] = 1'b1;
      @(posedge dut.rst_rx_n[port]);
      phy_paused[port] = 1'b0;
      wait_ports_up("reset_rx", 4'(1 << port));
      wait_us(5);
      lossy[port] = 1'b0;
    end
    wait_us(40);
    stop_background();
    settle();
    account_frames("reset_rx", first_id, 1'b1);
    void'(verify("reset_rx", failures(traffic_checks) == failed_before,
                 $sformatf("%0d traffic checks failed across the receive resets", failures(traffic_checks) - failed_before)));
  endtask

  task automatic reset_tx_phase();
    int      failed_before;
    int      first_id = next_frame_id;
    realtime start;
    realtime asserted;
    logic [31:0] counts_before [4][COUNTERS];
    logic [31:0] counts_after [4][COUNTERS];
    failed_before = failures(traffic_checks);
    read_port_counters(counts_before);
    background(MIX_GOOD);
    wait_us(40);
    mark_in_flight(4'hF);
    tx_disturbed = 1'b1;
    reg_write(REG_RESET, 32'h2);
    start = $realtime;
    while (dut.rst_tx_n && $realtime - start < 50us) wait_us(0.02);
    void'(verify("reset_tx", !dut.rst_tx_n, "RESET bit 1 did not reset the transmit domain"));
    asserted = $realtime;
    while (!dut.rst_tx_n && $realtime - start < 60us) #1;
    note("reset_tx", $sformatf("transmit domain in reset from %0.3f to %0.3f us, frames up to %0d may be lost",
                               asserted / 1000.0, $realtime / 1000.0, next_frame_id - 1));
    wait_us(2);
    tx_disturbed = 1'b0;
    wait_ports_up("reset_tx", 4'hF);
    wait_us(5);
    lossy = '{default: 1'b0};
    wait_us(60);
    stop_background();
    settle();
    account_frames("reset_tx", first_id, 1'b0);
    note("reset_tx", $sformatf("%0d frames cut on the wire", truncated_frames));
    read_port_counters(counts_after);
    note("reset_tx", drop_text(counts_before, counts_after));
    void'(verify("reset_tx", failures(traffic_checks) == failed_before,
                 $sformatf("%0d traffic checks failed across the transmit reset", failures(traffic_checks) - failed_before)));
  endtask

  task automatic reset_sdram_phase();
    int      failed_before;
    realtime start;
    realtime asserted;
    failed_before = failures(traffic_checks);
    if (present[UNIT_PORTS]) background(MIX_GOOD);
    wait_us(20);
    #(sdram_reset_delay);
    reg_write(REG_RESET, 32'h4);
    start = $realtime;
    while (dut.rst_sdram_n && $realtime - start < 50us) #1;
    void'(verify("reset_sdram", !dut.rst_sdram_n, "RESET bit 2 did not reset the sdram domain"));
    sdram.restart();
    asserted = $realtime;
    while (!dut.rst_sdram_n && $realtime - start < 60us) #1;
    note("reset_sdram", $sformatf("sdram domain in reset from %0.3f to %0.3f us", asserted / 1000.0, $realtime / 1000.0));
    if (present[UNIT_CAPTURE]) begin
      logic [31:0] value;
      logic [31:0] word = 32'(random.next());
      wait_sdram_ready("reset_sdram");
      sdram_access("reset_sdram", 1'b1, 24'h7FFFF0, word, value);
      sdram_access("reset_sdram", 1'b0, 24'h7FFFF0, 32'h0, value);
      void'(verify("reset_sdram", value == word, $sformatf("word written after the reset reads %h, written %h", value,
                                                           word)));
      void'(verify("reset_sdram", sdram.errors == 0 && sdram.mode_loaded,
                   $sformatf("sdram initialisation after the reset: %s", sdram.errors != 0 ? sdram.first_error
                                                                                       : "no mode register load")));
    end else begin
      wait_us(40);
    end
    if (present[UNIT_PORTS]) begin
      stop_background();
      settle();
    end
    void'(verify("reset_sdram", failures(traffic_checks) == failed_before,
                 $sformatf("%0d traffic checks failed across the sdram reset", failures(traffic_checks) - failed_before)));
  endtask

  task automatic reset_usb_phase();
    int          failed_before;
    int          ticket;
    bit          ok;
    logic [31:0] value;
    logic [31:0] scratch;
    longint      results_before;
    longint      results_during;
    realtime     start;

    failed_before = failures(traffic_checks);
    if (present[UNIT_PORTS]) background(MIX_GOOD);
    if (present[UNIT_TEST]) begin
      generator_enable(2);
      wait_generator_start(ok);
      cycles(L + 20);
    end
    scratch = 32'(random.next());
    reg_write(REG_SCRATCH, scratch);
    reg_read(REG_SCRATCH, value);

    // the read waits in the chip until the bridge leaves reset
    reg_write(REG_RESET, 32'h8);
    usb.drain();
    usb.hold = 1'b1;
    ticket = usb.request_read(REG_SCRATCH);
    start = $realtime;
    while (dut.host.rst_usb_n && $realtime - start < 20us) #1;
    void'(verify("reset_usb", !dut.host.rst_usb_n, "RESET bit 3 did not reset the usb domain"));
    results_before = results_total;
    @(posedge dut.host.rst_usb_n);
    usb.hold = 1'b0;
    results_during = results_total - results_before;
    usb.collect(ticket, 1'b1, value, ok);
    void'(verify("reset_usb", ok && value == scratch,
                 $sformatf("first read after the usb reset: reply %0d, SCRATCH %h, written %h", ok, value, scratch)));
    if (present[UNIT_CORE])
      void'(verify("reset_usb", results_during > 0 || !present[UNIT_TEST],
                   "no lookup result while the usb domain was in reset"));
    if (present[UNIT_TEST]) generator_disable();
    if (present[UNIT_PORTS]) begin
      stop_background();
      settle();
    end
    void'(verify("reset_usb", failures(traffic_checks) == failed_before,
                 $sformatf("%0d traffic checks failed across the usb reset", failures(traffic_checks) - failed_before)));
  endtask

  task automatic rx_unplug_phase();
    int          port = 1;
    int          first_id = next_frame_id;
    int          failed_before;
    logic [31:0] loss_before;
    logic [31:0] value;
    realtime     start;
    realtime     lost_at;
    logic [31:0] counts_before [4][COUNTERS];
    logic [31:0] counts_after [4][COUNTERS];
    bit          ok;

    failed_before = failures(traffic_checks);
    reg_read(port_register(port, PORT_CLK_LOSS), loss_before);
    read_port_counters(counts_before);
    background(MIX_GOOD);

    // cut the clock in the middle of a frame
    start = $realtime;
    while (!(phy_in_frame[port] && phy_position[port] > 60 && frames.exists(next_frame_id - 1))
           && $realtime - start < 300us) #2;
    void'(verify("rx_unplug", phy_in_frame[port], "no frame on the wire to cut"));
    mark_in_flight(4'(1 << port));
    background_ports[port] = 1'b0;
    phy_plugged[port] = 1'b0;
    lost_at = $realtime;
    note("rx_unplug", $sformatf("port %0d clock stopped at %0.3f us in frame %0d, byte %0d", port, lost_at / 1000.0,
                                next_frame_id - 1, phy_position[port]));
    while (dut.rx_clock_present[port] && $realtime - lost_at < 5us) #1;
    void'(verify("rx_unplug", !dut.rx_clock_present[port] && $realtime - lost_at <= 1.2us,
                 $sformatf("clock loss reported after %0.2f us", ($realtime - lost_at) / 1000.0)));
    wait_us(30);
    reg_read(REG_STATUS, value);
    void'(verify("rx_unplug", !value[port] && !value[4 + port] && value[3:0] == (4'hF & ~4'(1 << port)),
                 $sformatf("STATUS %h with port %0d unplugged", value, port)));

    // back, and up again after its clean time
    // a clock loss keeps seq, so the first key after it follows the last one
    phy_plugged[port] = 1'b1;
    note("rx_unplug", $sformatf("port %0d clock back at %0.3f us", port, $realtime / 1000.0));
    wait_ports_up("rx_unplug", 4'(1 << port), 3ms);
    note("rx_unplug", $sformatf("port %0d up again at %0.3f us", port, $realtime / 1000.0));
    wait_us(5);
    lossy[port] = 1'b0;
    background_ports[port] = 1'b1;
    wait_us(60);
    stop_background();
    settle();
    reg_read(port_register(port, PORT_CLK_LOSS), value);
    void'(verify("rx_unplug", value == loss_before + 1, $sformatf("CLK_LOSS went up by %0d", value - loss_before)));
    read_port_counters(counts_after);
    note("rx_unplug", drop_text(counts_before, counts_after));

    phase_counts = counts_before;
    account_frames("rx_unplug", first_id, 1'b1);
    void'(verify("rx_unplug", failures(traffic_checks) == failed_before,
                 $sformatf("%0d traffic checks failed across the unplug", failures(traffic_checks) - failed_before)));
  endtask

  // core reset alone, or the board reset pin. Either is followed by the
  // table clear, which MGR_STATUS must show for its specified length
  localparam int CLEAR_CYCLES = 40960;
  localparam int CLEAR_EARLY  = 16;
  localparam int CLEAR_MARGIN = 256;

  // the result word that most lookups of an image end on
  function automatic int busiest_result(fib_image image);
    int    uses [int];
    int    best = -1;
    key_t  key;
    walk_s walk;
    for (int index = 0; index < 400; index++) begin
      key      = '0;
      key.ipv6 = random.chance(30);
      key.dst  = random_destination(key.ipv6);
      walk     = fib_walk(image, key);
      if (walk.result_index < 0 || !image.result[walk.result_index][8]) continue;
      uses[walk.result_index] = uses.exists(walk.result_index) ? uses[walk.result_index] + 1 : 1;
      if (best < 0 || uses[walk.result_index] > uses[best]) best = walk.result_index;
    end
    return best;
  endfunction

  // slots hit by the first generator keys of every pipe
  function automatic void generator_slots(fib_image image, int limit, ref int slots [$]);
    bit [63:0] state;
    lookup_s   outcome;
    slots.delete();
    for (int pipe = 0; pipe < 4; pipe++) begin
      state = generator_start(gen_seed, pipe);
      for (longint index = 0; index < gen_taken[pipe] && index < 64; index++) begin
        outcome = fib_lookup(image, generator_key(state, gen_mode, 32'(index), 32'h0));
        if (outcome.forwarded && slots.size() < limit && !(outcome.slot inside {slots})) slots.push_back(outcome.slot);
        state = xorshift64(state);
      end
    end
  endfunction

  // the model takes the commands that waited for the clear
  function automatic void end_clear();
    command_s waiting [$] = device.held;
    device.held.delete();
    device.commit_window = 0;
    foreach (waiting[index])
      device.stage(waiting[index].table_id, waiting[index].level, waiting[index].address, waiting[index].data);
  endfunction

  task automatic reset_core_phase(string check, bit pin);
    int          failed_before;
    int          ticket [$];
    logic [15:0] address [$] = '{REG_SCRATCH, REG_HIT_STATUS, REG_CONTROL, REG_MGR_STATUS, REG_ECC_INJECT0,
                                 REG_LAT_EXPECT, REG_GEN_CONTROL, REG_TBL_DATA0, REG_ECC_CORRECTED, REG_ECC_UNCORRECT,
                                 REG_ECC_LAST, REG_LAT_COUNT, REG_LAT_ERRORS, REG_GEN_COUNT_LO, REG_CYCLE_LO};
    logic [31:0] expected [$] = '{32'h0, 32'h2, 32'hF, 32'h6, 32'h0, 32'(L), 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                                  32'h0, 32'h0, 32'h0, 32'h0};
    logic [15:0] counters [$] = '{REG_ECC_CORRECTED, REG_ECC_UNCORRECT, REG_ECC_LAST, REG_LAT_COUNT, REG_LAT_ERRORS,
                                  REG_GEN_COUNT_LO};
    logic [31:0] value;
    logic [35:0] counts [int];
    string       readings = "";
    fib_image    keep;
    command_s    commands [$];
    command_s    states [$];
    key_t        key;
    int          slots [$];
    int          result_index;
    int          gap_percent;
    bit          waiting;
    bit          done;
    bit          ok;
    realtime     start;
    longint      release_cycle;
    longint      first_request;
    longint      clear_end;
    longint      misses_before;
    longint      down_before;
    int          resets_before;
    int          first_id = next_frame_id;

    failed_before = failures(traffic_checks);
    keep   = device.active_image().copy();
    lookup_check = check;
    if (present[UNIT_PORTS]) begin
      read_port_counters(phase_counts);
      background(MIX_GOOD);
    end
    if (present[UNIT_TEST]) begin
      generator_enable(2);
      wait_generator_start(ok);
    end
    reg_write(REG_SCRATCH, 32'h5A5A_0F0F);
    reg_write(REG_ECC_INJECT0, 32'h0000_0100);
    if (present[UNIT_TEST]) reg_write(REG_LAT_EXPECT, 32'd90);
    reg_read(REG_SCRATCH, value);
    wait_us(20);

    // counters the reset must clear, and slots that have hits
    foreach (counters[index]) begin
      reg_read(counters[index], value);
      readings = {readings, $sformatf(" %h", value)};
    end
    note(check, {"ECC_CORRECTED, ECC_UNCORRECTABLE, ECC_LAST, LAT_COUNT, LAT_ERRORS and GEN_COUNT_LO before the reset:",
                 readings});
    if (present[UNIT_TEST]) generator_slots(keep, 32, slots);

    // every frame still inside may be lost, the ports stay down until their clocks are clean
    mark_in_flight(4'hF);
    reset_results = 0;
    reset_keys    = 0;
    resets_before = core_resets;
    gap_percent   = usb.gap_percent;
    if (pin) begin
      tx_disturbed = 1'b1;
      reset_n = 1'b0;
      foreach (address[index]) ticket.push_back(usb.request_read(address[index]));
      wait_us(0.5);
      void'(verify(check, phy_reset_n == 4'h0, $sformatf("PHY resets %b during the board reset", phy_reset_n)));
      wait_us(1.5);
      reset_n = 1'b1;
    end else begin
      // no gaps on the usb fifo, so that the first read reaches the bridge
      // before the reset stops it and waits there for the release
      usb.gap_percent = 0;
      reg_write(REG_RESET, 32'h1);
      foreach (address[index]) ticket.push_back(usb.request_read(address[index]));
    end
    start = $realtime;
    while (dut.rst_core_n && $realtime - start < 20us) #1;
    void'(verify(check, !dut.rst_core_n, "the core reset was not asserted"));

    // the model starts from its reset image and holds what is staged during the clear
    device = new();
    device.commit_window = 1;
    data_known = 1'b0;
    for (int pipe = 0; pipe < 4; pipe++) gen_armed[pipe] = 1'b0;
    seq_restart = '{default: 1'b1};
    if (pin) usb.hold = 1'b0;

    // the first command after the release
    start = $realtime;
    while (!dut.rst_core_n && $realtime - start < 100us) @(posedge dut.clk_core or posedge dut.rst_core_n);
    if (!dut.rst_core_n) begin
      fail(check, $sformatf("the core reset is still asserted 100 us after it began (%0d assertions)",
                            core_resets - resets_before));
      finish_run();
    end
    release_cycle = cycle;
    waiting = !dut.host.bridge.command_empty;
    first_request = -1;
    start = $realtime;
    while (first_request < 0 && $realtime - start < 20us) begin
      @(posedge dut.clk_core);
      #0.1;
      if (dut.host.bus_valid && dut.host.bus_ready) first_request = cycle - release_cycle;
    end
    usb.gap_percent = gap_percent;
    if (waiting) begin
      note(check, $sformatf("first register request taken in core cycle %0d after the release, a command was waiting",
                            first_request));
      void'(verify(check, first_request >= 1 && first_request <= 2,
                   $sformatf("first register request taken %0d core cycles after the release", first_request)));
    end else begin
      note(check, $sformatf("first register request taken in core cycle %0d after the release, none was waiting",
                            first_request));
      if (pin) void'(verify(check, first_request >= 1, "no register request after the release"));
      else fail(check, "no command was waiting in the bridge at the release, so the first cycle after it was not tested");
    end
    wait_us(20);
    tx_disturbed = 1'b0;
    void'(verify(check, core_resets - resets_before == 1,
                 $sformatf("the core reset was asserted %0d times", core_resets - resets_before)));

    // register state after the reset, inside the clear
    foreach (ticket[index]) begin
      usb.collect(ticket[index], 1'b1, value, ok);
      if (address[index] == REG_CYCLE_LO)
        void'(verify(check, ok && value < 2000, $sformatf("CYCLE_LO reads %0d just after the reset", value)));
      else if (present[UNIT_TEST] || !(address[index] inside {REG_HIT_STATUS, REG_LAT_EXPECT, REG_GEN_CONTROL,
                                                              REG_LAT_COUNT, REG_LAT_ERRORS, REG_GEN_COUNT_LO}))
        void'(verify(check, ok && value == expected[index],
                     $sformatf("0x%04h reads %h after the reset, expected %h", address[index], value, expected[index])));
    end
    void'(verify(check, reset_results == 0 && reset_keys == 0,
                 $sformatf("%0d results and %0d port keys while the core was in reset", reset_results, reset_keys)));

    // with the roots cleared every lookup misses
    if (present[UNIT_TEST]) begin
      misses_before = results_total;
      generator_enable(2);
      wait_generator_start(ok);
      cycles(300);
      generator_disable();
      void'(verify(check, results_total > misses_before, "no lookup after the reset"));
    end

    // a command staged during the clear waits for its end. It rewrites the
    // busiest result word of the image, which a clear that runs after it
    // would leave at zero
    result_index = busiest_result(keep);
    if (result_index < 0) begin
      fail("testbench", "no lookup of the image ends on a valid result word");
    end else begin
      stage(make_command(TABLE_RESULT, 0, result_index, 144'(keep.result[result_index])));
      reg_read(REG_MGR_STATUS, value);
      void'(verify(check, value == 32'h0000_0102 && cycle - release_cycle < CLEAR_CYCLES,
                   $sformatf("MGR_STATUS reads %h in core cycle %0d after the release with one command staged, expected 00000102",
                             value, cycle - release_cycle)));
    end

    // end of the clear as MGR_STATUS shows it, polled back to back near the end
    if (cycle < release_cycle + CLEAR_CYCLES - 400) cycles(int'(release_cycle + CLEAR_CYCLES - 400 - cycle));
    done = 1'b0;
    while (!done && cycle - release_cycle <= CLEAR_CYCLES + CLEAR_MARGIN) begin
      reg_read(REG_MGR_STATUS, value);
      if (!value[1]) done = 1'b1;
      else void'(verify(check, value == 32'h0000_0102, $sformatf("MGR_STATUS reads %h during the clear", value)));
    end
    clear_end = cycle - release_cycle;
    if (!done)
      fail(check, $sformatf("the clear has not ended %0d core cycles after the release, MGR_STATUS %h", clear_end, value));
    else
      void'(verify(check, clear_end >= CLEAR_CYCLES - CLEAR_EARLY,
                   $sformatf("MGR_STATUS shows the clear already over %0d core cycles after the release, %0d specified",
                             clear_end, CLEAR_CYCLES)));
    note(check, $sformatf("MGR_STATUS shows the clear over by core cycle %0d after the release, commit_busy fell in cycle %0d",
                          clear_end, busy_fall - release_cycle));

    // state after the clear, the waiting command applied
    cycles(8);
    reg_read(REG_MGR_STATUS, value);
    void'(verify(check, value == 32'h4, $sformatf("MGR_STATUS reads %h after the clear", value)));
    end_clear();
    if (present[UNIT_TEST]) begin
      read_hits(slots, counts);
      foreach (slots[index])
        void'(verify(check, counts.exists(slots[index]) && counts[slots[index]] == 0,
                     $sformatf("slot %0d counts %0d after the reset", slots[index],
                               counts.exists(slots[index]) ? counts[slots[index]] : 36'h0)));
    end

    // frames are held to account again once the ports are up
    if (present[UNIT_PORTS]) begin
      wait_ports_up(check, 4'hF, 3ms);
      wait_us(5);
      lossy = '{default: 1'b0};
    end

    // the image without its member states, which must all be down after the clear
    fib_image_commands(device.shadow_image(), keep, commands);
    foreach (commands[index])
      if (commands[index].table_id == TABLE_MEMBER_STATE) states.push_back(commands[index]);
      else stage(commands[index]);
    commit(check, ok);
    down_before = group_down_results;
    if (present[UNIT_TEST]) begin
      generator_enable(2);
      wait_generator_start(ok);
      cycles(500);
      generator_disable();
    end
    void'(verify(check, group_down_results > down_before,
                 "no lookup dropped for a down group before the member states were loaded"));
    note(check, $sformatf("%0d commands reload the image, %0d of them member states, %0d lookups found every member down",
                          commands.size() + 1, states.size(), group_down_results - down_before));

    // member states, and the image is whole again
    foreach (states[index]) stage(states[index]);
    commit(check, ok);
    for (int index = 0; index < 500; index++) begin
      key       = '0;
      key.ipv6  = random.chance(30);
      key.dst   = random_destination(key.ipv6);
      key.src   = {random.next(), random.next()};
      key.sport = 16'(random.next());
      if (fib_lookup(device.active_image(), key) != fib_lookup(keep, key))
        fail("testbench", $sformatf("model device after the reload disagrees with the image before the reset for %s",
                                    key_text(key)));
    end

    if (present[UNIT_PORTS]) begin
      wait_us(60);
      stop_background();
      settle();
      account_frames(check, first_id, !pin);
    end
    if (present[UNIT_TEST]) begin
      generator_enable(2);
      wait_generator_start(ok);
      cycles(500);
      generator_disable();
    end
    void'(verify(check, failures(traffic_checks) == failed_before,
                 $sformatf("%0d traffic checks failed across the reset", failures(traffic_checks) - failed_before)));
    cycles(L + 10);
    lookup_check = "lookup_results";
  endtask

  // a planted run ends after the phase in which its check failed
  string stop_check = "";

  task automatic next_phase(string name);
    if (stop_check != "" && check_table.exists(stop_check) && check_table[stop_check].failed != 0) finish_run();
    begin_phase(name);
  endtask

  // +phases=a,b runs only those phases after the table load, for debugging
  string phase_list = "";

  function automatic bit wanted(string name);
    string item = "";
    if (phase_list == "") return 1'b1;
    for (int i = 0; i <= phase_list.len(); i++) begin
      if (i == phase_list.len() || phase_list[i] == ",") begin
        if (item == name) return 1'b1;
        item = "";
      end else begin
        item = {item, phase_list.substr(i, i)};
      end
    end
    return 1'b0;
  endfunction

  // end of run
  task automatic finish_run();
    int passed;
    int failed;
    void'(verify("host_protocol", usb.protocol_errors == 0, usb.protocol_error));
    void'(verify("host_protocol", usb.unexpected_replies == 0,
                 $sformatf("%0d replies nobody asked for", usb.unexpected_replies)));
    if (present[UNIT_PORTS])
      for (int port = 0; port < 4; port++)
        void'(verify("port_egress", phy_clock_errors[port] == 0, phy_clock_error[port]));
    if (present[UNIT_CAPTURE])
      void'(verify("sdram_pins", sdram.errors == 0, sdram.first_error));
    $display("%t run ends after %0d core cycles, %0d results checked, %0d frames sent", $realtime, cycle,
             results_total, next_frame_id - 1);
    report(passed, failed);
    $display("END fib_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  `include "fib_tb_bringup.svh"
  `include "fib_tb_lookup.svh"
  `include "fib_tb_reset_pulse.svh"

  initial begin
    void'($value$plusargs("frames=%d", frames_per_port));
    void'($value$plusargs("generator_cycles=%d", generator_cycles));
    void'($value$plusargs("flap_flows=%d", flap_flows));
    void'($value$plusargs("oversub_frames=%d", oversub_frames));
    void'($value$plusargs("capture_frames=%d", capture_frames));
    void'($value$plusargs("replay_keys=%d", replay_keys));
    void'($value$plusargs("rate_us=%d", rate_us));
    void'($value$plusargs("sdram_reset_delay=%d", sdram_reset_delay));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("time_limit_ms=%d", time_limit_ms));
    void'($value$plusargs("checks=%s", checks_file));
    void'($value$plusargs("stand_ins=%s", stand_in_cells));
    void'($value$plusargs("stop_after=%s", stop_check));
    void'($value$plusargs("tables=%s", tables));
    void'($value$plusargs("phases=%s", phase_list));
    live_trace = $test$plusargs("live_trace");
    pins_only  = $test$plusargs("pins_only");
    random  = new(64'(seed));
    device  = new();
    builder = new();
    foreach (last_egress_id[ingress, egress]) last_egress_id[ingress][egress] = 0;
    $display("units: host 1, core %0d, ports %0d, test %0d, capture %0d; seed %0d, %0d frames per port, %0d generator cycles",
             CORE_PRESENT, PORTS_PRESENT, TEST_PRESENT, CAPTURE_PRESENT, seed, frames_per_port, generator_cycles);
    load_checks();
    declare("testbench");
    pass("testbench");

    fork
      begin
        #(real'(time_limit_ms) * 1.0ms);
        fail("testbench", $sformatf("time limit of %0d ms reached", time_limit_ms));
        finish_run();
      end
    join_none

    boot();
    if (runs("host_registers")) begin
      next_phase("host");
      host_phase();
    end
    if (present[UNIT_CORE]) begin
      next_phase("load");
      load_phase();
    end
    if (present[UNIT_CORE] && present[UNIT_PORTS] && wanted("port")) begin
      next_phase("port");
      port_phase();
    end
    if (present[UNIT_CORE] && present[UNIT_TEST] && wanted("generator")) begin
      next_phase("generator");
      generator_phase();
    end
    if (present[UNIT_CORE] && wanted("state_write")) begin
      next_phase("state_write");
      state_write_phase();
    end
    if (present[UNIT_CORE] && wanted("commit")) begin
      next_phase("commit");
      commit_phase();
    end
    if (present[UNIT_CORE] && present[UNIT_PORTS] && wanted("flap")) begin
      next_phase("flap");
      flap_phase();
    end
    if (present[UNIT_CORE] && wanted("ecc")) begin
      next_phase("ecc");
      ecc_phase();
    end
    if (present[UNIT_CORE] && present[UNIT_PORTS] && wanted("oversubscription")) begin
      next_phase("oversubscription");
      oversubscription_phase();
    end
    if (present[UNIT_CAPTURE] && present[UNIT_CORE] && present[UNIT_PORTS] && wanted("capture")) begin
      next_phase("capture");
      capture_phase(capture_frames);
    end
    if (present[UNIT_CAPTURE] && present[UNIT_CORE] && wanted("replay")) begin
      next_phase("replay");
      replay_phase(replay_keys);
    end
    if (present[UNIT_CAPTURE] && present[UNIT_CORE] && present[UNIT_PORTS] && wanted("line_rate")) begin
      next_phase("line_rate");
      line_rate_phase();
    end
    lookup_phases();
    if (present[UNIT_CORE] && present[UNIT_PORTS] && wanted("reset_rx")) begin
      next_phase("reset_rx");
      reset_rx_phase();
    end
    if (present[UNIT_CORE] && present[UNIT_PORTS] && wanted("reset_tx")) begin
      next_phase("reset_tx");
      reset_tx_phase();
    end
    if (wanted("reset_sdram")) begin
      next_phase("reset_sdram");
      reset_sdram_phase();
    end
    if (wanted("reset_usb")) begin
      next_phase("reset_usb");
      reset_usb_phase();
    end
    if (present[UNIT_CORE] && present[UNIT_PORTS] && wanted("rx_unplug")) begin
      next_phase("rx_unplug");
      rx_unplug_phase();
    end
    if (present[UNIT_CORE] && wanted("reset_core")) begin
      next_phase("reset_core");
      reset_core_phase("reset_core", 1'b0);
    end
    if (present[UNIT_CORE] && wanted("reset_pin")) begin
      next_phase("reset_pin");
      reset_core_phase("reset_pin", 1'b1);
    end
    if (present[UNIT_CAPTURE] && present[UNIT_CORE] && wanted("reset_pulse_fetch")) begin
      next_phase("reset_pulse_fetch");
      reset_pulse_fetch_phase();
    end
    if (present[UNIT_CAPTURE] && present[UNIT_CORE] && wanted("reset_pulse_read")) begin
      next_phase("reset_pulse_read");
      reset_pulse_read_phase();
    end
    bringup_phases();
    finish_run();
  end

endmodule
