package trie_test;

  import fib_pkg::*;
  import fib_model_pkg::*;
  import model_check_pkg::*;

  // random route sets with clustered allocations
  class route_maker;
    random_source random;
    route_table known;
    route_s routes[$];
    bit [127:0] ipv4_blocks[$];
    int ipv4_block_lengths[$];
    bit [127:0] ipv6_blocks[$];
    int ipv6_block_lengths[$];

    function new(bit [63:0] seed);
      random = new(seed);
      known = new();
      for (int i = 0; i < 48; i++) begin
        ipv4_blocks.push_back({random.next(), 64'h0});
        ipv4_block_lengths.push_back(random.between(8, 12));
      end
      for (int i = 0; i < 24; i++) begin
        ipv6_blocks.push_back({3'b001, random.next(), 61'h0});
        ipv6_block_lengths.push_back(random.between(20, 28));
      end
    endfunction

    function bit add(route_s route);
      if (known.holds(route)) return 0;
      known.add(route);
      routes.push_back(route);
      return 1;
    endfunction

    function int ipv4_length();
      int pick = random.below(100);
      if (pick < 50) return 24;
      if (pick < 80) return random.between(16, 23);
      if (pick < 88) return random.between(8, 15);
      return random.between(25, 32);
    endfunction

    function int ipv6_length();
      if (random.chance(50)) return 48;
      return random.between(32, 64);
    endfunction

    function route_s fresh();
      bit ipv6 = random.chance(30);
      bit [127:0] bits = {random.next(), random.next()};
      bit [127:0] base;
      bit [127:0] mask;
      int block;
      int length;
      if (ipv6) begin
        block = random.below(ipv6_blocks.size());
        base = ipv6_blocks[block];
        mask = prefix_mask(ipv6_block_lengths[block]);
        length = ipv6_length();
      end else begin
        block = random.below(ipv4_blocks.size());
        base = ipv4_blocks[block];
        mask = prefix_mask(ipv4_block_lengths[block]);
        length = ipv4_length();
      end
      return make_route(ipv6, (base & mask) | (bits & ~mask), length, random.below(256));
    endfunction

    function route_s nested();
      route_s outer = routes[random.below(routes.size())];
      int longest = outer.ipv6 ? 64 : 32;
      int length;
      bit [127:0] bits = {random.next(), random.next()};
      if (outer.length >= longest) return fresh();
      length = random.between(outer.length + 1, (outer.length + 8 < longest) ? outer.length + 8 : longest);
      return make_route(outer.ipv6, outer.prefix | (bits & ~prefix_mask(outer.length)), length,
                        random.below(256));
    endfunction

    function route_s adjacent();
      route_s neighbour = routes[random.below(routes.size())];
      bit [127:0] step;
      if (neighbour.length == 0) return fresh();
      step = 128'd1 << (128 - neighbour.length);
      return make_route(neighbour.ipv6, random.chance(50) ? neighbour.prefix + step : neighbour.prefix ^ step,
                        neighbour.length, random.below(256));
    endfunction

    function void grow(int count);
      int pick;
      while (routes.size() < count) begin
        pick = random.below(100);
        if (routes.size() == 0 || pick >= 35) void'(add(fresh()));
        else if (pick < 20) void'(add(nested()));
        else void'(add(adjacent()));
      end
    endfunction

    function void first(int count, ref route_s chosen[$]);
      grow(count);
      chosen.delete();
      for (int i = 0; i < count; i++) chosen.push_back(routes[i]);
    endfunction
  endclass

  function automatic bit [127:0] ipv4(int a, int b, int c, int d);
    return {8'(a), 8'(b), 8'(c), 8'(d), 96'h0};
  endfunction

  function automatic bit [127:0] ipv6(bit [15:0] a, bit [15:0] b, bit [15:0] c, bit [15:0] d);
    return {a, b, c, d, 64'h0};
  endfunction

  // nested, adjacent and full-length routes with known answers
  function automatic void directed_routes(bit defaults, ref route_s routes[$]);
    if (defaults) begin
      routes.push_back(make_route(0, '0, 0, 200));
      routes.push_back(make_route(1, '0, 0, 201));
    end
    routes.push_back(make_route(0, ipv4(10, 0, 0, 0), 8, 1));
    routes.push_back(make_route(0, ipv4(10, 1, 0, 0), 16, 2));
    routes.push_back(make_route(0, ipv4(10, 1, 2, 0), 24, 4));
    routes.push_back(make_route(0, ipv4(10, 1, 2, 3), 32, 9));
    routes.push_back(make_route(0, ipv4(10, 1, 2, 2), 31, 5));
    routes.push_back(make_route(0, ipv4(10, 1, 2, 128), 25, 7));
    routes.push_back(make_route(0, ipv4(10, 1, 3, 0), 24, 6));
    routes.push_back(make_route(0, ipv4(255, 255, 255, 255), 32, 8));
    routes.push_back(make_route(0, ipv4(0, 0, 0, 0), 32, 10));
    routes.push_back(make_route(0, ipv4(128, 0, 0, 0), 1, 11));
    routes.push_back(make_route(0, ipv4(192, 0, 2, 16), 28, 12));
    routes.push_back(make_route(0, ipv4(192, 0, 2, 32), 28, 13));
    routes.push_back(make_route(1, ipv6(16'h2001, 16'h0db8, 0, 0), 32, 20));
    routes.push_back(make_route(1, ipv6(16'h2001, 16'h0db8, 0, 1), 64, 21));
    routes.push_back(make_route(1, ipv6(16'h2001, 16'h0db8, 0, 0), 48, 22));
    routes.push_back(make_route(1, ipv6(16'h2001, 16'h0db8, 1, 0), 48, 23));
    routes.push_back(make_route(1, ipv6(16'h2001, 16'h0db8, 0, 0), 64, 24));
    routes.push_back(make_route(1, ipv6(16'hffff, 16'hffff, 16'hffff, 16'hffff), 64, 25));
    routes.push_back(make_route(1, ipv6(16'h2001, 16'h0db8, 0, 2), 63, 26));
    routes.push_back(make_route(1, ipv6(16'h8000, 0, 0, 0), 1, 27));
  endfunction

  typedef struct {
    bit ipv6;
    bit [63:0] upper;
    int with_defaults;
    int without_defaults;
  } directed_case_s;

  function automatic directed_case_s directed(bit ipv6, bit [127:0] address, int with_defaults,
                                              int without_defaults);
    directed_case_s entry;
    entry.ipv6 = ipv6;
    entry.upper = address[127:64];
    entry.with_defaults = with_defaults;
    entry.without_defaults = without_defaults;
    return entry;
  endfunction

  function automatic void directed_cases(ref directed_case_s cases[$]);
    cases.push_back(directed(0, ipv4(10, 1, 2, 3), 9, 9));
    cases.push_back(directed(0, ipv4(10, 1, 2, 2), 5, 5));
    cases.push_back(directed(0, ipv4(10, 1, 2, 4), 4, 4));
    cases.push_back(directed(0, ipv4(10, 1, 2, 127), 4, 4));
    cases.push_back(directed(0, ipv4(10, 1, 2, 128), 7, 7));
    cases.push_back(directed(0, ipv4(10, 1, 2, 255), 7, 7));
    cases.push_back(directed(0, ipv4(10, 1, 3, 9), 6, 6));
    cases.push_back(directed(0, ipv4(10, 1, 4, 1), 2, 2));
    cases.push_back(directed(0, ipv4(10, 2, 0, 0), 1, 1));
    cases.push_back(directed(0, ipv4(10, 255, 255, 255), 1, 1));
    cases.push_back(directed(0, ipv4(11, 0, 0, 0), 200, -1));
    cases.push_back(directed(0, ipv4(9, 255, 255, 255), 200, -1));
    cases.push_back(directed(0, ipv4(255, 255, 255, 255), 8, 8));
    cases.push_back(directed(0, ipv4(255, 255, 255, 254), 11, 11));
    cases.push_back(directed(0, ipv4(0, 0, 0, 0), 10, 10));
    cases.push_back(directed(0, ipv4(0, 0, 0, 1), 200, -1));
    cases.push_back(directed(0, ipv4(192, 0, 2, 15), 11, 11));
    cases.push_back(directed(0, ipv4(192, 0, 2, 16), 12, 12));
    cases.push_back(directed(0, ipv4(192, 0, 2, 31), 12, 12));
    cases.push_back(directed(0, ipv4(192, 0, 2, 32), 13, 13));
    cases.push_back(directed(0, ipv4(192, 0, 2, 48), 11, 11));
    cases.push_back(directed(1, ipv6(16'h2001, 16'h0db8, 0, 1), 21, 21));
    cases.push_back(directed(1, ipv6(16'h2001, 16'h0db8, 0, 0), 24, 24));
    cases.push_back(directed(1, ipv6(16'h2001, 16'h0db8, 0, 2), 26, 26));
    cases.push_back(directed(1, ipv6(16'h2001, 16'h0db8, 0, 3), 26, 26));
    cases.push_back(directed(1, ipv6(16'h2001, 16'h0db8, 0, 4), 22, 22));
    cases.push_back(directed(1, ipv6(16'h2001, 16'h0db8, 0, 16'hffff), 22, 22));
    cases.push_back(directed(1, ipv6(16'h2001, 16'h0db8, 1, 5), 23, 23));
    cases.push_back(directed(1, ipv6(16'h2001, 16'h0db8, 2, 0), 20, 20));
    cases.push_back(directed(1, ipv6(16'h2001, 16'h0db9, 0, 0), 201, -1));
    cases.push_back(directed(1, ipv6(16'hffff, 16'hffff, 16'hffff, 16'hffff), 25, 25));
    cases.push_back(directed(1, ipv6(16'hffff, 16'hffff, 16'hffff, 16'hfffe), 27, 27));
    cases.push_back(directed(1, ipv6(16'h7fff, 16'hffff, 16'hffff, 16'hffff), 201, -1));
  endfunction

  // one member of weight 1 per group, so every hit forwards
  function automatic void single_member_groups(ref group_s groups[256]);
    member_s member;
    for (int group = 0; group < 256; group++) begin
      groups[group].members.delete();
      member.weight = 1;
      member.port = group % 4;
      groups[group].members.push_back(member);
      groups[group].field_select = 5'b11111;
    end
  endfunction

  function automatic bit walk_matches(lookup_s result, int expected);
    if (expected < 0) return !result.forwarded && result.reason == REASON_NO_ROUTE;
    return result.forwarded && result.reason == REASON_NONE && result.group == expected;
  endfunction

  function automatic fib_image build_image(route_s routes[$], output bit built, output string error);
    fib_builder builder = new();
    fib_image image = new();
    group_s groups[256];
    built = builder.build_trie(routes, image);
    error = builder.error;
    if (!built) return image;
    single_member_groups(groups);
    if (!builder.build_ecmp(groups, image)) begin
      built = 0;
      error = {"ecmp: ", builder.error};
    end
    return image;
  endfunction

  task automatic run_directed();
    directed_case_s cases[$];
    route_s routes[$];
    fib_image image;
    random_source random = new(64'h51);
    key_t key;
    lookup_s result;
    bit built;
    string error;
    int misses;
    int expected;

    directed_cases(cases);
    for (int defaults = 1; defaults >= 0; defaults--) begin
      routes.delete();
      directed_routes(defaults[0], routes);
      image = build_image(routes, built, error);
      report(built && error == "", $sformatf("directed set (%0d routes, defaults %0d) builds %s",
                                             routes.size(), defaults, error));
      misses = 0;
      foreach (cases[i]) begin
        key = cases[i].ipv6 ? ipv6_key(cases[i].upper, random) : ipv4_key(cases[i].upper[63:32], random);
        expected = defaults ? cases[i].with_defaults : cases[i].without_defaults;
        result = fib_lookup(image, key);
        if (!walk_matches(result, expected)) begin
          misses++;
          note($sformatf("key %h: expected %0d, lookup forwarded %0d reason %0d group %0d",
                         key_upper(key), expected, result.forwarded, result.reason, result.group));
        end
        if (fib_linear_lpm(routes, key) != expected) begin
          misses++;
          note($sformatf("key %h: expected %0d, linear search %0d", key_upper(key), expected,
                         fib_linear_lpm(routes, key)));
        end
      end
      report(misses == 0, $sformatf("directed set (defaults %0d): %0d keys, walk and linear search give the known groups",
                                    defaults, cases.size()));
    end
  endtask

  function automatic key_t boundary_key(route_s route, random_source random);
    bit [127:0] mask = prefix_mask(route.length);
    bit [63:0] family = route.ipv6 ? '1 : {32'hffffffff, 32'h0};
    bit [63:0] host = ~mask[127:64] & family;
    bit [63:0] unit = route.ipv6 ? 64'd1 : 64'h1_0000_0000;
    bit [63:0] first = route.prefix[127:64];
    bit [63:0] last = first | host;
    bit [63:0] upper;
    case (random.below(5))
      0: upper = first;
      1: upper = last;
      2: upper = first - unit;
      3: upper = last + unit;
      default: upper = first | (random.next() & host);
    endcase
    return route.ipv6 ? ipv6_key(upper, random) : ipv4_key(upper[63:32], random);
  endfunction

  function automatic key_t random_key(route_maker maker, random_source random);
    bit [63:0] bits = random.next();
    int block;
    bit [127:0] mask;
    if (random.chance(60)) return ipv4_key(bits[31:0], random);
    if (random.chance(50)) return ipv6_key({3'b001, bits[60:0]}, random);
    block = random.below(maker.ipv6_blocks.size());
    mask = prefix_mask(maker.ipv6_block_lengths[block]);
    return ipv6_key((maker.ipv6_blocks[block][127:64] & mask[127:64]) | (bits & ~mask[127:64]), random);
  endfunction

  task automatic run_capacity(string label, bit defaults, bit [63:0] seed, int keys);
    route_maker maker = new(seed);
    route_s chosen[$];
    route_s directed_set[$];
    route_table expected_table = new();
    fib_builder builder = new();
    fib_image image;
    random_source random = new(seed ^ 64'h5eed);
    string refusal;
    string error;
    bit built;
    int fits = 0;
    int size = 512;
    int refused = -1;
    int middle;
    int ipv4_count = 0;
    int hits = 0;
    int linear_misses = 0;
    int walk_misses = 0;
    int lengths[int];
    key_t key;
    lookup_s result;
    int expected;
    int own;

    directed_routes(defaults, directed_set);
    foreach (directed_set[i]) void'(maker.add(directed_set[i]));

    // fill until the builder refuses
    while (size <= 65536) begin
      maker.first(size, chosen);
      image = new();
      if (!builder.build_trie(chosen, image)) begin
        refused = size;
        refusal = builder.error;
        break;
      end
      fits = size;
      size *= 2;
    end
    if (refused < 0) begin
      report(0, $sformatf("%s: builder never refused up to %0d routes", label, fits));
      return;
    end
    while (refused - fits > 1) begin
      middle = (fits + refused) / 2;
      maker.first(middle, chosen);
      image = new();
      if (builder.build_trie(chosen, image)) fits = middle;
      else begin
        refused = middle;
        refusal = builder.error;
      end
    end
    report(refusal != "", $sformatf("%s: set of %0d routes refused with \"%s\"", label, refused, refusal));

    maker.first(fits, chosen);
    image = build_image(chosen, built, error);
    report(built && error == "", $sformatf("%s: largest set that fits has %0d routes %s", label, fits, error));
    if (!built) return;
    if (planted()) foreach (image.result[i]) image.result[i][0] ^= image.result[i][8];

    foreach (chosen[i]) begin
      expected_table.add(chosen[i]);
      if (!chosen[i].ipv6) ipv4_count++;
      lengths[chosen[i].ipv6 * 100 + chosen[i].length]++;
    end
    note($sformatf("%s: %0d IPv4 and %0d IPv6 routes, IPv4 /24 %0d, IPv6 /48 %0d, /0 %0d, /32 %0d, /64 %0d",
                   label, ipv4_count, fits - ipv4_count, lengths[24], lengths[148],
                   lengths[0] + lengths[100], lengths[32], lengths[164]));

    for (int i = 0; i < keys; i++) begin
      if (random.chance(70)) key = boundary_key(chosen[random.below(fits)], random);
      else key = random_key(maker, random);
      expected = fib_linear_lpm(chosen, key);
      own = expected_table.match(key);
      result = fib_lookup(image, key);
      if (expected >= 0) hits++;
      if (expected != own) begin
        if (linear_misses < 10)
          note($sformatf("key %h ipv6 %0d: linear search %0d, own search %0d", key_upper(key), key.ipv6,
                         expected, own));
        linear_misses++;
      end
      if (!walk_matches(result, own)) begin
        if (walk_misses < 10)
          note($sformatf("key %h ipv6 %0d: expected %0d, lookup forwarded %0d reason %0d group %0d",
                         key_upper(key), key.ipv6, own, result.forwarded, result.reason, result.group));
        walk_misses++;
      end
    end
    report(linear_misses == 0, $sformatf("%s: linear search agrees with a per-length search on %0d keys (%0d mismatches)",
                                         label, keys, linear_misses));
    report(walk_misses == 0, $sformatf("%s: walk equals longest-prefix match on %0d keys, %0d hits (%0d mismatches)",
                                       label, keys, hits, walk_misses));
  endtask

  task automatic run_invalid();
    route_s routes[$];
    fib_builder builder = new();
    fib_image image;
    route_s bad [3];
    string names [3] = '{"IPv4 /33", "IPv6 /65", "IPv4 /-1"};
    bit refused;

    bad[0] = make_route(0, ipv4(10, 0, 0, 0), 32, 1);
    bad[0].length = 33;
    bad[1] = make_route(1, ipv6(16'h2001, 16'h0db8, 0, 0), 64, 1);
    bad[1].length = 65;
    bad[2] = make_route(0, ipv4(10, 0, 0, 0), 0, 1);
    bad[2].length = -1;
    foreach (bad[i]) begin
      routes.delete();
      directed_routes(1, routes);
      routes.push_back(bad[i]);
      image = new();
      refused = !builder.build_trie(routes, image);
      report(refused && builder.error != "", $sformatf("route %s refused with \"%s\"", names[i], builder.error));
    end
  endtask

  task automatic run();
    int keys = int'(plusarg_number("trie_keys", 50000));
    run_directed();
    run_invalid();
    run_capacity("mixed set with default routes", 1, 64'h1001, keys);
    run_capacity("mixed set without default routes", 0, 64'h2002, keys);
  endtask

endpackage
