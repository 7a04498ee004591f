package fib_tb_pkg;

  import fib_pkg::*;
  import fib_model_pkg::*;

  // units of fib_top, each with its presence parameter
  localparam int UNIT_HOST    = 0;
  localparam int UNIT_CORE    = 1;
  localparam int UNIT_PORTS   = 2;
  localparam int UNIT_TEST    = 3;
  localparam int UNIT_CAPTURE = 4;
  localparam int UNITS        = 5;

  function automatic string unit_name(int unit);
    case (unit)
      UNIT_HOST:    return "host bridge and clock control";
      UNIT_CORE:    return "lookup core with update manager (CORE_PRESENT)";
      UNIT_PORTS:   return "RGMII ports (PORTS_PRESENT)";
      UNIT_TEST:    return "key generator, latency monitor and hit counters (TEST_PRESENT)";
      UNIT_CAPTURE: return "capture, replay and SDRAM controller (CAPTURE_PRESENT)";
      default:      return "unknown unit";
    endcase
  endfunction

  // register map
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_LATENCY        = 16'h0004;
  localparam logic [15:0] REG_CONTROL        = 16'h0008;
  localparam logic [15:0] REG_STATUS         = 16'h000C;
  localparam logic [15:0] REG_CYCLE_LO       = 16'h0010;
  localparam logic [15:0] REG_CYCLE_HI       = 16'h0014;
  localparam logic [15:0] REG_SCRATCH        = 16'h0018;
  localparam logic [15:0] REG_RESET          = 16'h001C;
  localparam logic [15:0] REG_TBL_DATA0      = 16'h0100;
  localparam logic [15:0] REG_TBL_CMD        = 16'h0114;
  localparam logic [15:0] REG_MGR_STATUS     = 16'h0118;
  localparam logic [15:0] REG_ECC_INJECT0    = 16'h0120;
  localparam logic [15:0] REG_ECC_INJECT1    = 16'h0124;
  localparam logic [15:0] REG_ECC_INJECT2    = 16'h0128;
  localparam logic [15:0] REG_ECC_CORRECTED  = 16'h0130;
  localparam logic [15:0] REG_ECC_UNCORRECT  = 16'h0134;
  localparam logic [15:0] REG_ECC_LAST       = 16'h0138;
  localparam logic [15:0] REG_ECC_CLEAR      = 16'h013C;
  localparam logic [15:0] REG_GEN_CONTROL    = 16'h0200;
  localparam logic [15:0] REG_GEN_SEED       = 16'h0204;
  localparam logic [15:0] REG_GEN_COUNT_LO   = 16'h0208;
  localparam logic [15:0] REG_GEN_COUNT_HI   = 16'h020C;
  localparam logic [15:0] REG_LAT_EXPECT     = 16'h0218;
  localparam logic [15:0] REG_LAT_COUNT      = 16'h021C;
  localparam logic [15:0] REG_LAT_ERRORS     = 16'h0220;
  localparam logic [15:0] REG_LAT_LAST       = 16'h0224;
  localparam logic [15:0] REG_HIT_SLOT       = 16'h0230;
  localparam logic [15:0] REG_HIT_COUNT_LO   = 16'h0234;
  localparam logic [15:0] REG_HIT_COUNT_HI   = 16'h0238;
  localparam logic [15:0] REG_HIT_STATUS     = 16'h023C;
  localparam logic [15:0] REG_HIT_CLEAR      = 16'h0240;
  localparam logic [15:0] REG_CAP_CONTROL    = 16'h0300;
  localparam logic [15:0] REG_CAP_WRPTR      = 16'h0304;
  localparam logic [15:0] REG_CAP_COUNT      = 16'h0308;
  localparam logic [15:0] REG_CAP_OVERFLOW   = 16'h030C;
  localparam logic [15:0] REG_RPL_COUNT      = 16'h0310;
  localparam logic [15:0] REG_RPL_RATE       = 16'h0314;
  localparam logic [15:0] REG_RPL_DONE       = 16'h0318;
  localparam logic [15:0] REG_RPL_STATUS     = 16'h031C;
  localparam logic [15:0] REG_RPL_CONTROL    = 16'h0320;
  localparam logic [15:0] REG_RPL_LOST       = 16'h0324;
  localparam logic [15:0] REG_SDR_ADDR       = 16'h0330;
  localparam logic [15:0] REG_SDR_WDATA      = 16'h0334;
  localparam logic [15:0] REG_SDR_RDATA      = 16'h0338;
  localparam logic [15:0] REG_SDR_CMD        = 16'h033C;

  // sdram regions in word addresses
  localparam logic [23:0] KEY_WORDS    = 24'h800000;
  localparam logic [23:0] RESULT_WORDS = 24'hE00000;

  // capture and replay result record
  function automatic logic [127:0] result_record(result_t res, logic [31:0] cycle_count);
    return {res.seq, cycle_count, res.hash, res.group, res.member, res.port, res.source, res.ipv6, res.reason,
            res.epoch, res.ecc_corrected, 7'h0};
  endfunction

  // port block at 0x0400 + 0x40 * port, offsets as the port unit fixes them
  localparam logic [15:0] PORT_BASE          = 16'h0400;
  localparam logic [5:0]  PORT_RX_FRAMES     = 6'h00;
  localparam logic [5:0]  PORT_RX_FCS_ERRORS = 6'h04;
  localparam logic [5:0]  PORT_RX_NON_IP     = 6'h08;
  localparam logic [5:0]  PORT_RX_OVERFLOW   = 6'h0C;
  localparam logic [5:0]  PORT_TX_FRAMES     = 6'h10;
  localparam logic [5:0]  PORT_TX_ADMIT      = 6'h14;
  localparam logic [5:0]  PORT_PAIR_DROPS    = 6'h18;
  localparam logic [5:0]  PORT_LOOKUP_DROPS  = 6'h1C;
  localparam logic [5:0]  PORT_CLK_LOSS      = 6'h20;
  localparam logic [5:0]  PORT_STATUS        = 6'h24;
  localparam logic [5:0]  PORT_RX_ERRORS     = 6'h28;
  localparam logic [5:0]  PORT_RESULT_DROPS  = 6'h2C;

  function automatic logic [15:0] port_register(int port, logic [5:0] offset);
    return PORT_BASE + 16'(64 * port) + 16'(offset);
  endfunction

  // checks, each a named verdict over any number of observations
  typedef struct {
    int    passed;
    int    failed;
    string first_failure;
    string reason;
    string notes[$];
  } check_s;

  check_s check_table [string];
  string  check_order [$];
  string  stand_in_cells = "";
  int     failure_lines  = 8;

  // every phase prints its own first failures of each check
  string  phase = "";
  int     phase_lines [string];

  function automatic void begin_phase(string name);
    phase = name;
    phase_lines.delete();
    $display("%t PHASE %s", $realtime, name);
  endfunction

  function automatic void declare(string name);
    check_s empty;
    if (check_table.exists(name)) return;
    empty.passed = 0;
    empty.failed = 0;
    empty.first_failure = "";
    empty.reason = "";
    check_table[name] = empty;
    check_order.push_back(name);
  endfunction

  function automatic void pass(string name, int count = 1);
    declare(name);
    check_table[name].passed += count;
  endfunction

  function automatic void fail(string name, string text);
    declare(name);
    if (!phase_lines.exists(name)) phase_lines[name] = 0;
    if (check_table[name].failed < failure_lines || phase_lines[name] < 3)
      $display("%t FAIL %s: %s", $realtime, name, text);
    phase_lines[name]++;
    if (check_table[name].failed == 0) check_table[name].first_failure = text;
    check_table[name].failed++;
  endfunction

  function automatic bit verify(string name, bit ok, string text);
    if (ok) pass(name);
    else fail(name, text);
    return ok;
  endfunction

  function automatic void not_run(string name, string reason);
    declare(name);
    if (check_table[name].reason == "") check_table[name].reason = reason;
  endfunction

  function automatic void note(string name, string text);
    declare(name);
    check_table[name].notes.push_back(text);
    $display("%t NOTE %s: %s", $realtime, name, text);
  endfunction

  function automatic bit clean(string name);
    declare(name);
    return check_table[name].failed == 0 && check_table[name].reason == "";
  endfunction

  // a check passes only with evidence, no failure and no part missing
  function automatic void report(output int passed, output int failed);
    string verdict;
    passed = 0;
    failed = 0;
    foreach (check_order[index]) begin
      check_s entry = check_table[check_order[index]];
      if (entry.reason != "")
        verdict = $sformatf("FAIL %s: not run, %s", check_order[index], entry.reason);
      else if (entry.failed != 0)
        verdict = $sformatf("FAIL %s: %0d of %0d observations failed, first: %s", check_order[index],
                            entry.failed, entry.failed + entry.passed, entry.first_failure);
      else if (entry.passed == 0)
        verdict = $sformatf("FAIL %s: no observation was made", check_order[index]);
      else if (stand_in_cells != "")
        verdict = $sformatf("FAIL %s: %0d observations agree, but only on stand-ins for %s", check_order[index],
                            entry.passed, stand_in_cells);
      else
        verdict = $sformatf("PASS %s: %0d observations", check_order[index], entry.passed);
      if (verdict.substr(0, 3) == "PASS") passed++;
      else failed++;
      $display("%s", verdict);
      foreach (entry.notes[line])
        $display("     %s", entry.notes[line]);
    end
  endfunction

  // repeatable random numbers, xorshift64star
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = (seed == 0) ? 64'h9e3779b97f4a7c15 : seed;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ethernet frames
  localparam int FRAME_MIN     = 64;
  localparam int FRAME_MAX     = 1518;
  localparam int PREAMBLE      = 8;
  localparam int GAP           = 12;
  localparam int ID_MAGIC      = 16'hF1B0;

  typedef enum int {
    KIND_IPV4,
    KIND_IPV6,
    KIND_NON_IP,
    KIND_BAD_FCS,
    KIND_RUNT,
    KIND_RECEIVE_ERROR
  } frame_kind_t;

  class tb_frame;
    int           id;
    int           ingress;
    frame_kind_t  kind;
    bit           vlan;
    bit           ipv6;
    key_t         key;
    int           length;
    byte unsigned bytes [$];
    int           error_byte;
    bit           accepted;
    realtime      sent_end;

    // outcome as the testbench learns it
    bit           may_be_lost;
    bit           may_miss_ingress;
    bit           key_seen;
    bit           result_seen;
    bit [3:0]     allowed_ports;
    bit           drop_allowed;
    int           egress_count;
    int           egress_port;
    int           result_member;
    int           flow;

    function new();
      error_byte    = -1;
      egress_port   = -1;
      result_member = -1;
      flow          = -1;
      allowed_ports = '0;
    endfunction
  endclass

  // a frame seen on a transmit interface
  class tb_wire_frame;
    int           port;
    byte unsigned bytes [$];
    realtime      start;
    realtime      finish;
    int           gap_before;
    bit           preamble_ok;
    bit           fcs_ok;
    bit           error_seen;
  endclass

  // live-table writes and group reads, set by the probe bound into the core
  logic            probe_live_write    = 1'b0;
  logic [8:0]      probe_live_address  = '0;
  logic [63:0]     probe_live_data     = '0;
  logic [3:0]      probe_group_read    = '0;
  logic [3:0][8:0] probe_group_address = '0;

  // phy models share their queues with the testbench through these
  tb_frame      phy_waiting [4][$];
  tb_wire_frame phy_transmitted [4][$];
  bit           phy_plugged [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit           phy_paused [4]  = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit           phy_in_frame [4];
  int           phy_position [4];
  int           phy_cut_frames [4];
  int           phy_sent_frames [4];
  int           phy_clock_errors [4];
  string        phy_clock_error [4];

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, byte unsigned data);
    for (int i = 0; i < 8; i++)
      crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] frame_crc(const ref byte unsigned bytes [$], input int count);
    bit [31:0] crc = '1;
    for (int i = 0; i < count; i++) crc = crc32_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic bit fcs_good(const ref byte unsigned bytes [$]);
    bit [31:0] crc = '1;
    foreach (bytes[i]) crc = crc32_byte(crc, bytes[i]);
    return crc == 32'hDEBB20E3;
  endfunction

  function automatic void push_field(ref byte unsigned bytes [$], input bit [127:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) bytes.push_back(value[8 * i +: 8]);
  endfunction

  function automatic bit [15:0] ipv4_checksum(const ref byte unsigned bytes [$], input int first);
    bit [31:0] sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {bytes[first + i], bytes[first + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // frame id sits in the four bytes before the fcs, after a two-byte magic
  function automatic int frame_id_of(const ref byte unsigned bytes [$]);
    int size = bytes.size();
    if (size < 14) return -1;
    if ({bytes[size - 10], bytes[size - 9]} != 16'(ID_MAGIC)) return -1;
    return int'({bytes[size - 8], bytes[size - 7], bytes[size - 6], bytes[size - 5]});
  endfunction

  // the frame and the key that header extraction must make of it
  function automatic tb_frame build_frame(int id, int ingress, frame_kind_t kind, bit ipv6, bit vlan,
                                          bit [127:0] dst, bit [127:0] src, bit [7:0] proto,
                                          bit [15:0] sport, bit [15:0] dport, int length,
                                          random_source random);
    tb_frame   frame = new();
    int        header;
    int        l3;
    int        l4;
    int        l4_size;
    bit        has_ports;
    bit [31:0] fcs;
    bit [15:0] checksum;

    frame.id      = id;
    frame.ingress = ingress;
    frame.kind    = kind;
    frame.vlan    = vlan;
    frame.ipv6    = ipv6 && kind != KIND_NON_IP;
    has_ports     = proto == 8'd6 || proto == 8'd17;
    l4_size       = proto == 8'd6 ? 20 : 8;

    // ethernet header
    push_field(frame.bytes, 48'h02_00_5E_00_10_01, 6);
    push_field(frame.bytes, 48'h02_00_5E_10_00_00 | 48'(ingress << 8) | 48'(id & 8'hFF), 6);
    if (vlan) begin
      push_field(frame.bytes, 16'h8100, 2);
      push_field(frame.bytes, 16'(random.between(1, 4094)), 2);
    end
    l3 = frame.bytes.size() + 2;

    if (kind == KIND_NON_IP) begin
      push_field(frame.bytes, 16'h0806, 2);
      push_field(frame.bytes, 64'h0001_0800_0604_0001, 8);
      for (int i = 0; i < 20; i++) frame.bytes.push_back(byte'(random.below(256)));
    end else if (frame.ipv6) begin
      push_field(frame.bytes, 16'h86DD, 2);
      push_field(frame.bytes, 32'h6000_0000 | 32'(random.below(1 << 20)), 4);
      push_field(frame.bytes, 16'(length - 4 - l3 - 40), 2);
      frame.bytes.push_back(proto);
      frame.bytes.push_back(8'd64);
      push_field(frame.bytes, src, 16);
      push_field(frame.bytes, dst, 16);
    end else begin
      push_field(frame.bytes, 16'h0800, 2);
      push_field(frame.bytes, 16'h4500, 2);
      push_field(frame.bytes, 16'(length - 4 - l3), 2);
      push_field(frame.bytes, 16'(id), 2);
      push_field(frame.bytes, 16'h4000, 2);
      frame.bytes.push_back(8'd64);
      frame.bytes.push_back(proto);
      push_field(frame.bytes, 16'h0000, 2);
      push_field(frame.bytes, src[127:96], 4);
      push_field(frame.bytes, dst[127:96], 4);
      checksum = ipv4_checksum(frame.bytes, l3);
      frame.bytes[l3 + 10] = checksum[15:8];
      frame.bytes[l3 + 11] = checksum[7:0];
    end

    // transport header
    l4 = frame.bytes.size();
    if (kind != KIND_NON_IP) begin
      if (has_ports) begin
        push_field(frame.bytes, sport, 2);
        push_field(frame.bytes, dport, 2);
      end else begin
        push_field(frame.bytes, 32'h0800_0000 | 32'(id & 16'hFFFF), 4);
      end
      for (int i = 4; i < l4_size; i++) frame.bytes.push_back(byte'(random.below(256)));
    end
    header = frame.bytes.size();

    // payload, magic and id, fcs
    if (length < header + 10) length = header + 10;
    frame.length = length;
    while (frame.bytes.size() < length - 10) frame.bytes.push_back(byte'(random.below(256)));
    push_field(frame.bytes, 16'(ID_MAGIC), 2);
    push_field(frame.bytes, 32'(id), 4);
    fcs = frame_crc(frame.bytes, frame.bytes.size());
    for (int i = 0; i < 4; i++) frame.bytes.push_back(fcs[8 * i +: 8]);
    if (kind == KIND_BAD_FCS) begin
      int position = length - 1 - random.below(4);
      frame.bytes[position] = frame.bytes[position] ^ 8'(1 << random.below(8));
    end
    if (kind == KIND_RECEIVE_ERROR) frame.error_byte = random.between(header, length - 1);

    // key as header extraction makes it, sequence number filled in on acceptance
    frame.key        = '0;
    frame.key.ipv6   = frame.ipv6;
    frame.key.dst    = frame.ipv6 ? dst : {dst[127:96], 96'h0};
    frame.key.src    = frame.ipv6 ? src : {src[127:96], 96'h0};
    frame.key.proto  = proto;
    frame.key.sport  = has_ports ? sport : 16'h0;
    frame.key.dport  = has_ports ? dport : 16'h0;
    frame.key.source = 3'(ingress);
    frame.key.length = 16'(length);
    frame.accepted   = kind == KIND_IPV4 || kind == KIND_IPV6;
    return frame;
  endfunction

  // key generator sequence
  function automatic bit [63:0] xorshift64(bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic bit [63:0] generator_start(bit [31:0] seed, int pipe);
    return {seed, ~seed} ^ (64'(pipe + 1) * 64'h9E3779B97F4A7C15);
  endfunction

  function automatic key_t generator_key(bit [63:0] state, int mode, bit [31:0] seq, bit [31:0] tag);
    key_t key = '0;
    key.ipv6   = mode == 1 || (mode == 2 && state[1]);
    key.dst    = key.ipv6 ? {state, 64'h0} : {state[63:32], 96'h0};
    key.src    = key.ipv6 ? {~state, 64'h0} : {state[31:0], 96'h0};
    key.proto  = state[0] ? 8'd17 : 8'd6;
    key.sport  = state[15:0] ^ state[47:32];
    key.dport  = state[31:16];
    key.source = SRC_GENERATOR;
    key.seq    = seq;
    key.tag    = tag;
    return key;
  endfunction

  // staged table commands as register writes
  function automatic logic [31:0] command_word(command_s command);
    return {command.table_id, 7'h0, 5'(command.level), 16'(command.address)};
  endfunction

  function automatic command_s make_command(table_t table_id, int level, int address, bit [143:0] data);
    command_s command;
    command.table_id = table_id;
    command.level    = level;
    command.address  = address;
    command.data     = data;
    return command;
  endfunction

  function automatic command_s member_state(int group, int member, bit live, bit [1:0] bank);
    bit [143:0] data = '0;
    data[5:0]   = 6'(member);
    data[8]     = live;
    data[13:12] = bank;
    return make_command(TABLE_MEMBER_STATE, 0, group, data);
  endfunction

  // a trie image moved up by a fixed count of slots per level and in the
  // result array, so that it can be loaded beside a live one
  function automatic fib_image relocate_trie(fib_image image, int node_offset [2:17], int result_offset);
    fib_image moved = image.copy();
    node_t    node;
    bit [63:0] data;

    moved.clear_trie();
    for (int level = 2; level <= 16; level++)
      for (int index = 0; index < node_depth(level); index++) begin
        if (image.node[level][index] == '0) continue;
        data = image.node[level][index][63:0];
        node = data;
        node.child_base  = 10'(int'(node.child_base) + node_offset[level + 1]);
        node.result_base = 12'(int'(node.result_base) + result_offset);
        moved.set_node(level, index + node_offset[level], fib_secded_encode(node));
      end
    for (int family = 0; family < 2; family++) begin
      node = image.root[family];
      node.child_base  = 10'(int'(node.child_base) + node_offset[2]);
      node.result_base = 12'(int'(node.result_base) + result_offset);
      moved.root[family] = node;
    end
    foreach (image.result[index])
      if (image.result[index] != '0) moved.result[(index + result_offset) % RESULT_DEPTH] = image.result[index];
    return moved;
  endfunction

  // trie of one image over the trie of another, roots and ecmp from the first
  function automatic fib_image overlay_trie(fib_image top, fib_image base);
    fib_image merged = top.copy();
    for (int level = 2; level <= 16; level++)
      for (int index = 0; index < node_depth(level); index++)
        if (top.node[level][index] == '0) merged.set_node(level, index, base.node[level][index]);
    foreach (merged.result[index])
      if (top.result[index] == '0) merged.result[index] = base.result[index];
    return merged;
  endfunction

  function automatic int used_slots(fib_image image, int level);
    int last = -1;
    for (int index = 0; index < node_depth(level); index++)
      if (image.node[level][index] != '0) last = index;
    return last + 1;
  endfunction

  function automatic int used_results(fib_image image);
    int last = -1;
    foreach (image.result[index])
      if (image.result[index] != '0) last = index;
    return last + 1;
  endfunction

  function automatic string key_text(key_t key);
    if (key.ipv6)
      return $sformatf("%h:%h:%h:%h:: src %0d seq %0d", key.dst[127:112], key.dst[111:96], key.dst[95:80],
                       key.dst[79:64], key.source, key.seq);
    return $sformatf("%0d.%0d.%0d.%0d src %0d seq %0d", key.dst[127:120], key.dst[119:112], key.dst[111:104],
                     key.dst[103:96], key.source, key.seq);
  endfunction

  function automatic string lookup_text(lookup_s outcome);
    if (outcome.forwarded)
      return $sformatf("group %0d member %0d slot %0d port %0d", outcome.group, outcome.member,
                       outcome.slot, outcome.port);
    return $sformatf("drop reason %0d group %0d", outcome.reason, outcome.group);
  endfunction

endpackage
