package port_tb_pkg;

  import fib_pkg::key_t;

  typedef byte unsigned bytes_t[$];

  // one byte time on the receive pins
  typedef struct packed {
    logic       valid;
    logic       error;
    logic [7:0] data;
  } symbol_t;

  typedef enum int {
    IPV4_UDP, IPV4_TCP, IPV4_ICMP, IPV6_UDP, IPV6_TCP, IPV6_ICMP,
    IPV4_UDP_VLAN, IPV6_TCP_VLAN, IPV4_OPTIONS, IPV4_FRAGMENT,
    BAD_FCS, NON_IP, LOOKUP_DROP, LOST_RESULT, BAD_VERSION, NON_IP_VLAN,
    RUNT, TOO_LONG, RECEIVE_ERROR, BAD_PREAMBLE, PREAMBLE_ERROR, DUPLICATE_RESULT
  } kind_t;

  localparam int KINDS = 22;

  typedef struct {
    kind_t        kind;
    bit           vlan;
    int           family;
    bit [15:0]    ethertype;
    bit [7:0]     proto;
    bit [15:0]    sport;
    bit [15:0]    dport;
    bit [127:0]   src;
    bit [127:0]   dst;
    int           header_words;
    bit [12:0]    fragment;
    int           version;
    int           length;
    bit           bad_fcs;
    bit           receive_error;
    bit           bad_preamble;
    bit           preamble_error;
  } frame_spec_t;

  // shared between the bench and the phy models
  symbol_t stream [4][$];
  bit      clock_on [4] = '{1, 1, 1, 1};
  int      ppm [4] = '{0, 0, 0, 0};
  longint  last_rx_edge [4];

  class captured_frame;
    bytes_t data;
    bit     preamble_ok;
    bit     fcs_ok;
    bit     error;
    longint time_end;
  endclass

  captured_frame captured [4][$];
  int            minimum_gap [4] = '{1000, 1000, 1000, 1000};
  longint        busy_bytes [4];

  function automatic bit [31:0] crc32(bytes_t data);
    bit [31:0] crc;
    crc = '1;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit fcs_good(bytes_t data);
    bytes_t body;
    bit [31:0] fcs;
    if (data.size() < 5) return 0;
    body = data[0:data.size()-5];
    fcs = {data[data.size()-1], data[data.size()-2], data[data.size()-3], data[data.size()-4]};
    return crc32(body) == fcs;
  endfunction

  function automatic longint frame_id(bytes_t data);
    int n;
    n = data.size();
    if (n < 4) return longint'(n);
    return longint'({16'(n), data[n-1], data[n-2], data[n-3], data[n-4]});
  endfunction

  function automatic void put16(ref bytes_t data, input bit [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic int l2_bytes(frame_spec_t spec);
    return spec.vlan ? 18 : 14;
  endfunction

  function automatic int l3_bytes(frame_spec_t spec);
    if (spec.family == 4) return spec.header_words * 4;
    if (spec.family == 6) return 40;
    return 0;
  endfunction

  function automatic bytes_t build_frame(frame_spec_t spec, int unsigned salt);
    bytes_t data;
    int payload_end;
    bit [31:0] fcs;
    int unsigned noise;

    noise = salt;
    for (int i = 0; i < 6; i++) data.push_back(i == 5 ? 8'h01 : (i == 0 ? 8'h02 : 8'h00));
    for (int i = 0; i < 6; i++) data.push_back(i == 0 ? 8'h02 : 8'(salt >> (8 * (i % 4))));
    if (spec.vlan) begin
      put16(data, 16'h8100);
      put16(data, 16'h0064);
    end
    if (spec.family == 4) put16(data, 16'h0800);
    else if (spec.family == 6) put16(data, 16'h86DD);
    else put16(data, spec.ethertype);

    payload_end = spec.length - 4;
    if (spec.family == 4) begin
      data.push_back({4'(spec.version), 4'(spec.header_words)});
      data.push_back(8'h00);
      put16(data, 16'(payload_end - l2_bytes(spec)));
      put16(data, 16'(salt));
      put16(data, {3'b000, spec.fragment});
      data.push_back(8'd64);
      data.push_back(spec.proto);
      put16(data, 16'h0000);
      for (int i = 0; i < 4; i++) data.push_back(spec.src[127 - 8 * i -: 8]);
      for (int i = 0; i < 4; i++) data.push_back(spec.dst[127 - 8 * i -: 8]);
      for (int i = 5; i < spec.header_words; i++)
        for (int j = 0; j < 4; j++) data.push_back(8'h01);
    end else if (spec.family == 6) begin
      data.push_back({4'(spec.version), 4'h0});
      data.push_back(8'h00);
      put16(data, 16'h0000);
      put16(data, 16'(payload_end - l2_bytes(spec) - 40));
      data.push_back(spec.proto);
      data.push_back(8'd64);
      for (int i = 0; i < 16; i++) data.push_back(spec.src[127 - 8 * i -: 8]);
      for (int i = 0; i < 16; i++) data.push_back(spec.dst[127 - 8 * i -: 8]);
    end
    if (spec.family != 0) begin
      put16(data, spec.sport);
      put16(data, spec.dport);
    end

    while (data.size() > payload_end) void'(data.pop_back());
    while (data.size() < payload_end) begin
      noise = noise * 1103515245 + 12345;
      data.push_back(8'(noise >> 16));
    end

    fcs = crc32(data);
    if (spec.bad_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) data.push_back(fcs[8 * i +: 8]);
    return data;
  endfunction

  function automatic key_t expected_key(frame_spec_t spec, int port);
    key_t key;
    bit ports_fit;
    key = '0;
    key.dst    = spec.dst;
    key.src    = spec.src;
    key.proto  = spec.proto;
    key.ipv6   = spec.family == 6;
    key.source = 3'(port);
    key.length = 16'(spec.length);
    ports_fit  = l2_bytes(spec) + l3_bytes(spec) + 4 <= spec.length - 4;
    if ((spec.proto == 8'd6 || spec.proto == 8'd17) && (spec.family == 6 || spec.fragment == 0)
        && ports_fit) begin
      key.sport = spec.sport;
      key.dport = spec.dport;
    end
    return key;
  endfunction

  // route byte read by the lookup stub: [1:0] egress port, [5] result sent twice,
  // [6] result lost, [7] drop
  function automatic bit [7:0] route_of(key_t key);
    return key.ipv6 ? key.dst[71:64] : key.dst[103:96];
  endfunction

  function automatic bit forwarded(frame_spec_t spec);
    return spec.kind inside {IPV4_UDP, IPV4_TCP, IPV4_ICMP, IPV6_UDP, IPV6_TCP, IPV6_ICMP,
                             IPV4_UDP_VLAN, IPV6_TCP_VLAN, IPV4_OPTIONS, IPV4_FRAGMENT, DUPLICATE_RESULT};
  endfunction

  function automatic bit keyed(frame_spec_t spec);
    return forwarded(spec) || spec.kind inside {LOOKUP_DROP, LOST_RESULT};
  endfunction

  function automatic frame_spec_t make_spec(kind_t kind, int length, int egress, int unsigned serial);
    frame_spec_t spec;
    bit [7:0] route;
    spec = '{kind: kind, default: 0};
    spec.family       = 4;
    spec.version      = 4;
    spec.header_words = 5;
    spec.proto        = 8'd17;
    spec.sport        = 16'(serial * 7 + 1000);
    spec.dport        = 16'(serial * 13 + 53);
    spec.length       = length;
    route             = {6'b0, 2'(egress)};

    case (kind)
      IPV4_TCP:      spec.proto = 8'd6;
      IPV4_ICMP:     spec.proto = 8'd1;
      IPV6_UDP:      spec.family = 6;
      IPV6_TCP:      begin spec.family = 6; spec.proto = 8'd6; end
      IPV6_ICMP:     begin spec.family = 6; spec.proto = 8'd58; end
      IPV4_UDP_VLAN: spec.vlan = 1;
      IPV6_TCP_VLAN: begin spec.family = 6; spec.proto = 8'd6; spec.vlan = 1; end
      IPV4_OPTIONS:  begin spec.header_words = 8; spec.proto = 8'd6; end
      IPV4_FRAGMENT: spec.fragment = 13'd185;
      BAD_FCS:       spec.bad_fcs = 1;
      NON_IP:        begin spec.family = 0; spec.ethertype = 16'h0806; end
      LOOKUP_DROP:   route[7] = 1;
      LOST_RESULT:   route[6] = 1;
      BAD_VERSION:   spec.version = 5;
      NON_IP_VLAN:   begin spec.family = 0; spec.ethertype = 16'h88CC; spec.vlan = 1; end
      RUNT:          spec.length = 60;
      TOO_LONG:      spec.length = 1519;
      RECEIVE_ERROR: spec.receive_error = 1;
      BAD_PREAMBLE:  spec.bad_preamble = 1;
      PREAMBLE_ERROR: spec.preamble_error = 1;
      DUPLICATE_RESULT: route[5] = 1;
      default: ;
    endcase
    if (spec.family == 6) spec.version = 6;

    if (spec.family == 6) begin
      spec.src = {32'h20010DB8, 16'h0000, 16'(serial), 64'h0000_0000_0000_0001};
      spec.dst = {32'h20010DB8, 16'h00AA, 8'(serial >> 8), route, 64'h0000_0000_0000_0002};
    end else begin
      spec.src = {8'd10, 8'(serial >> 16), 16'(serial), 96'h0};
      spec.dst = {8'd192, 8'd168, 8'(serial), route, 96'h0};
    end
    return spec;
  endfunction

endpackage
