module fib_ports_tb #(
  parameter int CLEAN_WINDOWS = 2000
);

  import fib_pkg::key_t;
  import fib_pkg::result_t;
  import port_tb_pkg::*;

  localparam int     LATENCY    = 84;
  localparam longint MICROSECOND = 1_000_000;
  localparam longint MILLISECOND = 1_000_000_000;
  localparam int     SLOT_GAP   = 40;

  // clocks, resets and the unit
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic [3:0] rst_rx_n = '0;

  always #10000 clk_core = !clk_core;
  always #4000 clk_tx = !clk_tx;

  logic [3:0]      rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0][3:0] rgmii_rxd, rgmii_txd;
  logic [3:0]      port_valid, res_valid, port_enable, rx_clock_present, port_up;
  key_t [3:0]      port_key;
  result_t [3:0]   res;
  logic            bus_valid, bus_write, bus_ready, bus_rvalid;
  logic [15:0]     bus_addr;
  logic [31:0]     bus_wdata, bus_rdata;

  fib_ports #(.CLEAN_WINDOWS(CLEAN_WINDOWS)) dut (.*);

  for (genvar p = 0; p < 4; p++) begin : phy
    rgmii_phy_model #(.PORT(p)) model (
      .rxc    (rgmii_rxc[p]),
      .rx_ctl (rgmii_rx_ctl[p]),
      .rxd    (rgmii_rxd[p]),
      .txc    (rgmii_txc[p]),
      .tx_ctl (rgmii_tx_ctl[p]),
      .txd    (rgmii_txd[p])
    );
  end

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name, string detail = "");
    if (condition) begin
      passed++;
      $display("pass  %s  %s", name, detail);
    end else begin
      failed++;
      $display("FAIL  %s  %s", name, detail);
    end
  endfunction

  // lookup stub, fixed latency, route byte in the destination address
  typedef struct {
    longint  due;
    result_t result;
  } pending_t;

  pending_t pending [4][$];
  key_t     key_expect [4][$];
  longint   core_cycle = 0;
  int       key_errors = 0;
  int       seq_errors = 0;
  int       key_skips [4] = '{0, 0, 0, 0};
  bit       key_lossy [4] = '{0, 0, 0, 0};
  int       expected_seq [4] = '{0, 0, 0, 0};
  bit       seq_restart [4] = '{0, 0, 0, 0};
  bit       seq_free [4] = '{0, 0, 0, 0};
  int       plant = 0;
  int       latency [4] = '{LATENCY, LATENCY, LATENCY, LATENCY};
  int       keys_taken [4] = '{0, 0, 0, 0};

  task automatic take_key(int p, key_t key);
    key_t bare;
    int match;
    result_t result;
    bit [7:0] route;
    pending_t entry;

    // flushed keys leave gaps, an rx reset restarts the count
    if (key.seq != 32'(expected_seq[p]) && !(seq_restart[p] && key.seq == 0) && !seq_free[p]
        && !(key_lossy[p] && key.seq > 32'(expected_seq[p]))) begin
      seq_errors++;
      $display("  port %0d key seq %0d, expected %0d", p, key.seq, expected_seq[p]);
    end
    if (key.seq == 0)
      seq_restart[p] = 1'b0;
    seq_free[p] = 1'b0;
    expected_seq[p] = int'(key.seq) + 1;
    keys_taken[p]++;

    bare = key;
    bare.seq = '0;
    match = -1;
    foreach (key_expect[p][i])
      if (match < 0 && key_expect[p][i] == bare)
        match = i;
    if (match < 0) begin
      key_errors++;
      $display("  port %0d unexpected key %h", p, key);
    end else begin
      if (match > 0 && !key_lossy[p]) begin
        key_errors++;
        $display("  port %0d key skipped %0d expected keys", p, match);
      end
      key_skips[p] += match;
      for (int i = 0; i <= match; i++)
        void'(key_expect[p].pop_front());
    end

    route = route_of(key);
    result = '0;
    result.seq = key.seq;
    result.source = key.source;
    result.port = route[1:0];
    result.reason = route[7] ? fib_pkg::REASON_NO_ROUTE : fib_pkg::REASON_NONE;
    if (plant == 1 && p == 1 && key.seq == 5)
      result.port = route[1:0] + 2'd1;
    entry.due = core_cycle + longint'(latency[p]);
    entry.result = result;
    if (!route[6] && !(plant == 3 && p == 0 && key.seq == 7))
      pending[p].push_back(entry);
    if (route[5]) begin
      entry.due++;
      pending[p].push_back(entry);
    end
  endtask

  logic [3:0] up_before = '0;
  int         transfer_violations = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    for (int p = 0; p < 4; p++) begin
      if (port_valid[p] && !up_before[p])
        transfer_violations++;
      if (!rst_core_n && (port_valid[p] || bus_ready))
        transfer_violations++;
    end
    up_before = port_up;

    if (!rst_core_n) begin
      for (int p = 0; p < 4; p++)
        pending[p].delete();
      res_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (port_valid[p])
          take_key(p, port_key[p]);
        if (pending[p].size() != 0 && pending[p][0].due <= core_cycle) begin
          res_valid[p] <= 1'b1;
          res[p] <= pending[p].pop_front().result;
        end else begin
          res_valid[p] <= 1'b0;
        end
      end
    end
  end

  // register bus master
  // driven on the falling edge, a request is taken at the rising edge where valid and ready are both high
  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    int wait_cycles;
    @(negedge clk_core);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_addr = address;
    wait_cycles = 0;
    while (!bus_ready && wait_cycles < 100000) begin
      @(negedge clk_core);
      wait_cycles++;
    end
    @(negedge clk_core);
    bus_valid = 1'b0;
    data = 'x;
    for (int i = 0; i < 1000; i++) begin
      if (bus_rvalid) begin
        data = bus_rdata;
        return;
      end
      @(negedge clk_core);
    end
    bus_timeouts++;
  endtask

  task automatic bus_write_word(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_core);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr = address;
    bus_wdata = data;
    while (!bus_ready)
      @(negedge clk_core);
    @(negedge clk_core);
    bus_valid = 1'b0;
    bus_write = 1'b0;
  endtask

  typedef int counters_t [16];

  task automatic read_counters(int p, output counters_t values);
    logic [31:0] data;
    for (int i = 0; i < 16; i++) begin
      bus_read(16'h0400 + 16'(p * 64) + 16'(i * 4), data);
      values[i] = int'(data);
    end
  endtask

  localparam int RX_FRAMES = 0, RX_FCS_ERRORS = 1, RX_NON_IP = 2, RX_OVERFLOW = 3;
  localparam int TX_FRAMES = 4, TX_ADMIT_DROPS = 5, PAIR_DROPS = 6, LOOKUP_DROPS = 7;
  localparam int CLK_LOSS = 8, PORT_STATUS = 9, RX_ERRORS = 10, RESULT_DROPS = 11;
  localparam int RX_DELAY = 12, FLUSH_DROPS = 13, STRAY_RESULTS = 14;

  // scoreboard on the transmit pins
  class frame_record;
    bytes_t data;
    int     ingress;
    int     egress;
    int     index;
    int     received;
    bit     optional;
    bit     forbidden;
  endclass

  frame_record expected_frames [longint];
  frame_record phase_frames [$];
  int          next_index [4][4];
  int          last_index [4][4];
  int          received_from [4];
  int          received_at [4] = '{0, 0, 0, 0};
  int          unknown_frames = 0;
  int          corrupt_frames = 0;
  int          misrouted_frames = 0;
  int          reordered_frames = 0;
  int          duplicate_frames = 0;
  int          forbidden_frames = 0;
  int          bad_frames = 0;
  int          bus_timeouts = 0;
  int          truncated_frames = 0;
  bit          tx_reset_window = 1'b0;

  function automatic void score(int e, captured_frame frame);
    frame_record record;
    longint id;
    bit same;

    if (!frame.preamble_ok || !frame.fcs_ok || frame.error) begin
      if (tx_reset_window) begin
        truncated_frames++;
      end else begin
        bad_frames++;
        $display("  port %0d transmitted a bad frame, %0d bytes", e, frame.data.size());
      end
      return;
    end
    id = frame_id(frame.data);
    if (!expected_frames.exists(id)) begin
      unknown_frames++;
      $display("  port %0d transmitted an unknown frame, %0d bytes", e, frame.data.size());
      return;
    end
    record = expected_frames[id];
    if (record.received != 0)
      duplicate_frames++;
    if (record.forbidden)
      forbidden_frames++;
    if (record.egress != e)
      misrouted_frames++;
    same = record.data.size() == frame.data.size();
    if (same)
      foreach (frame.data[i])
        if (frame.data[i] != record.data[i])
          same = 1'b0;
    if (!same)
      corrupt_frames++;
    if (record.index <= last_index[record.ingress][e])
      reordered_frames++;
    last_index[record.ingress][e] = record.index;
    record.received++;
    received_from[record.ingress]++;
    received_at[e]++;
  endfunction

  always @(posedge clk_tx)
    for (int e = 0; e < 4; e++)
      while (captured[e].size() != 0)
        score(e, captured[e].pop_front());

  // traffic
  int unsigned serial = 1;
  int          sent_kind [4][KINDS];
  int          forwarded_to [4];

  task automatic send(int p, frame_spec_t spec, int slot_bytes);
    bytes_t data;
    frame_record record;
    symbol_t symbol;
    int idle;

    do begin
      serial++;
      data = build_frame(spec, serial);
    end while (forwarded(spec) && expected_frames.exists(frame_id(data)));

    if (plant == 2 && forwarded(spec) && phase_frames.size() == 10)
      data[30] ^= 8'h01;
    if (forwarded(spec)) begin
      record = new();
      record.data = data;
      record.ingress = p;
      record.egress = int'(route_of(expected_key(spec, p))) % 4;
      record.index = next_index[p][record.egress]++;
      expected_frames[frame_id(data)] = record;
      phase_frames.push_back(record);
      forwarded_to[record.egress]++;
    end
    if (keyed(spec))
      key_expect[p].push_back(expected_key(spec, p));
    sent_kind[p][spec.kind]++;

    for (int i = 0; i < 8; i++) begin
      symbol = '{valid: 1'b1, error: 1'b0, data: i == 7 ? 8'hD5 : 8'h55};
      if (spec.bad_preamble && i == 3)
        symbol.data = 8'h5D;
      if (spec.preamble_error && i == 2)
        symbol.error = 1'b1;
      stream[p].push_back(symbol);
    end
    foreach (data[i]) begin
      symbol = '{valid: 1'b1, error: spec.receive_error && i == 20, data: data[i]};
      stream[p].push_back(symbol);
    end
    idle = slot_bytes - 8 - data.size();
    if (idle < 12)
      idle = 12;
    for (int i = 0; i < idle; i++)
      stream[p].push_back('0);
  endtask

  function automatic int kind_length(kind_t kind, int base);
    if (kind == RUNT) return 60;
    if (kind == TOO_LONG) return 1519;
    if (base == 1518 && kind inside {IPV4_UDP_VLAN, IPV6_TCP_VLAN, NON_IP_VLAN}) return 1522;
    return base;
  endfunction

  // one slot: every listed port sends one frame of the same duration to a distinct egress
  task automatic send_slot(int slot, bit [3:0] ports, kind_t kinds [4], int base);
    int longest;
    frame_spec_t spec;
    longest = 0;
    for (int p = 0; p < 4; p++)
      if (ports[p] && kind_length(kinds[p], base) > longest)
        longest = kind_length(kinds[p], base);
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        spec = make_spec(kinds[p], kind_length(kinds[p], base), (p + slot) % 4, serial);
        send(p, spec, 8 + longest + SLOT_GAP);
      end
  endtask

  task automatic wait_streams(int below);
    for (int p = 0; p < 4; p++)
      while (stream[p].size() > below)
        #(MICROSECOND / 4);
  endtask

  task automatic settle();
    wait_streams(0);
    #(30 * MICROSECOND);
  endtask

  // phase bookkeeping
  counters_t start_counts [4];
  counters_t end_counts [4];

  task automatic begin_phase();
    phase_frames.delete();
    for (int p = 0; p < 4; p++) begin
      read_counters(p, start_counts[p]);
      forwarded_to[p] = 0;
      received_from[p] = 0;
      for (int k = 0; k < KINDS; k++)
        sent_kind[p][k] = 0;
    end
  endtask

  task automatic end_phase();
    for (int p = 0; p < 4; p++)
      read_counters(p, end_counts[p]);
  endtask

  function automatic int delta(int p, int counter);
    return end_counts[p][counter] - start_counts[p][counter];
  endfunction

  // every accepted frame is sent, dropped or lost to a flush, and counted once
  function automatic void check_identity(string name);
    int received, accounted;
    received = 0;
    accounted = 0;
    for (int p = 0; p < 4; p++) begin
      received += delta(p, RX_FRAMES);
      accounted += delta(p, TX_FRAMES) + delta(p, TX_ADMIT_DROPS) + delta(p, PAIR_DROPS) + delta(p, LOOKUP_DROPS)
                   + delta(p, RESULT_DROPS) + delta(p, FLUSH_DROPS);
    end
    check(received == accounted, $sformatf("%s counters add up", name),
          $sformatf("rx %0d, sent or dropped %0d", received, accounted));
  endfunction

  function automatic int missing(int p);
    int count = 0;
    foreach (phase_frames[i])
      if (phase_frames[i].ingress == p && phase_frames[i].received == 0
          && !phase_frames[i].optional && !phase_frames[i].forbidden) begin
        count++;
        $display("  port %0d frame %0d of the phase to port %0d missing, %0d bytes", p, i,
                 phase_frames[i].egress, phase_frames[i].data.size());
      end
    return count;
  endfunction

  function automatic int sent_accepted(int p);
    int count = 0;
    for (int k = 0; k < KINDS; k++)
      if (keyed(make_spec(kind_t'(k), 64, 0, 0)))
        count += sent_kind[p][k];
    return count;
  endfunction

  function automatic int sent_of(int p, kind_t kind);
    return sent_kind[p][kind];
  endfunction

  function automatic bit clean_scoreboard();
    return unknown_frames == 0 && corrupt_frames == 0 && misrouted_frames == 0 && reordered_frames == 0
           && duplicate_frames == 0 && forbidden_frames == 0 && bad_frames == 0 && bus_timeouts == 0;
  endfunction

  function automatic string scoreboard_text();
    return $sformatf("unknown %0d corrupt %0d misrouted %0d reordered %0d duplicate %0d forbidden %0d bad %0d bus %0d keys %0d seq %0d",
                     unknown_frames, corrupt_frames, misrouted_frames, reordered_frames, duplicate_frames,
                     forbidden_frames, bad_frames, bus_timeouts, key_errors, seq_errors);
  endfunction

  // receive clock loss timing
  longint present_fell [4];
  longint up_rose [4];

  always @(negedge rx_clock_present[0]) present_fell[0] = longint'($time);
  always @(negedge rx_clock_present[1]) present_fell[1] = longint'($time);
  always @(negedge rx_clock_present[2]) present_fell[2] = longint'($time);
  always @(negedge rx_clock_present[3]) present_fell[3] = longint'($time);
  always @(posedge port_up[0]) up_rose[0] = longint'($time);
  always @(posedge port_up[1]) up_rose[1] = longint'($time);
  always @(posedge port_up[2]) up_rose[2] = longint'($time);
  always @(posedge port_up[3]) up_rose[3] = longint'($time);

  // phases
  kind_t kinds [4];
  int    base_lengths [8] = '{64, 72, 128, 333, 600, 1000, 1400, 1518};

  task automatic phase_mixed();
    begin_phase();
    for (int slot = 0; slot < 3 * KINDS + 4; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = slot < 3 * KINDS ? kind_t'((slot + 5 * p) % KINDS) : IPV4_UDP;
      send_slot(slot, 4'hF, kinds, base_lengths[slot % 8]);
      wait_streams(4000);
    end
    settle();
    end_phase();

    for (int p = 0; p < 4; p++) begin
      check(delta(p, RX_FRAMES) == sent_accepted(p), $sformatf("mixed port %0d rx frames", p),
            $sformatf("%0d of %0d", delta(p, RX_FRAMES), sent_accepted(p)));
      check(delta(p, RX_FCS_ERRORS) == sent_of(p, BAD_FCS), $sformatf("mixed port %0d fcs errors", p));
      check(delta(p, RX_NON_IP) == sent_of(p, NON_IP) + sent_of(p, BAD_VERSION) + sent_of(p, NON_IP_VLAN),
            $sformatf("mixed port %0d non-ip", p));
      check(delta(p, RX_ERRORS) == sent_of(p, RUNT) + sent_of(p, TOO_LONG) + sent_of(p, RECEIVE_ERROR)
                                   + sent_of(p, BAD_PREAMBLE) + sent_of(p, PREAMBLE_ERROR),
            $sformatf("mixed port %0d framing errors", p));
      check(delta(p, LOOKUP_DROPS) == sent_of(p, LOOKUP_DROP), $sformatf("mixed port %0d lookup drops", p));
      check(delta(p, PAIR_DROPS) == sent_of(p, LOST_RESULT), $sformatf("mixed port %0d pair drops", p));
      check(delta(p, STRAY_RESULTS) == sent_of(p, DUPLICATE_RESULT), $sformatf("mixed port %0d stray results", p));
      check(delta(p, TX_FRAMES) == forwarded_to[p], $sformatf("mixed port %0d tx frames", p),
            $sformatf("%0d of %0d", delta(p, TX_FRAMES), forwarded_to[p]));
      check(delta(p, RX_OVERFLOW) == 0 && delta(p, TX_ADMIT_DROPS) == 0 && delta(p, RESULT_DROPS) == 0,
            $sformatf("mixed port %0d no overflow", p));
      check(missing(p) == 0, $sformatf("mixed port %0d every frame delivered", p),
            $sformatf("%0d missing", missing(p)));
      check(minimum_gap[p] >= 12, $sformatf("mixed port %0d gap", p), $sformatf("%0d", minimum_gap[p]));
    end
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "mixed frames and keys exact",
          scoreboard_text());
    check_identity("mixed");
  endtask

  task automatic phase_oversubscribed();
    frame_spec_t spec;
    int total_received, total_accepted, total_overflow;
    longint start_busy, start_time;
    real utilisation;

    begin_phase();
    for (int p = 0; p < 4; p++)
      key_lossy[p] = 1'b1;
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 4; p++) begin
        spec = make_spec(i % 2 == 1 ? IPV6_TCP : IPV4_UDP, 64 + ((i * 389 + p * 97) % 1455), 0, serial);
        send(p, spec, 0);
        phase_frames[phase_frames.size() - 1].optional = 1'b1;
      end
    #(20 * MICROSECOND);
    start_busy = busy_bytes[0];
    start_time = longint'($time);
    #(100 * MICROSECOND);
    utilisation = real'(busy_bytes[0] - start_busy) * 8000.0 / real'(longint'($time) - start_time);
    settle();
    end_phase();

    total_received = 0;
    total_accepted = 0;
    total_overflow = 0;
    for (int p = 0; p < 4; p++) begin
      total_received += received_from[p];
      total_accepted += delta(p, RX_FRAMES);
      total_overflow += delta(p, RX_OVERFLOW);
      check(delta(p, RX_FRAMES) + delta(p, RX_OVERFLOW) == 40, $sformatf("oversubscribed port %0d rx accounted", p),
            $sformatf("%0d + %0d", delta(p, RX_FRAMES), delta(p, RX_OVERFLOW)));
      check(key_skips[p] + key_expect[p].size() == delta(p, RX_OVERFLOW),
            $sformatf("oversubscribed port %0d keys only for accepted frames", p));
    end
    check(delta(0, TX_ADMIT_DROPS) > 0, "oversubscribed admission drops counted",
          $sformatf("%0d", delta(0, TX_ADMIT_DROPS)));
    check_identity("oversubscribed");
    check(total_received + delta(0, TX_ADMIT_DROPS) == total_accepted, "oversubscribed egress accounted",
          $sformatf("%0d + %0d vs %0d", total_received, delta(0, TX_ADMIT_DROPS), total_accepted));
    check(delta(0, TX_FRAMES) == total_received, "oversubscribed tx frames");
    check(utilisation > 0.97, "oversubscribed egress at line rate", $sformatf("%f", utilisation));
    check(minimum_gap[0] == 12, "oversubscribed gap is 12 bytes", $sformatf("%0d", minimum_gap[0]));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "oversubscribed frames exact",
          scoreboard_text());
    for (int p = 0; p < 4; p++) begin
      key_lossy[p] = 1'b0;
      key_skips[p] = 0;
      key_expect[p].delete();
    end
  endtask

  task automatic phase_unplug();
    frame_spec_t spec;
    longint unplugged, plugged, last_edge;
    int frame_a;
    int result_drops_before;

    begin_phase();
    key_lossy[2] = 1'b1;
    for (int slot = 0; slot < 6; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = p == 2 ? IPV6_UDP : IPV4_TCP;
      send_slot(slot, 4'hF, kinds, 1000);
      wait_streams(4000);
    end
    wait_streams(0);

    // frame a ends, frame b is cut after 64 bytes while a's result is still owed
    spec = make_spec(IPV4_UDP, 256, 3, serial);
    send(2, spec, 8 + 256 + SLOT_GAP);
    frame_a = phase_frames.size() - 1;
    phase_frames[frame_a].optional = 1'b1;
    spec = make_spec(IPV4_UDP, 1200, 3, serial);
    send(2, spec, 8 + 1200 + SLOT_GAP);
    phase_frames[phase_frames.size() - 1].forbidden = 1'b1;
    while (stream[2].size() > 1200 + SLOT_GAP - 64)
      #1000;
    clock_on[2] = 1'b0;
    unplugged = longint'($time);
    #1;
    last_edge = last_rx_edge[2];

    // other ports keep forwarding during the outage
    for (int slot = 0; slot < 8; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = IPV6_TCP;
      send_slot(slot, 4'b1011, kinds, 600);
      wait_streams(4000);
    end
    wait_streams(0);
    check(!rx_clock_present[2] && present_fell[2] > last_edge
          && present_fell[2] - last_edge <= MICROSECOND, "unplug detected within 1 us",
          $sformatf("%0d ns", (present_fell[2] - last_edge) / 1000));
    check(!port_up[2] && port_up[0] && port_up[1] && port_up[3], "unplug holds only the unplugged port");

    #(40 * MICROSECOND);
    clock_on[2] = 1'b1;
    plugged = longint'($time);
    wait (port_up[2] == 1'b1);
    #1;
    check(up_rose[2] - plugged >= MILLISECOND && up_rose[2] - plugged <= MILLISECOND + 20 * MICROSECOND,
          "port enabled after 1 ms of clean clock", $sformatf("%0d us", (up_rose[2] - plugged) / 1000000));

    for (int slot = 0; slot < 8; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = kind_t'((slot + p) % 4);
      send_slot(slot, 4'hF, kinds, 500);
      wait_streams(4000);
    end
    settle();
    end_phase();

    for (int p = 0; p < 4; p++)
      if (p != 2)
        check(missing(p) == 0, $sformatf("unplug port %0d forwarded everything", p));
    check(missing(2) == 0, "unplug loses only the frames in flight", $sformatf("%0d missing", missing(2)));
    check(phase_frames[frame_a].received + delta(2, RESULT_DROPS) == 1, "unplug owed result paired or dropped",
          $sformatf("received %0d result drops %0d", phase_frames[frame_a].received, delta(2, RESULT_DROPS)));
    check(delta(2, CLK_LOSS) == 1 && delta(0, CLK_LOSS) == 0, "unplug counted in CLK_LOSS");
    check(end_counts[2][PORT_STATUS] == 3, "unplug port status after recovery", $sformatf("%0d", end_counts[2][PORT_STATUS]));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "unplug frames exact", scoreboard_text());
    check_identity("unplug");
    key_lossy[2] = 1'b0;
    key_expect[2].delete();
  endtask

  task automatic phase_rx_reset();
    frame_spec_t spec;
    int accepted_after;
    longint released;

    begin_phase();
    key_lossy[1] = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = IPV4_UDP;
      send_slot(slot, 4'hF, kinds, 800);
      wait_streams(4000);
    end
    while (stream[1].size() > 400)
      #1000;

    // reset mid-frame, next frame starts in the first receive cycle after it
    rst_rx_n[1] = 1'b0;
    seq_restart[1] = 1'b1;
    #20000;
    stream[1].delete();
    foreach (phase_frames[i])
      if (phase_frames[i].ingress == 1)
        phase_frames[i].optional = 1'b1;
    @(negedge rgmii_rxc[1]);
    rst_rx_n[1] = 1'b1;
    released = longint'($time);
    spec = make_spec(IPV4_TCP, 300, 2, serial);
    send(1, spec, 400);
    phase_frames[phase_frames.size() - 1].forbidden = 1'b1;
    wait_streams(0);
    wait (port_up[1] == 1'b1);
    #1;
    check(up_rose[1] - released < 25 * MICROSECOND && port_up == 4'hF, "rx reset port 1 back, others kept",
          $sformatf("%0d ns", (up_rose[1] - released) / 1000));
    key_expect[1].delete();
    key_lossy[1] = 1'b0;
    seq_free[1] = 1'b1;
    accepted_after = 0;

    for (int slot = 0; slot < 6; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = kind_t'((slot + 2 * p) % 6);
      send_slot(slot, 4'hF, kinds, 700);
      accepted_after++;
      wait_streams(4000);
    end
    settle();
    end_phase();

    check(end_counts[1][RX_FRAMES] == accepted_after, "rx reset clears and restarts port counters",
          $sformatf("%0d vs %0d", end_counts[1][RX_FRAMES], accepted_after));
    check(end_counts[1][RX_ERRORS] == 0, "rx reset frame in first cycle ignored");
    for (int p = 0; p < 4; p++)
      check(missing(p) == 0, $sformatf("rx reset port %0d forwarded everything", p));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "rx reset frames exact", scoreboard_text());
  endtask

  task automatic phase_tx_reset();
    int quiet;
    int received_before [4];
    longint released;

    begin_phase();
    for (int p = 0; p < 4; p++)
      key_lossy[p] = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = IPV6_UDP;
      send_slot(slot, 4'hF, kinds, 1200);
      wait_streams(4000);
    end
    while (stream[0].size() > 3000)
      #1000;

    tx_reset_window = 1'b1;
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    repeat (3) @(negedge clk_tx);
    @(posedge clk_tx);
    #1;
    rst_tx_n = 1'b1;
    released = longint'($time);
    received_before = received_at;

    // nothing may leave in the first cycles after the reset
    quiet = 1;
    repeat (12) begin
      @(posedge clk_tx);
      if (rgmii_tx_ctl != '0)
        quiet = 0;
    end
    check(quiet == 1, "tx reset transmit pins idle after release");

    wait_streams(0);
    #(20 * MICROSECOND);
    foreach (phase_frames[i])
      phase_frames[i].optional = 1'b1;
    wait (port_up == 4'hF);
    check(up_rose[0] - released < 25 * MICROSECOND && up_rose[3] - released < 25 * MICROSECOND,
          "tx reset ports back", $sformatf("%0d ns", (up_rose[0] - released) / 1000));
    tx_reset_window = 1'b0;
    for (int p = 0; p < 4; p++) begin
      key_lossy[p] = 1'b0;
      key_expect[p].delete();
      seq_free[p] = 1'b1;
    end

    for (int slot = 0; slot < 6; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = kind_t'((slot + p) % 6);
      send_slot(slot, 4'hF, kinds, 900);
      wait_streams(4000);
    end
    settle();
    end_phase();

    for (int p = 0; p < 4; p++) begin
      check(missing(p) == 0, $sformatf("tx reset port %0d forwarded everything after", p));
      check(end_counts[p][TX_FRAMES] == received_at[p] - received_before[p],
            $sformatf("tx reset port %0d tx counters restarted", p),
            $sformatf("%0d vs %0d", end_counts[p][TX_FRAMES], received_at[p] - received_before[p]));
    end
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "tx reset frames exact", scoreboard_text());
  endtask

  task automatic phase_core_reset();
    logic [31:0] data;
    longint released;

    begin_phase();
    for (int p = 0; p < 4; p++)
      key_lossy[p] = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = IPV4_TCP;
      send_slot(slot, 4'hF, kinds, 500);
      wait_streams(4000);
    end
    while (stream[0].size() > 1000)
      #1000;

    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    released = longint'($time);

    // register read issued in the first cycle after the reset ends
    bus_read(16'h0420 + 16'h0080, data);
    check(data == 32'h0, "core reset first-cycle read returns cleared CLK_LOSS", $sformatf("%h", data));

    wait_streams(0);
    wait (port_up == 4'hF);
    #1;
    check(up_rose[0] - released >= MILLISECOND, "core reset holds ports for 1 ms",
          $sformatf("%0d us", (up_rose[0] - released) / 1000000));
    foreach (phase_frames[i])
      phase_frames[i].optional = 1'b1;
    for (int p = 0; p < 4; p++) begin
      key_lossy[p] = 1'b0;
      key_expect[p].delete();
      seq_free[p] = 1'b1;
    end

    for (int slot = 0; slot < 6; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = kind_t'((slot + 3 * p) % 6);
      send_slot(slot, 4'hF, kinds, 650);
      wait_streams(4000);
    end
    settle();
    end_phase();

    for (int p = 0; p < 4; p++) begin
      check(missing(p) == 0, $sformatf("core reset port %0d forwarded everything after", p));
      check(delta(p, RX_FRAMES) >= 6, $sformatf("core reset port %0d rx counters kept", p));
    end
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "core reset frames exact", scoreboard_text());
  endtask

  // results held back far beyond the lookup latency fill the ingress buffer and
  // then the status fifo, so the port refuses and counts frames
  task automatic phase_stalled();
    frame_spec_t spec;
    int sent;
    begin_phase();
    key_lossy[3] = 1'b1;
    latency[3] = 4000;
    sent = 0;
    for (int i = 0; i < 5; i++) begin
      spec = make_spec(IPV4_UDP, 1500, 2, serial);
      send(3, spec, 0);
      phase_frames[phase_frames.size() - 1].optional = 1'b1;
      sent++;
    end
    wait_streams(0);
    #(100 * MICROSECOND);
    for (int i = 0; i < 45; i++) begin
      spec = make_spec(IPV6_UDP, 64, 2, serial);
      send(3, spec, 0);
      phase_frames[phase_frames.size() - 1].optional = 1'b1;
      sent++;
    end
    wait_streams(0);
    #(100 * MICROSECOND);
    latency[3] = LATENCY;
    settle();
    end_phase();
    check(delta(3, RX_OVERFLOW) > 0, "stalled results make the port refuse frames",
          $sformatf("%0d", delta(3, RX_OVERFLOW)));
    check(delta(3, RX_FRAMES) + delta(3, RX_OVERFLOW) == sent, "stalled frames accounted",
          $sformatf("%0d + %0d", delta(3, RX_FRAMES), delta(3, RX_OVERFLOW)));
    check(received_from[3] == delta(3, RX_FRAMES), "stalled accepted frames all sent",
          $sformatf("%0d of %0d", received_from[3], delta(3, RX_FRAMES)));
    check(key_skips[3] + key_expect[3].size() == delta(3, RX_OVERFLOW), "stalled keys only for accepted frames",
          $sformatf("%0d + %0d", key_skips[3], key_expect[3].size()));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "stalled frames exact", scoreboard_text());
    check_identity("stalled");
    key_lossy[3] = 1'b0;
    key_skips[3] = 0;
    key_expect[3].delete();
  endtask

  // with no result owed the flush waits only for the handshake, not the 1,023-cycle fallback
  task automatic phase_quick_recovery();
    longint released;
    rst_rx_n[3] = 1'b0;
    seq_restart[3] = 1'b1;
    #20000;
    rst_rx_n[3] = 1'b1;
    released = longint'($time);
    wait (port_up[3] == 1'b0);
    wait (port_up[3] == 1'b1);
    #1;
    check(up_rose[3] - released < 3 * MICROSECOND, "rx reset with no result owed recovers quickly",
          $sformatf("%0d ns", (up_rose[3] - released) / 1000));
  endtask

  // administrative disable through the port enable input
  task automatic phase_disable();
    frame_spec_t spec;
    begin_phase();
    port_enable[2] = 1'b0;
    wait (port_up[2] == 1'b0);
    for (int i = 0; i < 5; i++) begin
      spec = make_spec(IPV4_UDP, 200, 1, serial);
      send(2, spec, 300);
      phase_frames[phase_frames.size() - 1].forbidden = 1'b1;
      void'(key_expect[2].pop_back());
    end
    wait_streams(0);
    #(5 * MICROSECOND);
    check(port_up == 4'b1011, "disabled port stays down, others up");
    port_enable[2] = 1'b1;
    wait (port_up[2] == 1'b1);
    seq_free[2] = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = IPV6_UDP;
      send_slot(slot, 4'hF, kinds, 400);
      wait_streams(4000);
    end
    settle();
    end_phase();
    check(delta(2, RX_FRAMES) == 4, "disabled port takes no frame", $sformatf("%0d", delta(2, RX_FRAMES)));
    for (int p = 0; p < 4; p++)
      check(missing(p) == 0, $sformatf("disable port %0d forwarded everything after", p));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "disable frames exact", scoreboard_text());
    check_identity("disable");
  endtask


  // receive delay taps as the five delay cells of each port count them
  int cell_taps [4][5];

  for (genvar p = 0; p < 4; p++) begin : taps_probe
    for (genvar b = 0; b < 5; b++) begin : delay_cell
      assign cell_taps[p][b] = dut.port[p].unit.mac_rx.capture.delay.bits[b].delay_cell.count;
    end
  end

  function automatic int port_taps(int p);
    for (int b = 1; b < 5; b++)
      if (cell_taps[p][b] != cell_taps[p][0])
        return -1;
    return cell_taps[p][0];
  endfunction

  // a delay control may change only while the receive side of its port is
  // held, MOVE and DIRECTION only once it has been held for a core cycle
  int     delay_violations = 0;
  longint held_since [4];

  for (genvar p = 0; p < 4; p++) begin : delay_watch
    always @(negedge dut.port[p].unit.rx_reset_n) held_since[p] = longint'($time);

    always @(dut.port[p].unit.delay_move or dut.port[p].unit.delay_direction)
      if (rst_core_n && (dut.port[p].unit.rx_reset_n !== 1'b0 || longint'($time) - held_since[p] < 20000)) begin
        delay_violations++;
        $display("  port %0d delay step at %0d ns while the receive side runs", p, $time / 1000);
      end

    always @(dut.port[p].unit.delay_loadn) begin
      #1;
      if (dut.port[p].unit.rx_reset_n !== 1'b0) begin
        delay_violations++;
        $display("  port %0d LOADN changed at %0d ns while the receive side runs", p, $time / 1000);
      end
    end
  end

  task automatic write_taps(int p, int taps);
    bus_write_word(16'h0430 + 16'(p * 64), 32'(taps));
  endtask

  task automatic read_taps(int p, output int taps, output bit busy);
    logic [31:0] data;
    bus_read(16'h0430 + 16'(p * 64), data);
    taps = int'(data[6:0]);
    busy = data[8];
  endtask

  // waits for the step to finish, at most 64 us, and tells whether it was seen busy
  task automatic settle_taps(int p, output bit seen_busy, output int taps);
    bit busy;
    seen_busy = 1'b0;
    for (int i = 0; i < 1000; i++) begin
      read_taps(p, taps, busy);
      if (busy)
        seen_busy = 1'b1;
      else
        return;
    end
  endtask

  // traffic on every port while port 0 steps its taps up and down
  task automatic phase_taps_traffic();
    bit seen_busy;
    int taps;
    begin_phase();
    key_lossy[0] = 1'b1;
    for (int slot = 0; slot < 24; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = kind_t'((slot + p) % 4);
      send_slot(slot, 4'hF, kinds, 600);
    end
    foreach (phase_frames[i])
      if (phase_frames[i].ingress == 0)
        phase_frames[i].optional = 1'b1;

    #(12 * MICROSECOND);
    write_taps(0, 66);
    settle_taps(0, seen_busy, taps);
    check(seen_busy && taps == 66 && port_taps(0) == 66, "taps step up",
          $sformatf("register %0d, cells %0d", taps, port_taps(0)));

    #(9 * MICROSECOND);
    if (plant == 11)
      force dut.port[0].unit.delay_direction = 1'b0;
    write_taps(0, 50);
    settle_taps(0, seen_busy, taps);
    check(taps == 50 && port_taps(0) == 50, "taps step down", $sformatf("register %0d, cells %0d", taps, port_taps(0)));

    // the second write lands while the first is still stepping
    #(7 * MICROSECOND);
    write_taps(0, 70);
    if (plant == 12)
      force dut.port[0].unit.delay_write = 1'b0;
    write_taps(0, 55);
    release dut.port[0].unit.delay_write;
    settle_taps(0, seen_busy, taps);
    check(seen_busy && taps == 55 && port_taps(0) == 55, "second write during a step retargets it",
          $sformatf("register %0d, cells %0d", taps, port_taps(0)));
    check(port_taps(1) == 61 && port_taps(2) == 61 && port_taps(3) == 61, "other ports keep their taps");

    settle();
    end_phase();
    for (int p = 1; p < 4; p++)
      check(missing(p) == 0, $sformatf("taps port %0d forwarded everything", p));
    check(delta(0, FLUSH_DROPS) + delta(0, RESULT_DROPS) > 0, "tap steps lose frames in flight",
          $sformatf("flush %0d result %0d", delta(0, FLUSH_DROPS), delta(0, RESULT_DROPS)));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "taps frames exact", scoreboard_text());
    check_identity("taps");
    key_lossy[0] = 1'b0;
    key_expect[0].delete();
  endtask

  // 25 ps a tap: data centred 2 ns from each edge is taken up to 79 taps
  task automatic phase_taps_window();
    frame_spec_t spec;
    bit seen_busy;
    int taps;
    begin_phase();
    write_taps(3, 88);
    settle_taps(3, seen_busy, taps);
    wait (port_up[3] == 1'b1);
    for (int i = 0; i < 4; i++) begin
      spec = make_spec(IPV4_UDP, 200, 1, serial);
      send(3, spec, 300);
      phase_frames[phase_frames.size() - 1].forbidden = 1'b1;
      void'(key_expect[3].pop_back());
    end
    wait_streams(0);
    #(5 * MICROSECOND);
    end_phase();
    check(delta(3, RX_FRAMES) == 0 && delta(3, RX_FCS_ERRORS) + delta(3, RX_ERRORS) + delta(3, RX_NON_IP) > 0,
          "frames fail at 88 taps", $sformatf("good %0d fcs %0d framing %0d non-ip %0d", delta(3, RX_FRAMES),
          delta(3, RX_FCS_ERRORS), delta(3, RX_ERRORS), delta(3, RX_NON_IP)));

    begin_phase();
    write_taps(3, 72);
    settle_taps(3, seen_busy, taps);
    wait (port_up[3] == 1'b1);
    seq_free[3] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      spec = make_spec(IPV4_UDP, 200, 1, serial);
      send(3, spec, 300);
    end
    settle();
    end_phase();
    check(delta(3, RX_FRAMES) == 4 && missing(3) == 0, "frames pass at 72 taps",
          $sformatf("good %0d", delta(3, RX_FRAMES)));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "window frames exact", scoreboard_text());
    write_taps(3, 61);
    settle_taps(3, seen_busy, taps);
  endtask

  // a write or a core reset while the receive clock is stopped moves the cells
  // only once the clock is back, and a core reset loads the cells to 61
  task automatic phase_taps_reset();
    frame_spec_t spec;
    bit seen_busy, busy;
    int taps;
    longint plugged;

    // the hold cannot reach a stopped receive side, so the cells stay put
    clock_on[1] = 1'b0;
    wait (rx_clock_present[1] == 1'b0);
    write_taps(1, 58);
    #(20 * MICROSECOND);
    read_taps(1, taps, busy);
    check(taps == 58 && busy && port_taps(1) == 61 && !rx_clock_present[1] && !port_up[1],
          "write while the receive clock is stopped waits for the clock",
          $sformatf("register %0d, busy %0d, cells %0d", taps, busy, port_taps(1)));

    // cells step once the clock is back, well before the clean count ends
    clock_on[1] = 1'b1;
    plugged = longint'($time);
    settle_taps(1, seen_busy, taps);
    read_taps(1, taps, busy);
    check(seen_busy && !busy && taps == 58 && port_taps(1) == 58 && !port_up[1],
          "cells step after the receive clock returns, before the port runs",
          $sformatf("register %0d, busy %0d, cells %0d, after %0d ns", taps, busy, port_taps(1),
                    (longint'($time) - plugged) / 1000));
    wait (port_up[1] == 1'b1);
    #1;
    check(up_rose[1] - plugged >= MILLISECOND && up_rose[1] - plugged <= MILLISECOND + 20 * MICROSECOND
          && port_taps(1) == 58, "port runs again 1 ms after the clock returns, at 58 taps",
          $sformatf("%0d us, cells %0d", (up_rose[1] - plugged) / 1000000, port_taps(1)));

    begin_phase();
    for (int i = 0; i < 4; i++) begin
      spec = make_spec(IPV4_UDP, 200, 2, serial);
      send(1, spec, 300);
    end
    settle();
    end_phase();
    check(delta(1, RX_FRAMES) == 4 && missing(1) == 0 && port_taps(1) == 58, "frames pass at 58 taps",
          $sformatf("good %0d, cells %0d", delta(1, RX_FRAMES), port_taps(1)));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "stopped clock frames exact", scoreboard_text());

    // core reset with port 0 at 66 and port 1 at 58 with its clock stopped
    write_taps(0, 66);
    settle_taps(0, seen_busy, taps);
    clock_on[1] = 1'b0;
    wait (rx_clock_present[1] == 1'b0);
    #(2 * MICROSECOND);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(400 * 1000);
    check(port_taps(0) == 61, "core reset loads the cells back", $sformatf("%0d", port_taps(0)));
    check(port_taps(1) == 58 && dut.port[1].unit.delay_loadn === 1'b1,
          "core reset leaves the cells of a stopped clock", $sformatf("%0d", port_taps(1)));
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    read_taps(0, taps, seen_busy);
    check(taps == 61, "register 61 after the core reset", $sformatf("%0d", taps));
    write_taps(0, 64);
    settle_taps(0, seen_busy, taps);
    check(taps == 64 && port_taps(0) == 64, "write after the core reset steps from 61",
          $sformatf("register %0d, cells %0d", taps, port_taps(0)));
    write_taps(0, 61);
    settle_taps(0, seen_busy, taps);

    read_taps(1, taps, busy);
    check(taps == 61 && busy && port_taps(1) == 58, "load waits for the receive clock",
          $sformatf("register %0d, busy %0d, cells %0d", taps, busy, port_taps(1)));
    clock_on[1] = 1'b1;
    settle_taps(1, seen_busy, taps);
    read_taps(1, taps, busy);
    check(!busy && taps == 61 && port_taps(1) == 61 && !port_up[1],
          "cells loaded after the receive clock returns, before the port runs",
          $sformatf("register %0d, busy %0d, cells %0d", taps, busy, port_taps(1)));
    wait (port_up == 4'hF);

    seq_free = '{1'b1, 1'b1, 1'b1, 1'b1};
    begin_phase();
    for (int slot = 0; slot < 4; slot++) begin
      for (int p = 0; p < 4; p++)
        kinds[p] = IPV4_TCP;
      send_slot(slot, 4'hF, kinds, 400);
      wait_streams(4000);
    end
    settle();
    end_phase();
    for (int p = 0; p < 4; p++)
      check(missing(p) == 0, $sformatf("taps reset port %0d forwarded everything", p));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, "taps reset frames exact", scoreboard_text());
    check(delay_violations == 0, "delay controls change only while the receive side is held",
          $sformatf("%0d", delay_violations));
  endtask

  task automatic phase_registers();
    logic [31:0] data, value;
    bit zero;
    zero = 1'b1;
    bus_read(16'h04C0 + 16'h3C, data);
    if (data != 0)
      zero = 1'b0;
    check(zero, "unmapped port offset reads zero");
    bus_read(16'h04C0, value);
    bus_write_word(16'h04C0, 32'hFFFF_FFFF);
    bus_read(16'h04C0, data);
    check(data == value, "counter writes ignored");
    bus_read(16'h04E4, data);
    check(data == 32'h3, "port 3 status present and enabled", $sformatf("%h", data));
  endtask

  // flush markers after a reset. Port 0 routes to itself, and the results of
  // the keys it has handed over arrive while it is flushed, so that only
  // RESULT_DROPS counts them and FLUSH_DROPS must stay where it is
  typedef enum int {TAP_STEP, DISABLE, CLOCK_LOSS, CLOCK_LOSS_TAP_STEP, CLOCK_LOSS_DISABLE} flush_kind_t;

  int marker_pairs [4] = '{0, 0, 0, 0};
  int markers_taps = 61;

  for (genvar p = 0; p < 4; p++) begin : marker_watch
    always @(posedge clk_tx)
      if (dut.port[p].unit.reader.status_done && dut.port[p].unit.reader.result_done
          && dut.port[p].unit.reader.status.marker && dut.port[p].unit.reader.result.marker)
        marker_pairs[p]++;
  end

  task automatic board_reset();
    tx_reset_window = 1'b1;
    rst_rx_n = '0;
    rst_tx_n = 1'b0;
    rst_core_n = 1'b0;
    #(MICROSECOND / 5);
    for (int p = 0; p < 4; p++) begin
      key_expect[p].delete();
      key_lossy[p] = 1'b0;
      seq_restart[p] = 1'b1;
    end
    rst_rx_n = 4'hF;
    @(posedge clk_tx);
    #1;
    rst_tx_n = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    markers_taps = 61;
    wait (port_up == 4'hF);
    #(2 * MICROSECOND);
    tx_reset_window = 1'b0;
  endtask

  // frames of port 0 to port 0 at line rate, each key taken before it returns.
  // The last frame is 74 bytes, so that the result of the one before it is
  // still 0.9 us away when its key is taken
  task automatic send_taken(int count, bit dropped);
    frame_spec_t spec;
    int target;
    target = keys_taken[0] + count;
    for (int i = 0; i < count; i++) begin
      spec = make_spec(IPV4_UDP, i == count - 1 ? 74 : 183, 0, serial);
      send(0, spec, 0);
      phase_frames[phase_frames.size() - 1].optional = dropped;
    end
    while (keys_taken[0] < target)
      @(posedge clk_core);
  endtask

  // the port leaves service, its owed results arrive while it is flushed, and it runs again
  task automatic flush_port(flush_kind_t kind);
    bit seen_busy;
    int taps;
    case (kind)
      TAP_STEP: begin
        markers_taps = markers_taps == 61 ? 62 : 61;
        write_taps(0, markers_taps);
        wait (port_up[0] == 1'b0);
        settle_taps(0, seen_busy, taps);
      end
      DISABLE: begin
        port_enable[0] = 1'b0;
        #(3 * MICROSECOND);
        port_enable[0] = 1'b1;
      end
      default: begin
        clock_on[0] = 1'b0;
        #(2 * MICROSECOND);
        if (kind == CLOCK_LOSS_TAP_STEP) begin
          markers_taps = markers_taps == 61 ? 62 : 61;
          write_taps(0, markers_taps);
          settle_taps(0, seen_busy, taps);
        end
        if (kind == CLOCK_LOSS_DISABLE) begin
          port_enable[0] = 1'b0;
          #(2 * MICROSECOND);
          port_enable[0] = 1'b1;
        end
        #(3 * MICROSECOND);
        clock_on[0] = 1'b1;
      end
    endcase
    wait (port_up[0] == 1'b0);
    wait (port_up[0] == 1'b1);
    #(MICROSECOND);
  endtask

  function automatic string flush_name(flush_kind_t kind);
    case (kind)
      TAP_STEP:            return "tap step";
      DISABLE:             return "disable";
      CLOCK_LOSS:          return "clock loss";
      CLOCK_LOSS_TAP_STEP: return "clock loss with a tap step";
      default:             return "clock loss with a disable";
    endcase
  endfunction

  // two frames forwarded after the last flush, then the counts of the span
  task automatic markers_end(string name, int result_drops);
    frame_spec_t spec;
    for (int i = 0; i < 2; i++) begin
      spec = make_spec(IPV4_TCP, 120, 0, serial);
      send(0, spec, 0);
    end
    wait_streams(0);
    #(10 * MICROSECOND);
    end_phase();
    check(delta(0, RESULT_DROPS) == result_drops, $sformatf("markers %s results dropped while flushed", name),
          $sformatf("%0d of %0d", delta(0, RESULT_DROPS), result_drops));
    check(delta(0, FLUSH_DROPS) == 0, $sformatf("markers %s flush drops unchanged", name),
          $sformatf("FLUSH_DROPS %0d to %0d", start_counts[0][FLUSH_DROPS], end_counts[0][FLUSH_DROPS]));
    check_identity($sformatf("markers %s", name));
    for (int p = 0; p < 4; p++)
      check(missing(p) == 0, $sformatf("markers %s port %0d forwarded everything", name, p));
    check(clean_scoreboard() && key_errors == 0 && seq_errors == 0, $sformatf("markers %s frames exact", name),
          scoreboard_text());
  endtask

  // two flushes after a board reset with no result written in between
  task automatic markers_pair(flush_kind_t first, flush_kind_t second);
    string name;
    int owed;
    name = $sformatf("%s then %s", flush_name(first), flush_name(second));
    board_reset();
    begin_phase();

    // a clock loss takes up to 0.7 us to act, so it follows a single key
    owed = first inside {TAP_STEP, DISABLE} ? 2 : 1;
    send_taken(owed, 1'b1);
    flush_port(first);
    send_taken(1, 1'b1);
    flush_port(second);
    markers_end(name, owed + 1);
  endtask

  // a second disable 0.3 to 0.6 us after the first, while the other ports
  // keep every egress queue busy
  task automatic markers_two_disables(int gap);
    frame_spec_t spec;
    string name;
    int pairs;
    name = $sformatf("two disables %0d ns apart", gap);
    board_reset();
    begin_phase();
    for (int i = 0; i < 16; i++)
      for (int p = 1; p < 4; p++) begin
        spec = make_spec(IPV4_TCP, 74 + (i * 37 + p * 23) % 110, (i + p) % 4, serial);
        send(p, spec, 0);
        phase_frames[phase_frames.size() - 1].optional = 1'b1;
      end
    send_taken(2, 1'b1);
    flush_port(TAP_STEP);

    pairs = marker_pairs[0];
    port_enable[0] = 1'b0;
    #(MICROSECOND / 10);
    port_enable[0] = 1'b1;
    #(gap * 1000 - MICROSECOND / 10);
    port_enable[0] = 1'b0;
    #(MICROSECOND / 10);
    port_enable[0] = 1'b1;
    wait (port_up[0] == 1'b1);
    #(MICROSECOND);
    $display("  %s: %0d marker pairs taken", name, marker_pairs[0] - pairs);
    markers_end(name, 2);
  endtask

  // the first marker after a core reset lost to a second flush before the
  // reader takes it, so the restart must go with the next pair taken
  task automatic markers_lost_first();
    logic [31:0] drops_before, drops_after;
    int pairs;
    board_reset();
    send_taken(2, 1'b1);
    flush_port(TAP_STEP);
    wait_streams(0);
    #(10 * MICROSECOND);
    bus_read(16'h0434, drops_before);

    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    markers_taps = 61;
    pairs = marker_pairs[0];
    wait (port_up[0] == 1'b1);
    #1;
    port_enable[0] = 1'b0;
    #(MICROSECOND / 5);
    port_enable[0] = 1'b1;
    wait (port_up[0] == 1'b1);
    check(marker_pairs[0] == pairs, "markers first marker after the core reset lost",
          $sformatf("%0d pairs taken", marker_pairs[0] - pairs));
    wait (port_up == 4'hF);
    #(2 * MICROSECOND);
    bus_read(16'h0434, drops_after);
    check(drops_after == drops_before, "markers restart taken with the first pair after the lost one",
          $sformatf("FLUSH_DROPS %0d to %0d", drops_before, drops_after));

    begin_phase();
    send_taken(2, 1'b1);
    flush_port(TAP_STEP);
    send_taken(1, 1'b1);
    flush_port(CLOCK_LOSS);
    markers_end("lost first marker", 3);
  endtask

  task automatic phase_markers();
    markers_pair(TAP_STEP, CLOCK_LOSS);
    markers_pair(DISABLE, CLOCK_LOSS);
    markers_pair(TAP_STEP, DISABLE);
    markers_pair(DISABLE, TAP_STEP);
    markers_pair(CLOCK_LOSS_TAP_STEP, TAP_STEP);
    markers_pair(TAP_STEP, CLOCK_LOSS_DISABLE);
    for (int gap = 300; gap <= 600; gap += 100)
      markers_two_disables(gap);
    markers_lost_first();
  endtask

  // sequence
  initial begin
    if (!$value$plusargs("plant=%d", plant))
      plant = 0;
    ppm[0] = 100;
    ppm[1] = -100;
    ppm[2] = 50;
    ppm[3] = -50;
    port_enable = 4'hF;
    bus_valid = 1'b0;
    bus_write = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    for (int p = 0; p < 4; p++)
      for (int e = 0; e < 4; e++) begin
        next_index[p][e] = 0;
        last_index[p][e] = -1;
      end

    #200000;
    rst_rx_n = 4'hF;
    @(posedge clk_tx);
    #1;
    rst_tx_n = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    wait (port_up == 4'hF);
    check(1'b1, "ports up after power-on reset");

    // planted faults of the delay control, each on one port
    if (plant == 6)
      force dut.port[0].unit.delay_loadn = 1'b1;
    if (plant == 7) begin
      force dut.port[0].unit.delay_hold = 1'b0;
      force dut.port[0].unit.receive_held = 1'b1;
    end
    if (plant == 8)
      force dut.port[1].unit.delay_move = 1'b0;
    if (plant == 9)
      force dut.port[3].unit.delay_loadn = 1'b0;
    if (plant == 10)
      force dut.port[0].unit.reader.core_drops = '0;

    // the flush markers alone, on a short clean time
    if ($test$plusargs("markers_only")) begin
      phase_markers();
    end else begin
      // the delay phases alone, for the planted faults
      if (!$test$plusargs("taps_only")) begin
        phase_mixed();
        phase_oversubscribed();
        phase_stalled();
        phase_unplug();
        phase_rx_reset();
        phase_tx_reset();
        phase_core_reset();
        phase_quick_recovery();
        phase_disable();
      end
      phase_taps_traffic();
      phase_taps_window();
      phase_taps_reset();
      phase_registers();
    end
    check(transfer_violations == 0, "no transfer offered while its logic is in reset",
          $sformatf("%0d", transfer_violations));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "port unit test failed");
    $finish;
  end

  initial begin
    #(12 * MILLISECOND);
    $display("FAIL  watchdog at %0d us", $time / 1000000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "port unit test timed out");
  end

endmodule
