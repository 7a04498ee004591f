  // group whose members go down mid-stream, reached by 192.168.0.0/16
  localparam int OUTAGE_GROUP = 5;

  // replay spacing of the holding-register phase, in core cycles
  localparam int HOLDING_RATE = 40;

  int outage_flows = 32;
  int holding_keys = 48;

  initial begin
    void'($value$plusargs("outage_flows=%d", outage_flows));
    void'($value$plusargs("holding_keys=%d", holding_keys));
  end

  // replay takes and port keys, sampled between core edges
  longint   replay_takes [$];
  int       replay_first_pipe = 0;
  bit       holding_watch = 1'b0;
  bit [3:0] holding_full = '0;
  int       holding_turn = 0;
  int       holding_meetings = 0;
  int       holding_lead [4] = '{default: 40};
  longint   holding_aim [4][$];
  longint   holding_push [4][$];
  int       holding_on_time = 0;
  int       holding_off_time = 0;

  // member and port of every forwarded port result during the outage phase,
  // by ingress port and sequence number, whether or not the model agrees
  bit       outage_watch = 1'b0;
  int       seen_member [longint];
  int       seen_port [longint];

  // the intake model follows the specified order: a register whose pipe has
  // a result arriving is drained first, the others in turn. A meeting is an
  // arriving result that finds its own register full beside another full one
  always @(negedge dut.clk_core) begin
    bit [3:0] arriving;
    bit [3:0] urgent;
    int       drained;
    if (dut.rst_core_n) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (!dut.port_valid[pipe] && dut.test_valid[pipe] && dut.test_ready[pipe]
            && dut.test_key[pipe].source == SRC_REPLAY) begin
          if (dut.test_key[pipe].tag == 0) begin
            replay_takes.delete();
            replay_first_pipe = pipe;
          end
          replay_takes.push_back(cycle);
        end
        if (holding_watch && dut.port_valid[pipe] && holding_push[pipe].size() != 0) begin
          if (cycle == holding_aim[pipe].pop_front()) holding_on_time++;
          else holding_off_time++;
          holding_lead[pipe] = int'(cycle - holding_push[pipe].pop_front());
        end
      end

      if (outage_watch)
        for (int pipe = 0; pipe < 4; pipe++)
          if (dut.res_valid[pipe] && dut.res[pipe].source <= 3'd3 && dut.res[pipe].reason == REASON_NONE) begin
            seen_member[{29'h0, dut.res[pipe].source, dut.res[pipe].seq}] = int'(dut.res[pipe].member);
            seen_port[{29'h0, dut.res[pipe].source, dut.res[pipe].seq}]   = int'(dut.res[pipe].port);
          end

      if (holding_watch) begin
        for (int pipe = 0; pipe < 4; pipe++)
          arriving[pipe] = dut.res_valid[pipe] && (dut.res[pipe].source == SRC_REPLAY
                                                   || (capture_on && dut.res[pipe].source <= 3'd3));
        urgent  = holding_full & arriving;
        drained = -1;
        if (urgent != '0 && $countones(holding_full) >= 2) holding_meetings++;
        if (urgent != '0) begin
          for (int pipe = 3; pipe >= 0; pipe--) if (urgent[pipe]) drained = pipe;
        end else begin
          for (int step = 3; step >= 0; step--) if (holding_full[(holding_turn + step) % 4]) drained = (holding_turn + step) % 4;
        end
        if (drained >= 0) begin
          holding_full[drained] = 1'b0;
          holding_turn = (drained + 1) % 4;
        end
        holding_full |= arriving;
      end
    end
  end

  // replay takes of the last run against the grid of the interface
  // specification. Key k is never taken before t0 + kR, and any window of nR
  // cycles holds at most n + 1 keys. The mean of exactly one key per R cycles
  // is checked as a delay of at most hold cycles behind the grid for every
  // key, because a key that is fetched in time waits only for a port key in
  // its pipe, and a grid that slips with each wait goes past that bound at
  // the second wait
  function automatic void check_replay_grid(string check, int count, int rate, int hold);
    int     spacing = rate < 2 ? 2 : rate;
    longint late;
    longint late_max = 0;
    longint gap_min = -1;
    longint windows;
    int     early = 0;
    int     slipped = 0;
    int     crowded = 0;
    int     waited = 0;
    string  first = "";

    if (replay_takes.size() != count) begin
      fail(check, $sformatf("%0d replay takes seen for a run of %0d keys", replay_takes.size(), count));
      return;
    end
    for (int k = 0; k < count; k++) begin
      late = replay_takes[k] - replay_takes[0] - longint'(spacing) * k;
      if (late < 0) begin
        early++;
        if (first == "") first = $sformatf("key %0d taken %0d cycles before t0 + kR", k, -late);
      end
      if (late > longint'(hold)) begin
        slipped++;
        if (first == "") first = $sformatf("key %0d taken %0d cycles after t0 + kR", k, late);
      end
      if (late > 0) waited++;
      if (late > late_max) late_max = late;
      if (k > 0 && (gap_min < 0 || replay_takes[k] - replay_takes[k - 1] < gap_min))
        gap_min = replay_takes[k] - replay_takes[k - 1];
      for (int j = k + 1; j < count; j++) begin
        windows = (replay_takes[j] - replay_takes[k] + spacing) / spacing;
        if (longint'(j - k + 1) > windows + 1) begin
          crowded++;
          if (first == "") first = $sformatf("keys %0d to %0d within %0d cycles", k, j, replay_takes[j] - replay_takes[k] + 1);
        end
      end
    end
    void'(verify(check, early == 0 && slipped == 0 && crowded == 0,
                 $sformatf("%0d keys with R = %0d: %0d early, %0d more than %0d cycles late, %0d crowded windows, first %s",
                           count, spacing, early, slipped, hold, crowded, first)));
    note(check, $sformatf("%0d keys with R = %0d over %0d cycles, %0d held back, at most %0d cycles behind the grid, closest %0d cycles apart",
                          count, spacing, replay_takes[count - 1] - replay_takes[0], waited, late_max, gap_min));
  endfunction

  // members down mid-stream
  bit outage_sending = 1'b0;
  int outage_senders = 0;

  task automatic flow_senders_start();
    outage_sending = 1'b1;
    for (int port = 0; port < 4; port++) begin
      automatic int lane = port;
      outage_senders++;
      fork
        begin
          int index = 0;
          while (outage_sending) begin
            offer(make_frame(lane, MIX_FLOW, (4 * index + lane) % flows.size()), 1'b1);
            index++;
          end
          outage_senders--;
        end
      join_none
    end
  endtask

  task automatic flow_senders_stop();
    outage_sending = 1'b0;
    wait (outage_senders == 0);
  endtask

  function automatic int rarer(int first, int second);
    return first < second ? first : second;
  endfunction

  // flows of the group, sorted by their step with the three members down.
  // The set holds flows of the member that changes its port through a
  // search and through the ring, and flows of the second, third and ring
  // steps on other members. That member is the one with the most flows of
  // the rarer kind, because the ring ignores weights and a light member
  // has ring flows but few search flows
  function automatic int choose_outage_flows(int down [$], int count);
    fib_image     image = device.active_image().copy();
    group_entry_t entry = image.group_entry[OUTAGE_GROUP];
    key_t         candidates [$];
    int           steps [$];
    int           members [$];
    bit           used [$];
    int           ring_flows [64];
    int           search_flows [64];
    int           quota [5];
    int           target = -1;
    int           port;
    int           step;
    int           member;
    int           kind;
    key_t         key;
    lookup_s      outcome;

    foreach (down[index]) image.live[OUTAGE_GROUP][down[index]] = 1'b0;
    for (int tries = 0; tries < 4000 && candidates.size() < 400; tries++) begin
      key       = '0;
      key.dst   = {8'd192, 8'd168, 8'(random.between(2, 255)), 8'(random.next()), 96'h0};
      key.src   = {32'(random.next()), 96'h0};
      key.proto = random.chance(50) ? 8'd6 : 8'd17;
      key.sport = 16'(random.next());
      key.dport = 16'(random.next());
      outcome   = fib_lookup(device.active_image(), key);
      if (!outcome.forwarded || outcome.group != OUTAGE_GROUP) continue;
      member = fib_choose(image, OUTAGE_GROUP, fib_hash64(key, entry.field_select), port, step);
      if (member < 0) continue;
      candidates.push_back(key);
      steps.push_back(step);
      members.push_back(member);
      used.push_back(1'b0);
    end

    foreach (ring_flows[index]) begin
      ring_flows[index]   = 0;
      search_flows[index] = 0;
    end
    foreach (candidates[index])
      if (steps[index] == 4) ring_flows[members[index]]++;
      else search_flows[members[index]]++;
    foreach (ring_flows[index])
      if (target < 0 || rarer(ring_flows[index], search_flows[index]) > rarer(ring_flows[target], search_flows[target]))
        target = index;

    flows.delete();
    quota = '{3, 3, count / 8, count / 8, count / 8};
    for (kind = 0; kind < 5; kind++)
      foreach (candidates[index]) begin
        if (used[index] || quota[kind] == 0 || flows.size() == count) continue;
        if (kind == 0 && !(members[index] == target && steps[index] == 4)) continue;
        if (kind == 1 && !(members[index] == target && steps[index] < 4)) continue;
        if (kind >= 2 && steps[index] != kind) continue;
        used[index] = 1'b1;
        quota[kind]--;
        flows.push_back(candidates[index]);
      end
    foreach (candidates[index])
      if (!used[index] && flows.size() < count) begin
        used[index] = 1'b1;
        flows.push_back(candidates[index]);
      end
    return target;
  endfunction

  // the member and port of every flow as the design chose them, from one
  // frame each
  task automatic flow_results(string check, output int members [$], output int ports [$]);
    int      first_id = next_frame_id;
    bit      waiting = 1'b1;
    realtime start;
    tb_frame frame;
    longint  name;

    traffic(flows.size() / 4, MIX_FLOW, 1'b1);
    start = $realtime;
    while (waiting && $realtime - start < 300us) begin
      waiting = 1'b0;
      for (int id = first_id; id < next_frame_id; id++)
        if (frames.exists(id) && frames[id].accepted && !frames[id].result_seen) waiting = 1'b1;
      if (waiting) wait_us(2);
    end
    members.delete();
    ports.delete();
    foreach (flows[index]) begin
      members.push_back(-1);
      ports.push_back(-1);
    end
    for (int id = first_id; id < next_frame_id; id++) begin
      if (!frames.exists(id)) continue;
      frame = frames[id];
      name  = {29'h0, 3'(frame.ingress), frame.key.seq};
      if (frame.flow < 0 || !frame.key_seen || !seen_member.exists(name)) continue;
      members[frame.flow] = seen_member[name];
      ports[frame.flow]   = seen_port[name];
    end
    foreach (members[flow])
      if (members[flow] < 0) fail(check, $sformatf("flow %0d gave no forwarded result", flow));
  endtask

  function automatic bit listed(int value, int list [$]);
    foreach (list[index]) if (list[index] == value) return 1'b1;
    return 1'b0;
  endfunction

  // a flow keeps its member while that member is live, unless a member that
  // came back takes it. A flow on a member that went down moves to a live one
  function automatic void compare_members(string check, string change, int earlier [$], int later [$], int returned [$]);
    fib_image  image = device.active_image();
    bit [63:0] live = image.live[OUTAGE_GROUP];
    int        moved = 0;
    int        kept = 0;
    int        wrong = 0;
    foreach (earlier[flow]) begin
      if (earlier[flow] < 0 || later[flow] < 0) continue;
      if (live[earlier[flow]]) begin
        if (later[flow] == earlier[flow]) begin
          kept++;
          pass(check);
        end else if (listed(later[flow], returned)) begin
          moved++;
          pass(check);
        end else begin
          wrong++;
          fail(check, $sformatf("%s: flow %0d moved from member %0d, which stayed live, to member %0d", change, flow,
                                earlier[flow], later[flow]));
        end
      end else if (later[flow] != earlier[flow] && live[later[flow]]) begin
        moved++;
        pass(check);
      end else begin
        wrong++;
        fail(check, $sformatf("%s: flow %0d on member %0d, which went down, now on member %0d", change, flow,
                              earlier[flow], later[flow]));
      end
    end
    note(check, $sformatf("%s: %0d flows kept their member, %0d moved, %0d broke the rule", change, kept, moved, wrong));
  endfunction

  // a member-state change inside a storm of state writes to the group and to
  // two others, with a commit in the storm when asked, while the flows and
  // the generator run
  task automatic outage_change(int members [$], bit live, bit with_commit, int spare);
    command_s storm [$];
    int       heavy [$];
    bit       ok;

    heavy_members(STORM_GROUP, 2, heavy);
    storm.push_back(member_state(OUTAGE_GROUP, spare, 1'b0, BANK_ACTIVE));
    storm.push_back(member_state(STORM_GROUP, heavy[0], 1'b0, BANK_BOTH));
    storm.push_back(member_state(8, 0, 1'b0, BANK_ACTIVE));
    if (with_commit) storm.push_back(make_command(TABLE_COMMIT, 0, 0, '0));
    foreach (members[index]) storm.push_back(member_state(OUTAGE_GROUP, members[index], live, BANK_BOTH));
    storm.push_back(member_state(STORM_GROUP, heavy[1], 1'b0, BANK_SHADOW));
    storm.push_back(member_state(OUTAGE_GROUP, spare, 1'b1, BANK_BOTH));
    storm.push_back(member_state(STORM_GROUP, heavy[0], 1'b1, BANK_BOTH));
    storm.push_back(member_state(8, 0, 1'b1, BANK_BOTH));
    storm.push_back(member_state(STORM_GROUP, heavy[1], 1'b1, BANK_BOTH));

    if (present[UNIT_TEST]) begin
      generator_enable(2);
      wait_generator_start(ok);
    end
    flow_senders_start();
    wait_us(5);

    // commands behind a commit wait in the model until the copy-back
    begin_change();
    foreach (storm[index])
      if (device.commit_window || storm[index].table_id == TABLE_COMMIT) stage(storm[index]);
      else stage_step(storm[index]);
    barrier("member_outage", ok);
    if (with_commit) complete_commit_in_steps();
    end_change();

    flow_senders_stop();
    if (present[UNIT_TEST]) generator_disable();
  endtask

  task automatic member_outage_phase();
    int          order [$];
    int          heavy [$];
    int          pair [$];
    int          third [$];
    int          none [$];
    int          original [$];
    int          earlier [$];
    int          later [$];
    int          ports [$];
    int          port_later [$];
    int          target;
    int          spare = -1;
    int          slot;
    int          port;
    int          step;
    int          old_port;
    int          new_port;
    int          by_search = 0;
    int          by_ring = 0;
    int          counts [5] = '{default: 0};
    int          first_id;
    bit          ok;
    fib_image    image;
    key_t        flow;

    // the heaviest members but the last, whose interval ends the weight
    // line. With two removed intervals at the end of the line, the third
    // search never passes both of them
    heavy_members(OUTAGE_GROUP, 4, order);
    foreach (order[index])
      if (order[index] != groups_a[OUTAGE_GROUP].members.size() - 1 && heavy.size() < 3) heavy.push_back(order[index]);
    pair  = '{heavy[0], heavy[1]};
    third = '{heavy[2]};
    target = choose_outage_flows(heavy, outage_flows - outage_flows % 4);
    if (flows.size() < 4) begin
      fail("member_outage", $sformatf("%0d flows of group %0d are forwarded by the active image", flows.size(), OUTAGE_GROUP));
      return;
    end
    for (int member = 0; member < groups_a[OUTAGE_GROUP].members.size() && spare < 0; member++)
      if (!listed(member, heavy) && member != target) spare = member;
    image = device.active_image().copy();
    foreach (heavy[index]) image.live[OUTAGE_GROUP][heavy[index]] = 1'b0;
    foreach (flows[index]) begin
      flow = flows[index];
      void'(fib_choose(image, OUTAGE_GROUP, fib_hash64(flow, image.group_entry[OUTAGE_GROUP].field_select), port, step));
      counts[step]++;
    end
    note("member_outage", $sformatf("group %0d: members %0d and %0d go down, then %0d, %0d flows, with three down %0d/%0d/%0d/%0d of them at steps 1/2/3/ring",
                                    OUTAGE_GROUP, heavy[0], heavy[1], heavy[2], flows.size(), counts[1], counts[2],
                                    counts[3], counts[4]));

    wait_ports_up("member_outage", 4'hF);
    seen_member.delete();
    seen_port.delete();
    outage_watch = 1'b1;
    read_port_counters(phase_counts);
    first_id = next_frame_id;
    result_checks.push_back("member_outage");
    flow_results("member_outage", original, ports);

    // two down, then the third
    outage_change(pair, 1'b0, 1'b0, spare);
    flow_results("member_outage", later, ports);
    compare_members("member_outage", "two members down", original, later, none);
    earlier = later;
    outage_change(third, 1'b0, 1'b1, spare);
    flow_results("member_outage", later, ports);
    compare_members("member_outage", "third member down", earlier, later, none);
    earlier = later;
    void'(result_checks.pop_back());

    // port of a live member changed while lookups run, three members down
    image    = device.active_image();
    slot     = (int'(image.group_entry[OUTAGE_GROUP].base_row) * 8 + target) % SLOTS;
    old_port = int'(image.member_port[slot]);
    new_port = (old_port + 1) % 4;
    result_checks.push_back("member_port");
    if (present[UNIT_TEST]) begin
      generator_enable(2);
      wait_generator_start(ok);
    end
    flow_senders_start();
    wait_us(5);
    stage(make_command(TABLE_MEMBER_PORT, 0, slot, 144'(new_port)));
    commit("member_port", ok);
    flow_senders_stop();
    if (present[UNIT_TEST]) generator_disable();
    flow_results("member_port", later, port_later);
    compare_members("member_outage", "member port changed", earlier, later, none);
    image = device.active_image();
    foreach (flows[index]) begin
      if (later[index] != target) continue;
      flow = flows[index];
      void'(fib_choose(image, OUTAGE_GROUP, fib_hash64(flow, image.group_entry[OUTAGE_GROUP].field_select), port, step));
      if (step == 4) by_ring++;
      else by_search++;
      void'(verify("member_port", port_later[index] == new_port,
                   $sformatf("flow %0d of member %0d (step %0d) left on port %0d after MEMBER_PORT %0d", index, target,
                             step, port_later[index], new_port)));
    end
    void'(verify("member_port", by_search > 0 && by_ring > 0,
                 $sformatf("member %0d has %0d flows through a search and %0d through the ring, both are needed", target,
                           by_search, by_ring)));
    note("member_port", $sformatf("member %0d of group %0d (slot %0d) from port %0d to %0d: %0d flows through its fine row, %0d through the member-port table",
                                  target, OUTAGE_GROUP, slot, old_port, new_port, by_search, by_ring));
    void'(result_checks.pop_back());
    earlier = later;

    // back up, the third first
    result_checks.push_back("member_outage");
    outage_change(third, 1'b1, 1'b1, spare);
    flow_results("member_outage", later, ports);
    compare_members("member_outage", "third member up", earlier, later, third);
    earlier = later;
    outage_change(pair, 1'b1, 1'b0, spare);
    flow_results("member_outage", later, ports);
    compare_members("member_outage", "two members up", earlier, later, pair);
    void'(result_checks.pop_back());
    foreach (original[flow])
      void'(verify("member_outage", later[flow] == original[flow],
                   $sformatf("flow %0d on member %0d with every member back, first on %0d", flow, later[flow],
                             original[flow])));

    outage_watch = 1'b0;
    stage(make_command(TABLE_MEMBER_PORT, 0, slot, 144'(old_port)));
    commit("member_port", ok);
    settle();
    account_frames("member_outage", first_id, 1'b1);
  endtask

  // holding registers of the capture intake
  key_t holding_flows [$];
  int   holding_senders = 0;

  task automatic holding_sender(int port, longint aims [$]);
    key_t    flow;
    tb_frame frame;
    foreach (aims[index]) begin
      while (cycle < aims[index] - longint'(holding_lead[port])) @(negedge dut.clk_core);
      flow  = holding_flows[(4 * index + port) % holding_flows.size()];
      frame = build_frame(next_frame_id++, port, KIND_IPV4, 1'b0, 1'b0, flow.dst, flow.src, flow.proto, flow.sport,
                          flow.dport, RATE_LENGTH, random);
      frames[frame.id] = frame;
      pending[port].push_back(frame.id);
      holding_aim[port].push_back(aims[index]);
      holding_push[port].push_back(cycle);
      phy_waiting[port].push_back(frame);
    end
  endtask

  task automatic holding_send(longint aims [4][$]);
    for (int port = 0; port < 4; port++) begin
      automatic int     lane = port;
      automatic longint lane_aims [$] = aims[port];
      holding_senders++;
      fork
        begin
          holding_sender(lane, lane_aims);
          holding_senders--;
        end
      join_none
    end
  endtask

  // replay keys HOLDING_RATE cycles apart, and for the key due in cycle T in
  // pipe p a frame on three ports whose keys reach the pipes in cycles
  // T - 1 (port p + 1), T (port p + 2) and T + 1 (port p). The register of
  // pipe p + 1 is drained in T, which leaves the turn at p + 2. In T the
  // replay result and the result of port p + 2 fill two registers, and in
  // T + 1 the result of port p meets its full register while the other is
  // full too. For every other key the key of port p is aimed at T, so that
  // it holds the replay key back to T + 1, where the replay result meets its
  // register in the same way. The lead from a frame's push to its key is
  // measured on every frame
  task automatic capture_holding_phase();
    longint      aims [4][$];
    longint      t0;
    longint      due;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] rate_saved;
    logic [127:0] record;
    key_t        key;
    lookup_s     outcome;
    int          pipe;
    int          first_id;
    realtime     start;

    wait_sdram_ready("capture_holding");
    wait_ports_up("capture_holding", 4'hF);
    holding_flows.delete();
    for (int tries = 0; tries < 2000 && holding_flows.size() < 8; tries++) begin
      key       = '0;
      key.dst   = random_destination(1'b0);
      key.src   = {32'(random.next()), 96'h0};
      key.proto = random.chance(50) ? 8'd6 : 8'd17;
      key.sport = 16'(random.next());
      key.dport = 16'(random.next());
      outcome   = fib_lookup(device.active_image(), key);
      if (outcome.forwarded) holding_flows.push_back(key);
    end
    if (holding_flows.size() < 8) begin
      fail("capture_holding", $sformatf("%0d of 2000 random IPv4 keys are forwarded by the active image", holding_flows.size()));
      return;
    end

    // replay keys
    replay_expected.delete();
    replay_results.delete();
    block_words.delete();
    for (int index = 0; index < holding_keys; index++) begin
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
    sdram_block("capture_holding", 1'b1, KEY_WORDS, 12 * holding_keys);
    reg_write(REG_RPL_COUNT, 32'(holding_keys));
    reg_read(REG_RPL_RATE, rate_saved);
    reg_write(REG_RPL_RATE, 32'(HOLDING_RATE));

    // lead of every port, two frames each
    read_port_counters(phase_counts);
    first_id = next_frame_id;
    holding_watch = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 4; port++) aims[port] = '{cycle + 80};
      holding_send(aims);
      wait (holding_senders == 0);
      cycles(L + 200);
    end

    // capture from an empty ring, then the replay run with its frames
    reg_write(REG_CAP_CONTROL, 32'h2);
    reg_write(REG_CAP_CONTROL, 32'h1);
    reg_read(REG_CAP_COUNT, value);
    void'(verify("capture_holding", value == 0, $sformatf("CAP_COUNT reads %0d after the clear", value)));
    @(negedge dut.clk_core);
    captured.delete();
    captured_cycle.delete();
    ring_expected.delete();
    capture_on       = 1'b1;
    holding_full     = '0;
    holding_meetings = 0;
    holding_on_time  = 0;
    holding_off_time = 0;
    replay_check     = "capture_holding";
    replay_takes.delete();
    reg_write(REG_RPL_CONTROL, 32'h1);
    start = $realtime;
    while (replay_takes.size() == 0 && $realtime - start < 100us) @(negedge dut.clk_core);
    if (replay_takes.size() == 0) begin
      fail("capture_holding", "no replay key taken within 100 us of the start");
    end else begin
      t0 = replay_takes[0];
      for (int port = 0; port < 4; port++) aims[port].delete();
      for (int k = 2; k < holding_keys; k++) begin
        due  = t0 + longint'(HOLDING_RATE) * k;
        pipe = (replay_first_pipe + k) % 4;
        aims[(pipe + 1) % 4].push_back(due - 1);
        aims[(pipe + 2) % 4].push_back(due);
        aims[pipe].push_back(k % 2 ? due : due + 1);
      end
      holding_send(aims);
      wait (holding_senders == 0);
    end
    start = $realtime;
    do begin
      wait_us(5);
      reg_read(REG_RPL_STATUS, status);
    end while ((status[0] || status[1]) && $realtime - start < 400us);
    settle();
    capture_on    = 1'b0;
    holding_watch = 1'b0;
    replay_check  = "replay";
    reg_write(REG_CAP_CONTROL, 32'h0);
    reg_write(REG_RPL_RATE, rate_saved);
    wait_us(5);

    // registers, ring and result units
    reg_read(REG_CAP_COUNT, value);
    void'(verify("capture_holding", value == 32'(captured.size()),
                 $sformatf("CAP_COUNT %0d, %0d port results while enabled", value, captured.size())));
    reg_read(REG_CAP_OVERFLOW, value);
    void'(verify("capture_holding", value == 0, $sformatf("CAP_OVERFLOW %0d", value)));
    void'(verify("capture_holding", !status[0] && !status[1] && !status[2] && !status[3],
                 $sformatf("RPL_STATUS %h after the run", status)));
    reg_read(REG_RPL_DONE, value);
    void'(verify("capture_holding", value == 32'(holding_keys), $sformatf("RPL_DONE %0d of %0d", value, holding_keys)));
    reg_read(REG_RPL_LOST, value);
    void'(verify("capture_holding", value == 0, $sformatf("RPL_LOST %0d", value)));
    void'(verify("capture_holding", replay_expected.size() == 0,
                 $sformatf("%0d loaded keys never reached a pipe", replay_expected.size())));
    sdram_block("capture_holding", 1'b0, 24'h0, 4 * captured.size());
    if (block_words.size() == 4 * captured.size()) compare_ring("capture_holding", captured.size());
    else fail("capture_holding", $sformatf("%0d of %0d ring words read back", block_words.size(), 4 * captured.size()));
    sdram_block("capture_holding", 1'b0, RESULT_WORDS, 4 * holding_keys);
    for (int index = 0; index < holding_keys && 4 * index + 3 < block_words.size(); index++) begin
      record = {block_words[4 * index], block_words[4 * index + 1], block_words[4 * index + 2], block_words[4 * index + 3]};
      void'(verify("capture_holding", replay_results.exists(index) && record == replay_results[index],
                   $sformatf("result unit of key %0d holds %h, the result was %h", index, record,
                             replay_results.exists(index) ? replay_results[index] : 128'h0)));
    end
    void'(verify("capture_holding", holding_meetings > 0,
                 "no result met its full holding register beside another full one, the case was not made"));
    note("capture_holding", $sformatf("%0d port results and %0d replay results, %0d met a full holding register beside another full one; %0d of %0d port keys reached their pipe in the cycle aimed at",
                                      captured.size(), holding_keys, holding_meetings, holding_on_time,
                                      holding_on_time + holding_off_time));
    check_replay_grid("replay_grid", holding_keys, HOLDING_RATE, 1);
    account_frames("capture_holding", first_id, 1'b1);
  endtask

  task automatic lookup_phases();
    if (present[UNIT_CORE] && present[UNIT_PORTS] && wanted("member_outage")) begin
      next_phase("member_outage");
      member_outage_phase();
    end
    if (present[UNIT_CAPTURE] && present[UNIT_CORE] && present[UNIT_PORTS] && wanted("capture_holding")) begin
      next_phase("capture_holding");
      capture_holding_phase();
    end
  endtask
