// This testbench runs on the Yosys translation of the rtl (scripts/xstate),
// not on its source text. An unknown select in the netlist merges both arms
// of a multiplexer where the source's if would take the else branch, and the
// simulation-only checks of the source are absent.
module fib_tb_x;

  timeunit 1ns;
  timeprecision 1ps;

  // board clocks. The reset pin is released before the pll locks, so every
  // domain leaves reset two edges of its own clock after the lock, the
  // fewest that its reset can give it.
  logic clk_osc    = 1'b0;
  logic usb_clkout = 1'b0;
  logic reset_n    = 1'b0;

  always #20.0007 clk_osc = !clk_osc;
  always #8.3331 usb_clkout = !usb_clkout;

  initial #200 reset_n = 1'b1;

  wire  [7:0]  usb_data;
  wire  [31:0] sdram_dq;
  tri1         mdio;

  logic [7:0]  led;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_siwu_n;
  logic [3:0]  rgmii_rxc    = 4'h0;
  logic [3:0]  rgmii_rx_ctl = 4'h0;
  logic [15:0] rgmii_rxd    = 16'h0;
  logic [3:0]  rgmii_txc;
  logic [3:0]  rgmii_tx_ctl;
  logic [15:0] rgmii_txd;
  logic [3:0]  phy_reset_n;
  logic        mdc;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;

  fib_top dut (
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
    .phy_int_n    (4'hF),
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
    .sdram_dqm    (sdram_dqm)
  );

  // domain clocks and resets
  wire clk_core    = dut.host.clock_reset.clk_core;
  wire clk_tx      = dut.host.clock_reset.clk_tx;
  wire clk_sdram   = dut.host.clock_reset.clk_sdram;
  wire rst_core_n  = dut.host.clock_reset.rst_core_n;
  wire rst_tx_n    = dut.host.clock_reset.rst_tx_n;
  wire rst_sdram_n = dut.host.clock_reset.rst_sdram_n;
  wire rst_usb_n   = dut.host.clock_reset.rst_usb_n;

  // run settings
  bit traffic    = 1'b0;
  bit short_form = 1'b0;
  int core_cycles;

  initial begin
    traffic    = $test$plusargs("traffic");
    short_form = $test$plusargs("short");
    if (!$value$plusargs("core_cycles=%d", core_cycles))
      core_cycles = 6000;
  end

  // findings of the traffic phases, apart from the pin samples
  int    problems = 0;
  string problem_text = "";
  string covered = "";

  function automatic void problem(string text);
    if (problems < 8)
      problem_text = {problem_text, $sformatf("\n     %0.3f us: %s", $realtime / 1000.0, text)};
    problems++;
  endfunction

  function automatic void record(string text);
    covered = {covered, "\n     ", text};
  endfunction

  // block-RAM models, which must start at x in this run
  logic [35:0] probe_block_word;
  logic [15:0] probe_port_word;

  fib_ebr_block #(.WIDTH(36)) probe_block (
    .write_clock   (clk_osc),
    .write_enable  (1'b0),
    .write_address (9'h0),
    .write_data    (36'h0),
    .read_clock    (clk_osc),
    .read_enable   (1'b1),
    .read_address  (9'h0),
    .read_data     (probe_block_word)
  );

  fib_port_ram probe_port_ram (
    .write_clk     (clk_osc),
    .write_enable  (1'b0),
    .write_address (11'h0),
    .write_data    (16'h0),
    .read_clk      (clk_osc),
    .read_enable   (1'b1),
    .read_address  (11'h0),
    .read_data     (probe_port_word)
  );

  bit ram_starts_unknown = 1'b0;

  initial begin
    repeat (4) @(posedge clk_osc);
    #1;
    ram_starts_unknown = 1'b1;
    foreach (probe_block_word[i]) if (probe_block_word[i] !== 1'bx) ram_starts_unknown = 1'b0;
    foreach (probe_port_word[i]) if (probe_port_word[i] !== 1'bx) ram_starts_unknown = 1'b0;
  end

  // bridge chip: no gaps, replies taken at once
  logic [7:0]  to_device [0:4095];
  int          to_head = 0;
  int          to_tail = 0;
  logic [31:0] replies [0:255];
  int          replies_seen = 0;
  int          unknown_replies = 0;
  int          reply_left = 0;
  logic [31:0] reply_word;
  logic [7:0]  chip_value = 8'h00;
  bit          chip_driving = 1'b0;
  bit          strobes_ready = 1'b0;

  assign usb_data = chip_driving ? chip_value : 8'bz;

  function automatic void take_reply_byte(logic [7:0] value);
    if (reply_left > 0) begin
      reply_word = {reply_word[23:0], value};
      reply_left--;
      if (reply_left == 0) begin
        replies[replies_seen % 256] = reply_word;
        replies_seen++;
      end
    end else if (value === 8'h72) begin
      reply_left = 4;
    end else if (value === 8'h3F) begin
      unknown_replies++;
    end else begin
      problem($sformatf("reply byte %h is neither 'r' nor '?'", value));
    end
  endfunction

  always @(posedge usb_clkout) begin
    if (usb_rd_n === 1'b1 && usb_wr_n === 1'b1 && usb_oe_n === 1'b1) strobes_ready = 1'b1;
    if (strobes_ready && usb_rd_n === 1'b0 && !usb_rxf_n) to_head++;
    if (strobes_ready && usb_wr_n === 1'b0 && !usb_txe_n) take_reply_byte(usb_data);
    #5.0;
    usb_rxf_n  = to_head == to_tail;
    usb_txe_n  = 1'b0;
    chip_value = to_head == to_tail ? 8'h00 : to_device[to_head % 4096];
  end

  always @(usb_oe_n) begin
    #2.5;
    chip_driving = usb_oe_n === 1'b0;
  end

  function automatic void send_byte(logic [7:0] value);
    to_device[to_tail % 4096] = value;
    to_tail++;
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    send_byte(8'h57);
    send_byte(address[15:8]);
    send_byte(address[7:0]);
    for (int i = 3; i >= 0; i--) send_byte(data[8 * i +: 8]);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    int      expected;
    realtime start;
    expected = replies_seen + 1;
    start    = $realtime;
    send_byte(8'h52);
    send_byte(address[15:8]);
    send_byte(address[7:0]);
    while (replies_seen < expected && $realtime - start < 200000.0) @(posedge usb_clkout);
    if (replies_seen < expected) begin
      problem($sformatf("read of 0x%04h got no reply", address));
      data = 'x;
    end else begin
      data = replies[(expected - 1) % 256];
    end
  endtask

  // polls a register every microsecond until its masked value matches
  task automatic poll(logic [15:0] address, logic [31:0] mask, logic [31:0] value, realtime limit,
                      output logic [31:0] data, output bit ok);
    realtime start;
    start = $realtime;
    ok    = 1'b0;
    while (!ok && $realtime - start < limit) begin
      reg_read(address, data);
      ok = (data & mask) === value;
      if (!ok) #1000;
    end
  endtask

  // phys: frames are queued as nibble pairs with RX_DV, and each receive clock
  // is a little off the others
  logic [8:0] wire_bytes [0:3][0:8191];
  int         wire_head [4];
  int         wire_tail [4];

  initial
    for (int port = 0; port < 4; port++) begin
      wire_head[port] = 0;
      wire_tail[port] = 0;
    end

  for (genvar port = 0; port < 4; port++) begin : phy
    localparam realtime QUARTER = port == 0 ? 2.00015 : port == 1 ? 1.9999 : port == 2 ? 2.0001 : 1.99985;

    // the phy's internal delay centres rxc on the data
    initial begin
      logic [8:0] entry;
      #(QUARTER * port);
      forever begin
        entry = 9'h000;
        if (wire_head[port] != wire_tail[port]) begin
          entry = wire_bytes[port][wire_head[port] % 8192];
          wire_head[port]++;
        end
        rgmii_rxd[4 * port +: 4] = entry[3:0];
        rgmii_rx_ctl[port]       = entry[8];
        #(QUARTER);
        rgmii_rxc[port] = 1'b1;
        #(QUARTER);
        rgmii_rxd[4 * port +: 4] = entry[7:4];
        #(QUARTER);
        rgmii_rxc[port] = 1'b0;
        #(QUARTER);
      end
    end
  end

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = (crc[0] ^ value[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // 64-byte IPv4 UDP frame
  int frames_queued [4];

  initial
    for (int port = 0; port < 4; port++) frames_queued[port] = 0;

  task automatic send_frame(int port, logic [31:0] destination, logic [15:0] source_port);
    logic [7:0]  frame [0:63];
    logic [31:0] crc;
    logic [31:0] sum;
    int          index;

    for (int i = 0; i < 64; i++) frame[i] = 8'(i * 7 + port);
    {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} = 48'h02_00_5E_00_10_01;
    {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} = {40'h02_00_5E_10_00, 8'(port)};
    {frame[12], frame[13]} = 16'h0800;
    {frame[14], frame[15], frame[16], frame[17]} = 32'h4500_002E;
    {frame[18], frame[19], frame[20], frame[21]} = {16'(frames_queued[port]), 16'h4000};
    {frame[22], frame[23], frame[24], frame[25]} = 32'h4011_0000;
    {frame[26], frame[27], frame[28], frame[29]} = {8'd10, 8'd1, 8'd0, 8'(port)};
    {frame[30], frame[31], frame[32], frame[33]} = destination;
    {frame[34], frame[35], frame[36], frame[37]} = {source_port, 16'd4791};
    {frame[38], frame[39], frame[40], frame[41]} = 32'h001A_0000;

    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    {frame[24], frame[25]} = ~sum[15:0];

    crc = '1;
    for (int i = 0; i < 60; i++) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    {frame[63], frame[62], frame[61], frame[60]} = crc;

    index = wire_tail[port];
    for (int i = 0; i < 7; i++) wire_bytes[port][(index + i) % 8192] = 9'h155;
    wire_bytes[port][(index + 7) % 8192] = 9'h1D5;
    for (int i = 0; i < 64; i++) wire_bytes[port][(index + 8 + i) % 8192] = {1'b1, frame[i]};
    for (int i = 0; i < 12; i++) wire_bytes[port][(index + 72 + i) % 8192] = 9'h000;
    wire_tail[port] = index + 84;
    frames_queued[port]++;
  endtask

  // transmitted frames, counted at the end of TX_CTL
  int tx_frames [4];
  bit tx_active [4];

  initial
    for (int port = 0; port < 4; port++) begin
      tx_frames[port] = 0;
      tx_active[port] = 1'b0;
    end

  for (genvar port = 0; port < 4; port++) begin : tx_monitor
    always @(posedge rgmii_txc[port]) begin
      #2.0;
      if (rgmii_tx_ctl[port] === 1'b1) begin
        tx_active[port] = 1'b1;
      end else if (tx_active[port]) begin
        tx_active[port] = 1'b0;
        tx_frames[port]++;
      end
    end
  end

  // sdram: 16M x 32, direct mapped onto a small store. The clock reaches the
  // device 4 ns after the pin, and read data is unknown from tOH after an
  // edge until tAC. A word never written reads x.
  localparam int      STORE_WORDS = 32768;
  localparam realtime CLOCK_DELAY = 4.0;
  localparam realtime T_OH        = 2.5;
  localparam realtime T_AC        = 5.4;

  logic [31:0] store_data [0:STORE_WORDS-1];
  logic [23:0] store_tag [0:STORE_WORDS-1];
  bit          store_used [0:STORE_WORDS-1];
  int          store_collisions = 0;
  logic [12:0] open_row [0:3];
  int          cas_latency = 3;
  int          burst_length = 1;
  int          write_left = 0;
  int          write_bank;
  int          write_column;
  logic [31:0] beat_data [$];
  bit          beat_valid [$];
  logic [31:0] dq_out = 'x;
  bit          dq_drive = 1'b0;
  logic [31:0] next_data;
  bit          next_valid;
  int          sdram_reads = 0;
  int          sdram_writes = 0;

  // Icarus does not join this testbench's sdram_dq to the netlist's inout
  // port (the testbench sees z while the controller drives), so the model
  // reads the dut's net and forces it while it drives read data.
  wire [31:0] dq_pins = dut.sdram_dq;

  always @(dq_drive, dq_out)
    if (dq_drive) force dut.sdram_dq = dq_out;
    else release dut.sdram_dq;

  // bank, top row bits (the region), lowest row bits and column
  function automatic int store_index(logic [23:0] where);
    return int'({where[23:22], where[21:20], where[10:9], where[8:0]});
  endfunction

  function automatic void store(int bank, int column);
    logic [23:0] where;
    logic [31:0] word;
    int          index;
    where = {2'(bank), open_row[bank], 9'(column % 512)};
    index = store_index(where);
    if (store_used[index] && store_tag[index] !== where) store_collisions++;
    word = store_used[index] && store_tag[index] === where ? store_data[index] : 'x;
    for (int lane = 0; lane < 4; lane++)
      if (sdram_dqm[lane] === 1'b0) word[8 * lane +: 8] = dq_pins[8 * lane +: 8];
    store_data[index] = word;
    store_tag[index]  = where;
    store_used[index] = 1'b1;
  endfunction

  function automatic logic [31:0] fetch(int bank, int column);
    logic [23:0] where;
    int          index;
    where = {2'(bank), open_row[bank], 9'(column % 512)};
    index = store_index(where);
    return store_used[index] && store_tag[index] === where ? store_data[index] : 'x;
  endfunction

  always @(posedge sdram_clk) begin
    logic [2:0] command;
    bit         selected;
    int         bank;
    #(CLOCK_DELAY);
    next_data  = beat_data.size() != 0 ? beat_data.pop_front() : 'x;
    next_valid = beat_valid.size() != 0 ? beat_valid.pop_front() : 1'b0;

    command  = {sdram_ras_n, sdram_cas_n, sdram_we_n};
    selected = sdram_cke === 1'b1 && sdram_cs_n === 1'b0;
    bank     = int'(sdram_ba);
    if (write_left > 0 && !(selected && (command === 3'b101 || command === 3'b100 || command === 3'b110))) begin
      store(write_bank, write_column);
      write_column++;
      write_left--;
    end

    if (selected)
      case (command)
        3'b011: open_row[bank] = sdram_addr;
        3'b100: begin
          sdram_writes++;
          store(bank, int'(sdram_addr[8:0]));
          write_left   = burst_length - 1;
          write_bank   = bank;
          write_column = int'(sdram_addr[8:0]) + 1;
          beat_data.delete();
          beat_valid.delete();
        end
        3'b101: begin
          sdram_reads++;
          write_left = 0;
          while (beat_data.size() > cas_latency - 2) begin
            void'(beat_data.pop_back());
            void'(beat_valid.pop_back());
          end
          while (beat_data.size() < cas_latency - 2) begin
            beat_data.push_back('x);
            beat_valid.push_back(1'b0);
          end
          for (int beat = 0; beat < burst_length; beat++) begin
            beat_data.push_back(fetch(bank, int'(sdram_addr[8:0]) + beat));
            beat_valid.push_back(1'b1);
          end
        end
        3'b000: begin
          cas_latency  = int'(sdram_addr[6:4]);
          burst_length = 1 << sdram_addr[2:0];
        end
        3'b110: begin
          beat_data.delete();
          beat_valid.delete();
        end
        default: ;
      endcase
  end

  always @(posedge sdram_clk) begin
    #(CLOCK_DELAY + T_OH);
    dq_out = 'x;
    #(T_AC - T_OH);
    dq_out   = next_data;
    dq_drive = next_valid;
  end

  // short form only: the 1 ms clean-clock wait of the port clock monitors and
  // the 101 us sdram power-up wait are cut by loading their counters near
  // the end. Both counters are known when they are loaded, so no x is hidden.
  // The count is loaded once it has reached four windows, well clear of the
  // partial window at the end of the reset. Each load is made 1 ns after a
  // clock edge, because the register's own update at the edge would
  // overwrite it.
  int clean_cuts = 0;

  always @(posedge clk_core) begin
    #1.0;
    if (traffic && short_form) begin
      if (dut.\ports.rgmii_ports .\port[0].unit .monitor.clean_count == 11'd4) begin
        dut.\ports.rgmii_ports .\port[0].unit .monitor.clean_count = 11'd1990;
        clean_cuts++;
      end
      if (dut.\ports.rgmii_ports .\port[1].unit .monitor.clean_count == 11'd4) begin
        dut.\ports.rgmii_ports .\port[1].unit .monitor.clean_count = 11'd1990;
        clean_cuts++;
      end
      if (dut.\ports.rgmii_ports .\port[2].unit .monitor.clean_count == 11'd4) begin
        dut.\ports.rgmii_ports .\port[2].unit .monitor.clean_count = 11'd1990;
        clean_cuts++;
      end
      if (dut.\ports.rgmii_ports .\port[3].unit .monitor.clean_count == 11'd4) begin
        dut.\ports.rgmii_ports .\port[3].unit .monitor.clean_count = 11'd1990;
        clean_cuts++;
      end
    end
  end

  int power_up_cuts = 0;

  always @(posedge clk_sdram) begin
    #1.0;
    if (traffic && short_form && dut.\capture.capture_replay .controller.wait_count > 14'd1000) begin
      dut.\capture.capture_replay .controller.wait_count = 14'd200;
      power_up_cuts++;
    end
  end

  // pin checks. Each pin is checked from the edge of its domain clock that
  // ends the domain reset, with no settling cycles. Every pin register is
  // either reset asynchronously or, like both stages of a ddr output cell,
  // reloaded at every edge from reset logic.
  localparam int      FIRST_EDGE   = 1;
  localparam realtime SAMPLE_DELAY = 1.0;

  typedef enum int { USB, TX, SDRAM, BOARD } group_t;

  localparam int GROUPS = 4;

  string group_names [GROUPS] = '{"usb", "tx", "sdram", "board"};

  // Icarus gives $isunknown of a concatenation as 1 whatever its bits, so
  // the bits are tested one by one. Buses that the design releases may float.
  function automatic bit unknown(logic [63:0] value, bit float_allowed);
    for (int i = 0; i < 64; i++)
      if (value[i] === 1'bx || (value[i] === 1'bz && !float_allowed)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit released(logic [31:0] value);
    for (int i = 0; i < 32; i++)
      if (value[i] !== 1'bz) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string unknown_pins(group_t group);
    string pins = "";
    case (group)
      USB: begin
        if (unknown({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}, 1'b0))
          pins = $sformatf("%s rd_n %b wr_n %b oe_n %b siwu_n %b", pins, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n);
        if (unknown(usb_data, 1'b1))
          pins = $sformatf("%s data %b", pins, usb_data);
      end
      TX:
        if (unknown({rgmii_txc, rgmii_tx_ctl, rgmii_txd}, 1'b0))
          pins = $sformatf("%s txc %b tx_ctl %b txd %b", pins, rgmii_txc, rgmii_tx_ctl, rgmii_txd);
      SDRAM: begin
        if (unknown({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, 1'b0))
          pins = $sformatf("%s clk %b cke %b cs_n %b ras_n %b cas_n %b we_n %b", pins, sdram_clk, sdram_cke,
                           sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n);
        if (unknown({sdram_ba, sdram_addr, sdram_dqm}, 1'b0))
          pins = $sformatf("%s ba %b addr %b dqm %b", pins, sdram_ba, sdram_addr, sdram_dqm);
        if (!dq_drive && unknown(dq_pins, 1'b1))
          pins = $sformatf("%s dq %b", pins, dq_pins);
      end
      BOARD:
        if (unknown({led, phy_reset_n, mdc, mdio}, 1'b0))
          pins = $sformatf("%s led %b phy_reset_n %b mdc %b mdio %b", pins, led, phy_reset_n, mdc, mdio);
    endcase
    return pins;
  endfunction

  // An sdram-domain reset reaches the controller only as a stop request,
  // through two clk_sdram flip-flops. The slot in progress still gives its
  // READ or WRITE and its beats, and command_reset then resets every pin
  // register just after an edge. Edges are the rising clk_sdram edges after
  // rst_sdram_n asserts, and both bounds allow one more edge for a
  // metastable synchronizer stage:
  //   every pin known, DQ released or driven whole, at every sample
  //   ACTIVE or REFRESH at the pins up to edge 5 only, the one decided in
  //   the cycle of the request, and later only the READ or WRITE of the
  //   slot in progress
  //   from edge 16, and from the edge where command_reset is high, CKE low,
  //   CS_N, RAS_N, CAS_N and WE_N high, DQM F, DQ released and no bank
  //   left open by an ACTIVE without its access with auto precharge
  // Read beats that the device still drives are no fault of the controller.
  localparam int LAST_START_EDGE = 5;
  localparam int PIN_RESET_EDGE  = 16;

  wire command_reset = dut.\capture.capture_replay .command_reset;

  int      reset_samples = 0;
  int      reset_failures = 0;
  string   reset_first = "";
  int      reset_edges = 0;
  realtime reset_time = 0.0;
  int      last_start_edge = -1;
  int      last_select_edge = -1;
  int      command_reset_edge = -1;
  int      settled_edge = -1;
  int      longest_reset = 0;

  always @(negedge rst_sdram_n) begin
    reset_time         = $realtime;
    reset_edges        = 0;
    last_start_edge    = -1;
    last_select_edge   = -1;
    command_reset_edge = -1;
    settled_edge       = -1;
  end

  function automatic string command_name(logic [2:0] command);
    case (command)
      3'b011:  return "ACTIVE";
      3'b001:  return "REFRESH";
      3'b010:  return "PRECHARGE";
      3'b000:  return "LOAD MODE";
      3'b101:  return "READ";
      3'b100:  return "WRITE";
      3'b110:  return "BURST TERMINATE";
      default: return "NOP";
    endcase
  endfunction

  function automatic string edge_text(int edge_number);
    if (edge_number < 0) return "none";
    return $sformatf("%0d", edge_number);
  endfunction

  logic [3:0] open_banks = 4'h0;

  function automatic void track_banks();
    if (sdram_cs_n !== 1'b0) return;
    case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
      3'b011: open_banks[sdram_ba] = 1'b1;
      3'b101, 3'b100: if (sdram_addr[10] === 1'b1) open_banks[sdram_ba] = 1'b0;
      3'b010: if (sdram_addr[10] === 1'b1) open_banks = 4'h0; else open_banks[sdram_ba] = 1'b0;
      default: ;
    endcase
  endfunction

  function automatic void sample_sdram_reset(bit rising);
    string pins;
    bit    at_reset;

    if (rising && $realtime - SAMPLE_DELAY > reset_time) reset_edges++;
    if (reset_edges > longest_reset) longest_reset = reset_edges;
    reset_samples++;
    pins = "";

    // known pins
    if (unknown({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr,
                 sdram_dqm}, 1'b0) || (!dq_drive && !released(dq_pins) && unknown(dq_pins, 1'b0)))
      pins = $sformatf("%s unknown: cke %b cs_n %b ras_n %b cas_n %b we_n %b ba %b addr %b dqm %b dq %h", pins,
                       sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr, sdram_dqm,
                       dq_pins);

    // commands
    if (rising) track_banks();
    if (sdram_cs_n === 1'b0) begin
      last_select_edge = reset_edges;
      if (sdram_ras_n === 1'b0 && sdram_we_n === 1'b1) last_start_edge = reset_edges;
      if (reset_edges > LAST_START_EDGE && !(sdram_ras_n === 1'b1 && sdram_cas_n === 1'b0))
        pins = $sformatf("%s %s after edge %0d", pins, command_name({sdram_ras_n, sdram_cas_n, sdram_we_n}),
                         LAST_START_EDGE);
    end

    // reset values
    if (command_reset === 1'b1 && command_reset_edge < 0) command_reset_edge = reset_edges;
    at_reset = sdram_cke === 1'b0 && sdram_cs_n === 1'b1 && sdram_ras_n === 1'b1 && sdram_cas_n === 1'b1
               && sdram_we_n === 1'b1 && sdram_dqm === 4'hF && (dq_drive || released(dq_pins));
    if (!at_reset) settled_edge = -1;
    else if (settled_edge < 0) settled_edge = reset_edges;
    if (!at_reset && (reset_edges >= PIN_RESET_EDGE || command_reset === 1'b1))
      pins = $sformatf("%s not reset (command_reset %b): cke %b cs_n %b ras_n %b cas_n %b we_n %b dqm %b dq %h", pins,
                       command_reset, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm,
                       dq_pins);
    if (open_banks != 4'h0 && (reset_edges >= PIN_RESET_EDGE || command_reset === 1'b1))
      pins = $sformatf("%s banks %b left open", pins, open_banks);

    if (pins != "") begin
      if (reset_failures == 0)
        reset_first = $sformatf("%0.3f us, edge %0d of the reset:%s", $realtime / 1000.0, reset_edges, pins);
      reset_failures++;
    end
  endfunction

  // per group: edges since the reset ended, samples, unknown samples and
  // the first of them
  realtime release_time    [GROUPS];
  bit      released_once   [GROUPS];
  int      edges           [GROUPS];
  int      samples         [GROUPS];
  int      unknown_samples [GROUPS];
  string   first           [GROUPS];
  int      commands = 0;
  bit      running  = 1'b1;
  string   edge_names [2] = '{"falling", "rising"};

  task automatic sample(group_t group, bit rising, logic reset_done);
    string pins;

    #(SAMPLE_DELAY);
    if (!running) return;
    if (reset_done !== 1'b1) begin
      if (group == SDRAM && released_once[group]) sample_sdram_reset(rising);
      if (rising) edges[group] = 0;
      return;
    end
    if (rising) begin
      edges[group]++;
      if (edges[group] == 1) begin
        if (!released_once[group]) release_time[group] = $realtime - SAMPLE_DELAY;
        released_once[group] = 1'b1;
      end
    end
    if (edges[group] < FIRST_EDGE) return;

    samples[group]++;
    if (group == SDRAM && rising) begin
      track_banks();
      if (sdram_cs_n === 1'b0) commands++;
    end

    pins = unknown_pins(group);
    if (pins != "") begin
      if (unknown_samples[group] == 0)
        first[group] = $sformatf("%0.3f us after the %0s edge %0d:%s", $realtime / 1000.0,
                                 edge_names[rising], edges[group], pins);
      unknown_samples[group]++;
    end
  endtask

  always @(posedge usb_clkout) sample(USB, 1'b1, rst_usb_n);
  always @(negedge usb_clkout) sample(USB, 1'b0, rst_usb_n);
  always @(posedge clk_tx) sample(TX, 1'b1, rst_tx_n);
  always @(negedge clk_tx) sample(TX, 1'b0, rst_tx_n);
  always @(posedge clk_sdram) sample(SDRAM, 1'b1, rst_sdram_n);
  always @(negedge clk_sdram) sample(SDRAM, 1'b0, rst_sdram_n);
  always @(posedge clk_core) sample(BOARD, 1'b1, rst_core_n);
  always @(negedge clk_core) sample(BOARD, 1'b0, rst_core_n);

  // register map
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_SCRATCH     = 16'h0018;
  localparam logic [15:0] REG_RESET       = 16'h001C;
  localparam logic [15:0] REG_TBL_DATA0   = 16'h0100;
  localparam logic [15:0] REG_TBL_CMD     = 16'h0114;
  localparam logic [15:0] REG_MGR_STATUS  = 16'h0118;
  localparam logic [15:0] REG_CAP_CONTROL = 16'h0300;
  localparam logic [15:0] REG_CAP_COUNT   = 16'h0308;
  localparam logic [15:0] REG_RPL_COUNT   = 16'h0310;
  localparam logic [15:0] REG_RPL_DONE    = 16'h0318;
  localparam logic [15:0] REG_RPL_STATUS  = 16'h031C;
  localparam logic [15:0] REG_RPL_CONTROL = 16'h0320;
  localparam logic [15:0] REG_SDR_ADDR    = 16'h0330;
  localparam logic [15:0] REG_SDR_WDATA   = 16'h0334;
  localparam logic [15:0] REG_SDR_RDATA   = 16'h0338;
  localparam logic [15:0] REG_SDR_CMD     = 16'h033C;
  localparam logic [15:0] REG_PORTS       = 16'h0400;
  localparam logic [15:0] PORT_RX_FRAMES  = 16'h0000;
  localparam logic [15:0] PORT_STATUS     = 16'h0024;

  localparam logic [23:0] KEY_WORDS    = 24'h800000;
  localparam logic [23:0] RESULT_WORDS = 24'hE00000;

  // The table routes every IPv4 key to group 5, whose four members of weight
  // 1 on slots 16 to 19 go to ports 0 to 3. The group hashes dst only, so the
  // testbench picks a destination for each egress port.
  localparam int GROUP     = 5;
  localparam int BASE_ROW  = 2;

  task automatic stage(int table_code, int address, logic [143:0] data);
    for (int word = 0; word < 5; word++)
      reg_write(REG_TBL_DATA0 + 16'(4 * word), word == 4 ? {16'h0, data[143:128]} : data[32 * word +: 32]);
    reg_write(REG_TBL_CMD, {4'(table_code), 12'h0, 16'(address)});
  endtask

  task automatic stage_table();
    logic [143:0] group_entry;
    logic [143:0] fine_row;

    group_entry = '0;
    group_entry[7:0]     = 8'(BASE_ROW);
    group_entry[14:8]    = 7'd4;
    group_entry[28:15]   = 14'd4;
    for (int row = 0; row < 7; row++) group_entry[29 + 14 * row +: 14] = 14'd4;
    group_entry[131:127] = 5'b00001;

    fine_row = '0;
    for (int position = 0; position < 8; position++)
      fine_row[11 * position +: 11] = position < 4 ? 11'(position + 1) : 11'h7FF;

    stage(3, 0, 144'h1 << 33);
    stage(2, 0, 144'h100 | 144'(GROUP));
    stage(4, GROUP, group_entry);
    stage(5, BASE_ROW, fine_row);
    for (int member = 0; member < 4; member++) stage(6, 8 * BASE_ROW + member, 144'(member));
    for (int member = 0; member < 4; member++) stage(7, GROUP, 144'(member | 32'h100 | 32'h3000));
    stage(8, 0, '0);
  endtask

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // member of group 5 that an IPv4 destination hashes to
  function automatic int member_of(logic [31:0] destination);
    logic [31:0] hash;
    hash = xorshift(xorshift(destination));
    return int'(hash[31:30]);
  endfunction

  logic [31:0] destinations [4];

  initial
    for (int port = 0; port < 4; port++) begin
      destinations[port] = 32'h0A00_0000;
      while (member_of(destinations[port]) != port) destinations[port]++;
    end

  // frames to every egress port from every ingress port
  task automatic frames_round(int count);
    for (int round = 0; round < count; round++)
      for (int port = 0; port < 4; port++)
        send_frame(port, destinations[(port + round) % 4], 16'(1000 + round));
  endtask

  // sdram window, one word per command
  task automatic sdram_access(bit write, logic [23:0] address, logic [31:0] value, output logic [31:0] data);
    logic [31:0] status;
    bit          ok;
    reg_write(REG_SDR_ADDR, {8'h0, address});
    if (write) reg_write(REG_SDR_WDATA, value);
    reg_write(REG_SDR_CMD, write ? 32'd2 : 32'd1);
    poll(REG_SDR_CMD, 32'h5, 32'h0, 50000.0, status, ok);
    if (!ok) problem($sformatf("sdram %s of %h not done, SDR_STATUS %h", write ? "write" : "read", address, status));
    data = 'x;
    if (!write) reg_read(REG_SDR_RDATA, data);
  endtask

  // an IPv4 key for replay, with its twelve words as the host writes them
  function automatic logic [31:0] key_word(int word, logic [31:0] destination);
    case (word)
      0:       return destination;
      4:       return 32'h0A01_0063;
      8:       return {8'd17, 16'd2000, 8'h12};
      9:       return {8'hB7, 8'h00, 16'd0};
      default: return 32'h0;
    endcase
  endfunction

  task automatic load_keys(int count);
    logic [31:0] data;
    for (int key = 0; key < count; key++)
      for (int word = 0; word < 12; word++)
        sdram_access(1'b1, KEY_WORDS + 24'(12 * key + word), key_word(word, destinations[key % 4]), data);
    sdram_access(1'b0, KEY_WORDS, 'x, data);
    if (data !== destinations[0])
      problem($sformatf("key word 0 reads back %h, written %h", data, destinations[0]));
  endtask

  task automatic replay(int count, output bit ok);
    logic [31:0] status;
    logic [31:0] done;
    reg_write(REG_RPL_COUNT, count);
    reg_write(REG_RPL_CONTROL, 32'h1);
    #2000;
    poll(REG_RPL_STATUS, 32'hB, 32'h0, 100000.0, status, ok);
    reg_read(REG_RPL_DONE, done);
    ok = ok && done === 32'(count);
    if (!ok) problem($sformatf("replay of %0d keys: RPL_STATUS %h, RPL_DONE %h", count, status, done));
  endtask

  task automatic wait_ports_up(realtime limit, output bit ok);
    logic [31:0] status;
    bit          up;
    ok = 1'b1;
    for (int port = 0; port < 4; port++) begin
      poll(REG_PORTS + 16'(64 * port) + PORT_STATUS, 32'h2, 32'h2, limit, status, up);
      if (!up) problem($sformatf("port %0d not up, PORT_STATUS %h", port, status));
      ok &= up;
    end
  endtask

  task automatic rx_frames(output string text, output int total);
    logic [31:0] count;
    text  = "";
    total = 0;
    for (int port = 0; port < 4; port++) begin
      reg_read(REG_PORTS + 16'(64 * port) + PORT_RX_FRAMES, count);
      if (port == 0) text = $sformatf("%0d", count);
      else text = {text, $sformatf("/%0d", count)};
      if (count !== 'x) total += int'(count);
    end
  endtask

  function automatic string tx_text();
    return $sformatf("%0d/%0d/%0d/%0d", tx_frames[0], tx_frames[1], tx_frames[2], tx_frames[3]);
  endfunction

  task automatic wait_wires_idle();
    realtime start;
    start = $realtime;
    while ($realtime - start < 50000.0 && (wire_head[0] != wire_tail[0] || wire_head[1] != wire_tail[1] ||
                                           wire_head[2] != wire_tail[2] || wire_head[3] != wire_tail[3]))
      #100;
    #10000;
  endtask

  // traffic phases
  task automatic phases();
    logic [31:0] value;
    logic [31:0] status;
    bit          ok;
    bit          ports_up;
    int          received;
    string       text;
    realtime     start;
    int          captured;

    wait (rst_core_n === 1'b1 && rst_usb_n === 1'b1);
    #1000;

    // registers
    reg_read(REG_ID, value);
    if (value !== 32'h46494231) problem($sformatf("ID reads %h", value));
    reg_write(REG_SCRATCH, 32'h5A5A_1234);
    reg_read(REG_SCRATCH, value);
    if (value !== 32'h5A5A_1234) problem($sformatf("SCRATCH reads %h", value));
    record($sformatf("registers: SCRATCH reads %h", value));

    // table load, staged behind the table clear that follows the reset
    stage_table();
    reg_read(REG_MGR_STATUS, value);
    record($sformatf("table: 13 commands staged with the commit, MGR_STATUS %h", value));

    // sdram ready, one replay key loaded
    poll(REG_SDR_CMD, 32'h2, 32'h2, short_form ? 50000.0 : 150000.0, status, ok);
    if (!ok) problem($sformatf("sdram not ready, SDR_STATUS %h", status));
    load_keys(2);
    reg_write(REG_CAP_CONTROL, 32'h3);

    // ports, then frames of every port once the commit is done. In the short
    // form the table clear is still running, so every lookup misses.
    wait_ports_up(short_form ? 50000.0 : 1500000.0, ports_up);
    if (!short_form) begin
      poll(REG_MGR_STATUS, 32'hFFFF_0006, 32'h0001_0004, 200000.0, value, ok);
      if (!ok) problem($sformatf("commit not done, MGR_STATUS %h", value));
      record($sformatf("commit: done at %0.1f us, MGR_STATUS %h", $realtime / 1000.0, value));
    end
    frames_round(4);
    wait_wires_idle();
    rx_frames(text, received);
    if (received < 16) problem($sformatf("RX_FRAMES %s after 4 frames a port", text));
    if (!short_form && (tx_frames[0] == 0 || tx_frames[1] == 0 || tx_frames[2] == 0 || tx_frames[3] == 0))
      problem($sformatf("frames left on %s of ports 0 to 3", tx_text()));
    record($sformatf("frames: 4 a port received (RX_FRAMES %s), %s transmitted", text, tx_text()));

    // replay of two keys
    replay(2, ok);
    sdram_access(1'b0, RESULT_WORDS, 'x, value);
    if (unknown(value, 1'b0)) problem($sformatf("replay result word reads %h", value));
    record($sformatf("replay: 2 keys, result word %h", value));

    // sdram reset in the middle of traffic, and traffic after it. The reset
    // is written 3.3 us into the frames, so that it asserts while their
    // capture records are written and the controller has a slot to finish.
    frames_round(6);
    #3300;
    reg_write(REG_RESET, 32'h4);
    start = $realtime;
    wait (rst_sdram_n === 1'b0 || $realtime - start > 20000.0);
    if (rst_sdram_n !== 1'b0) problem("sdram reset not asserted");
    wait (rst_sdram_n === 1'b1);
    record($sformatf("sdram reset: released at %0.3f us", $realtime / 1000.0));
    wait_wires_idle();
    poll(REG_SDR_CMD, 32'h2, 32'h2, short_form ? 50000.0 : 150000.0, status, ok);
    if (!ok) problem($sformatf("sdram not ready after its reset, SDR_STATUS %h", status));
    frames_round(2);
    wait_wires_idle();
    reg_read(REG_CAP_COUNT, value);
    captured = int'(value);
    if (value === 'x || captured == 0) problem($sformatf("CAP_COUNT %h", value));
    value = 'x;
    if (captured != 0) sdram_access(1'b0, 24'h000000, 'x, value);
    if (captured != 0 && unknown(value, 1'b0)) problem($sformatf("capture record 0 word 0 reads %h", value));
    rx_frames(text, received);
    record($sformatf("capture: CAP_COUNT %0d, record 0 word 0 %h, RX_FRAMES %s, transmitted %s", captured, value,
                    text, tx_text()));
  endtask

  // verdict
  initial begin
    int      failed;
    string   detail;
    realtime limit;

    #1;
    if (traffic) begin
      limit = short_form ? 400000.0 : 2500000.0;
      fork
        phases();
        #(limit) problem($sformatf("the traffic phases did not end within %0.0f us", limit / 1000.0));
      join_any
    end else begin
      fork
        begin
          wait (rst_core_n === 1'b1);
          repeat (core_cycles) @(posedge clk_core);
        end
        #(core_cycles * 20.0 + 50000.0);
      join_any
    end
    running = 1'b0;
    #(SAMPLE_DELAY * 2);

    failed = 0;
    detail = "";
    for (int group = 0; group < GROUPS; group++) begin
      if (samples[group] == 0) begin
        failed++;
        detail = {detail, $sformatf("\n     %s: never sampled, its reset did not end or its clock did not run",
                                    group_names[group])};
      end else if (unknown_samples[group] != 0) begin
        failed++;
        detail = {detail, $sformatf("\n     %s: %0d of %0d samples unknown, first %s", group_names[group],
                                    unknown_samples[group], samples[group], first[group])};
      end else begin
        detail = {detail, $sformatf("\n     %s: %0d samples known, reset ended at %0.3f us", group_names[group],
                                    samples[group], release_time[group] / 1000.0)};
      end
    end
    detail = {detail, $sformatf("\n     sdram: %0d commands issued", commands)};

    if (!ram_starts_unknown) begin
      failed++;
      detail = {detail, $sformatf("\n     block-RAM models start known: ebr %h, port ram %h", probe_block_word,
                                  probe_port_word)};
    end

    if (traffic) begin
      if (reset_samples == 0) begin
        failed++;
        detail = {detail, "\n     sdram reset: no sample taken during a reset of the sdram domain alone"};
      end else begin
        if (longest_reset < PIN_RESET_EDGE) begin
          failed++;
          detail = {detail, $sformatf("\n     sdram reset: held for %0d edges, so the reset values from edge %0d",
                                      longest_reset, PIN_RESET_EDGE), " were not checked"};
        end else if (reset_failures != 0) begin
          failed++;
          detail = {detail, $sformatf("\n     sdram reset: %0d of %0d samples break the pin rule, first %s",
                                      reset_failures, reset_samples, reset_first)};
        end else begin
          detail = {detail, $sformatf("\n     sdram reset: %0d samples over %0d edges keep the pin rule",
                                      reset_samples, longest_reset)};
        end
        detail = {detail,
                  $sformatf("\n     sdram reset: last ACTIVE or REFRESH at edge %s (bound %0d), CS_N last low at edge %s,",
                            edge_text(last_start_edge), LAST_START_EDGE, edge_text(last_select_edge)),
                  $sformatf(" command_reset from edge %s, reset values from edge %s (bound %0d)",
                            edge_text(command_reset_edge), edge_text(settled_edge), PIN_RESET_EDGE)};
      end
      if (store_collisions != 0) problem($sformatf("%0d sdram words collided in the model's store", store_collisions));
      if (short_form && clean_cuts != 4) problem($sformatf("the clean-clock wait was cut %0d times, 4 expected", clean_cuts));
      if (short_form && power_up_cuts != 2)
        problem($sformatf("the sdram power-up wait was cut %0d times, 2 expected", power_up_cuts));
      if (problems != 0) begin
        failed++;
        detail = {detail, $sformatf("\n     traffic: %0d problems%s", problems, problem_text)};
      end
      detail = {detail, short_form ? "\n     short form" : "\n     long form",
                $sformatf(", %0d sdram reads and %0d writes, run ends at %0.1f us%s", sdram_reads, sdram_writes,
                          $realtime / 1000.0, covered)};
    end

    if (failed != 0)
      $display("FAIL four_state: %0d checks failed%s", failed, detail);
    else if (traffic)
      $display("PASS four_state: every control output known from the end of its domain reset, with traffic%s",
               detail);
    else
      $display("PASS four_state: every control output known from the end of its domain reset, %0d core cycles%s",
               core_cycles, detail);
    $finish;
  end

endmodule
