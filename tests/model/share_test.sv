package share_test;

  import fib_pkg::*;
  import fib_model_pkg::*;
  import model_check_pkg::*;

  typedef struct {
    string label;
    int weights[$];
    int down[$];
    bit listed;
  } setup_s;

  function automatic setup_s setup(string label, int weights[$], int down[$], bit listed = 1);
    setup_s entry;
    entry.label = label;
    entry.weights = weights;
    entry.down = down;
    entry.listed = listed;
    return entry;
  endfunction

  function automatic string percent(real share);
    return $sformatf("%.3f", 100.0 * share);
  endfunction

  function automatic string down_text(int down[$]);
    string text = "";
    if (down.size() == 0) return "none";
    foreach (down[i]) text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", down[i])};
    return text;
  endfunction

  task automatic run();
    random_source random = new(plusarg_number("seed", 64'h5005));
    int flow_count = int'(plusarg_number("share_flows", 100000));
    string file_name;
    int file = 0;
    setup_s setups[$];
    int sixty_four[$];
    fib_builder builder = new();
    fib_image image = new();
    route_s routes[$];
    group_s groups[256];
    int counts[$];
    real rule[$];
    real observed;
    real by_weight;
    real bound;
    real largest;
    int live_total;
    int model_misses;
    int share_misses;
    int dropped;
    int expected;
    bit [63:0] live;
    key_t key;
    lookup_s result;

    for (int i = 0; i < 64; i++) sixty_four.push_back(random.between(1, 255));
    setups.push_back(setup("80/1/19", '{80, 1, 19}, '{}));
    setups.push_back(setup("80/1/19", '{80, 1, 19}, '{0}));
    setups.push_back(setup("4 x 100", '{100, 100, 100, 100}, '{}));
    setups.push_back(setup("4 x 100", '{100, 100, 100, 100}, '{1}));
    setups.push_back(setup("10/20/30/40", '{10, 20, 30, 40}, '{3}));
    setups.push_back(setup("1/2/4/.../128", '{1, 2, 4, 8, 16, 32, 64, 128}, '{}));
    setups.push_back(setup("1/2/4/.../128", '{1, 2, 4, 8, 16, 32, 64, 128}, '{7}));
    setups.push_back(setup("1/2/4/.../128", '{1, 2, 4, 8, 16, 32, 64, 128}, '{7, 6}));
    setups.push_back(setup("12 unequal", '{40, 10, 200, 25, 90, 5, 60, 120, 15, 75, 30, 150}, '{2}));
    setups.push_back(setup("12 unequal", '{40, 10, 200, 25, 90, 5, 60, 120, 15, 75, 30, 150}, '{2, 11}));
    setups.push_back(setup("12 unequal", '{40, 10, 200, 25, 90, 5, 60, 120, 15, 75, 30, 150}, '{2, 7, 11}));
    setups.push_back(setup("64 random", sixty_four, '{}, 0));
    setups.push_back(setup("64 random", sixty_four, '{17}, 0));

    foreach (setups[index]) begin
      routes.push_back(make_route(0, {8'd10, 8'(index), 112'h0}, 16, index));
      groups[index] = make_group(setups[index].weights, random);
    end
    if (!builder.build_trie(routes, image) || !builder.build_ecmp(groups, image)) begin
      report(0, $sformatf("share groups build %s", builder.error));
      return;
    end

    if (planted()) image.fine_row[image.group_entry[1].base_row].local_sum[0] += 11'd1;

    if ($value$plusargs("shares_file=%s", file_name)) begin
      file = $fopen(file_name, "w");
      if (file == 0) report(0, $sformatf("cannot write %s", file_name));
    end
    if (file != 0) begin
      $fdisplay(file, "| Group | Down | Member | Weight | Observed (%%) | By weight (%%) | By the selection rule (%%) |");
      $fdisplay(file, "|---|---|---|---|---|---|---|");
    end

    foreach (setups[index]) begin
      live = all_live(setups[index].weights.size());
      foreach (setups[index].down[i]) live[setups[index].down[i]] = 1'b0;
      image.live[index] = live;
      live_total = 0;
      foreach (setups[index].weights[i]) if (live[i]) live_total += setups[index].weights[i];
      rule_shares(setups[index].weights, live, rule);

      counts.delete();
      foreach (setups[index].weights[i]) counts.push_back(0);
      model_misses = 0;
      dropped = 0;
      for (int flow = 0; flow < flow_count; flow++) begin
        key = ipv4_key({8'd10, 8'(index), 16'(random.next())}, random);
        result = fib_lookup(image, key);
        expected = expected_member(setups[index].weights, live, flow_hash(key, 5'b11111));
        if (!result.forwarded || result.member != expected) model_misses++;
        if (result.forwarded && result.member >= 0 && result.member < counts.size()) counts[result.member]++;
        else dropped++;
      end

      share_misses = 0;
      largest = 0.0;
      foreach (counts[i]) begin
        observed = real'(counts[i]) / real'(flow_count);
        by_weight = live[i] ? real'(setups[index].weights[i]) / real'(live_total) : 0.0;
        bound = 5.0 * $sqrt(rule[i] * (1.0 - rule[i]) / real'(flow_count)) + 0.0001;
        if (observed - rule[i] > bound || rule[i] - observed > bound) share_misses++;
        if (setups[index].down.size() <= 1 && (observed - by_weight > bound || by_weight - observed > bound))
          share_misses++;
        if (observed - rule[i] > largest) largest = observed - rule[i];
        if (rule[i] - observed > largest) largest = rule[i] - observed;
        if (file != 0 && setups[index].listed)
          $fdisplay(file, "| %s | %s | %0d | %0d | %s | %s | %s |", setups[index].label, down_text(setups[index].down),
                    i, setups[index].weights[i], percent(observed), percent(by_weight), percent(rule[i]));
      end
      if (file != 0 && !setups[index].listed)
        $fdisplay(file, "| %s | %s | 0 to %0d | 1 to 255 | largest deviation from the rule %s points | | |",
                  setups[index].label, down_text(setups[index].down), counts.size() - 1, percent(largest));
      report(model_misses == 0 && dropped == 0,
             $sformatf("shares %s down %s: %0d flows, every choice equals the selection rule (%0d mismatches, %0d dropped)",
                       setups[index].label, down_text(setups[index].down), flow_count, model_misses, dropped));
      report(share_misses == 0,
             $sformatf("shares %s down %s: observed shares within 5 sigma of the expected ones, largest deviation %s points",
                       setups[index].label, down_text(setups[index].down), percent(largest)));
    end
    if (file != 0) $fclose(file);
  endtask

endpackage
