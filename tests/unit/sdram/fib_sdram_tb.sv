module fib_sdram_tb
  import fib_pkg::*;
  import fib_sdram_pkg::*;
#(
  parameter int INIT_WAIT        = INIT_CYCLES,
  parameter int REFRESH_INTERVAL = REFRESH_CYCLES
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SDRAM_PERIOD = 10.0;
  localparam realtime CORE_PERIOD  = 20.0;
  localparam int      LATENCY      = LOOKUP_LATENCY;

  // pin delays in ns: forwarded clock and commands from the fpga clock edge
  // to the device, read data from the device to the fpga pads
  realtime clock_delay   = 4.75;
  realtime command_delay = 4.75;
  realtime input_delay   = 0.5;
  string   corner        = "nominal";
  int      keys          = 1000;
  int      plant         = 0;
  int      seed          = 1;

  // clocks: clk_core and clk_core2x rise together, clk_sdram follows by the
  // budget's phase
  logic clk_core    = 1'b0;
  logic clk_core2x  = 1'b0;
  logic clk_sdram   = 1'b0;
  logic rst_core_n  = 1'b0;
  logic rst_sdram_n = 1'b0;
  realtime sdram_edge_time = 0.0;
  realtime clk_core_edge_time = 0.0;

  initial forever begin
    #(SDRAM_PERIOD / 2) clk_core2x = 1'b1;
    #(SDRAM_PERIOD / 2) clk_core2x = 1'b0;
  end

  initial begin
    #(SDRAM_PERIOD / 2 + SDRAM_PERIOD * CLOCK_PHASE / 360.0);
    forever begin
      sdram_edge_time = $realtime;
      clk_sdram = 1'b1;
      #(SDRAM_PERIOD / 2) clk_sdram = 1'b0;
      #(SDRAM_PERIOD / 2);
    end
  end

  initial begin
    #(SDRAM_PERIOD / 2);
    forever begin
      clk_core_edge_time = $realtime;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  // unit under test
  logic [31:0]   cycle_count = '0;
  logic [3:0]    res_valid = '0;
  result_t [3:0] res = '0;
  logic          replay_valid;
  key_t          replay_key;
  logic          replay_ready;
  logic          bus_valid = 1'b0;
  logic          bus_write = 1'b0;
  logic [15:0]   bus_addr = '0;
  logic [31:0]   bus_wdata = '0;
  logic          bus_ready;
  logic          bus_rvalid;
  logic [31:0]   bus_rdata;
  wire           sdram_clk;
  wire           sdram_cke;
  wire           sdram_cs_n;
  wire           sdram_ras_n;
  wire           sdram_cas_n;
  wire           sdram_we_n;
  wire  [1:0]    sdram_ba;
  wire  [12:0]   sdram_addr;
  wire  [31:0]   sdram_dq;
  wire  [3:0]    sdram_dqm;

  fib_sdram_subsystem #(
    .INIT_WAIT        (INIT_WAIT),
    .REFRESH_INTERVAL (REFRESH_INTERVAL)
  ) dut (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .clk_sdram    (clk_sdram),
    .rst_sdram_n  (rst_sdram_n || plant == 7),
    .clk_core2x   (clk_core2x),
    .cycle_count  (cycle_count),
    .res_valid    (res_valid),
    .res          (res),
    .replay_valid (replay_valid),
    .replay_key   (replay_key),
    .replay_ready (replay_ready),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ready    (bus_ready),
    .bus_rvalid   (bus_rvalid),
    .bus_rdata    (bus_rdata),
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

  // board: every pin delayed as a transport delay
  logic        device_clk = 1'b0;
  logic [18:0] device_command = '1;
  logic        device_cke = 1'b0;
  logic [3:0]  device_dqm = '1;
  logic [31:0] device_dq_in = '0;
  logic        device_dq_driven = 1'b0;
  logic [31:0] device_dq_out;
  logic        device_dq_drive;
  logic [31:0] pad_dq = '0;
  logic        pad_drive = 1'b0;
  logic [18:0] pin_command;
  logic [31:0] fpga_dq;
  logic        fpga_drive;

  assign pin_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr};
  assign fpga_dq     = dut.data_pins.out_word;
  assign fpga_drive  = !dut.data_pins.release_pad[0];
  assign sdram_dq    = pad_drive ? pad_dq : 32'bz;

  task automatic delay_clock(input logic value);
    #(clock_delay) device_clk = value;
  endtask

  task automatic delay_command(input logic [18:0] value, input logic cke, input logic [3:0] dqm);
    #(command_delay);
    device_command = value;
    device_cke     = cke;
    device_dqm     = dqm;
  endtask

  task automatic delay_write(input logic [31:0] value, input logic drive);
    #(command_delay);
    device_dq_in     = value;
    device_dq_driven = drive;
  endtask

  task automatic delay_read(input logic [31:0] value, input logic drive);
    #(input_delay);
    pad_dq    = value;
    pad_drive = drive;
  endtask

  always begin
    @(sdram_clk);
    fork delay_clock(sdram_clk); join_none
  end

  always begin
    @(pin_command or sdram_cke or sdram_dqm);
    fork delay_command(pin_command, sdram_cke, sdram_dqm); join_none
  end

  always begin
    @(fpga_dq or fpga_drive);
    fork delay_write(fpga_dq, fpga_drive); join_none
  end

  always begin
    @(device_dq_out or device_dq_drive);
    fork delay_read(device_dq_out, device_dq_drive); join_none
  end

  sdram_device device (
    .clk          (device_clk),
    .cke          (device_cke),
    .cs_n         (device_command[18]),
    .ras_n        (device_command[17]),
    .cas_n        (device_command[16]),
    .we_n         (device_command[15]),
    .ba           (device_command[14:13]),
    .addr         (device_command[12:0]),
    .dqm          (device_dqm),
    .dq_in        (device_dq_in),
    .dq_in_driven (device_dq_driven),
    .dq_out       (device_dq_out),
    .dq_drive     (device_dq_drive)
  );

`ifdef TOP_LEVEL_MODEL
  // The top-level testbench's sdram model watches the pins, its data pins
  // left open, and is told of each sdram reset within 1 ns as that testbench
  // tells it.
  wire [31:0] observer_dq;

  sdram_model observer (
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_addr  (sdram_addr),
    .sdram_dq    (observer_dq),
    .sdram_dqm   (sdram_dqm)
  );

  always @(negedge rst_sdram_n) if (rst_core_n) #1 observer.restart();
`endif

  // the fpga end of the data pins is never driven from both sides
  int contention = 0;

  always @(posedge clk_sdram or negedge clk_sdram)
    if (pad_drive && fpga_drive) contention++;

  // The restart rule at the pins, sampled 4 ns after each SDRAM clock edge
  // as the top-level model does. After a reset is asserted, an ACTIVE or a
  // REFRESH may still leave the pin register up to the edge after the one at
  // which stop is first seen high. Each such ACTIVE, and one given before the
  // reset, must get its READ or WRITE with auto precharge exactly T_RCD edges
  // later, and every bank must be closed when CKE falls, within CKE_FALL_LIMIT
  // edges of the rise of stop. From then on CKE high carries nothing but NOP,
  // INHIBIT and one PRECHARGE ALL that closes the banks until a whole
  // initialization, whose power-up wait counts from the first sample with CKE
  // high again.
  localparam int CKE_FALL_LIMIT = 14;

  typedef enum int {
    RESTART_NONE,
    RESTART_WIND_DOWN,
    RESTART_HELD,
    RESTART_INIT
  } restart_stage_t;

  restart_stage_t restart_stage = RESTART_NONE;
  bit      restart_open = 1'b0;
  bit      restart_in_init = 1'b0;
  realtime restart_rise = 0.0;
  bit      restart_closed = 1'b0;
  bit      restart_precharged = 1'b0;
  int      restart_refreshes = 0;
  int      restarts_begun = 0;
  int      restarts_done = 0;
  int      restart_errors = 0;
  string   restart_failures [$];

  // clk_sdram edges, the edge at which stop is first seen high in a wind-down,
  // and the bank accesses still owed at the pins
  longint  sdram_edge = 0;
  longint  stop_seen_edge = -1;
  longint  access_due [4] = '{default: -1};
  int      late_activates = 0;
  int      late_refreshes = 0;
  int      stop_edge_commands = 0;
  int      cke_fall_longest = 0;
  int      wind_downs = 0;

  always @(posedge clk_sdram) sdram_edge++;

  // stop high in the second half of a cycle is taken at the next edge
  always @(negedge clk_sdram)
    if (restart_stage == RESTART_WIND_DOWN && stop_seen_edge < 0 && dut.controller.stop) stop_seen_edge = sdram_edge + 1;

  // From an sdram reset alone to the first core edge that refuses results,
  // in core cycles, for resets asserted on a core edge and for all of them.
  // accepting low at a falling core edge refuses the results of the next.
  bit      refuse_wait = 1'b0;
  bit      refuse_core_edge = 1'b0;
  realtime refuse_asserted;
  real     refuse_on_edge = 0.0;
  real     refuse_any = 0.0;

  always @(negedge clk_core)
    if (refuse_wait && !dut.accepting) begin
      real cycles;
      cycles = ($realtime + CORE_PERIOD / 2 - refuse_asserted) / CORE_PERIOD;
      if (cycles > refuse_any) refuse_any = cycles;
      if (refuse_core_edge && cycles > refuse_on_edge) refuse_on_edge = cycles;
      refuse_wait = 1'b0;
    end

  // a reset during a wind-down or while held begins nothing new, and one
  // during an initialization begins no second one
  function automatic void restart_begin();
    if (!refuse_wait && rst_core_n && dut.accepting) begin
      refuse_wait      = 1'b1;
      refuse_asserted  = $realtime;
      refuse_core_edge = clk_core_edge_time == $realtime;
    end
    if (!restart_open) restarts_begun++;
    restart_open = 1'b1;
    if (restart_stage == RESTART_NONE || restart_stage == RESTART_INIT) begin
      restart_in_init = restart_stage == RESTART_INIT;
      restart_stage   = RESTART_WIND_DOWN;
      stop_seen_edge  = -1;
      wind_downs++;
    end
  endfunction

  function automatic void restart_fail(string text);
    restart_failures.push_back($sformatf("%s at %0.3f us", text, $realtime / 1000.0));
    $display("- restart rule: %s", restart_failures[$]);
    restart_errors++;
  endfunction

  function automatic string restart_summary(int errors_before);
    return $sformatf("%0d commands broke the restart rule, first: %s", restart_errors - errors_before,
                     restart_failures[errors_before]);
  endfunction

  function automatic void restart_init_command(logic [2:0] command);
    if ($realtime - restart_rise < 100us) begin
      if (command == 3'b010 && sdram_addr[10] && !restart_closed)
        restart_closed = 1'b1;
      else
        restart_fail($sformatf("command %b %0.3f us after CKE was seen high, before the power-up wait", command,
                               ($realtime - restart_rise) / 1000.0));
    end else
      case (command)
        3'b010: if (sdram_addr[10]) restart_precharged = 1'b1;
                else restart_fail("PRECHARGE of one bank in the initialization");
        3'b001: if (restart_precharged) restart_refreshes++;
                else restart_fail("REFRESH before PRECHARGE ALL in the initialization");
        3'b000: begin
          if (!restart_precharged || restart_refreshes != INIT_REFRESHES || sdram_ba != 2'b00
              || sdram_addr != {6'b000000, 3'(CAS_LATENCY), 1'b0, 3'b010})
            restart_fail($sformatf("LOAD MODE %h after %0d refreshes, precharged %b", sdram_addr, restart_refreshes,
                                   restart_precharged));
          restart_open  = 1'b0;
          restart_stage = RESTART_NONE;
          restarts_done++;
        end
        default: restart_fail($sformatf("command %b before the mode register load", command));
      endcase
  endfunction

  function automatic void stop_edge_command(string name);
    stop_edge_commands++;
    $display("- %s decided at the clk_sdram edge that first saw stop, at the pins at %0.3f us", name,
             $realtime / 1000.0);
  endfunction

  // a command of the wind-down, launched at pin edge launch
  function automatic void restart_wind_down_command(logic [2:0] command, longint launch);
    bit   in_window;
    int   bank;
    bank      = int'(sdram_ba);
    in_window = stop_seen_edge < 0 || launch <= stop_seen_edge + 1;
    case (command)
      3'b011: begin
        if (!in_window || restart_in_init)
          restart_fail($sformatf("ACTIVE of bank %0d %0d edges after stop was seen", bank, launch - stop_seen_edge));
        else begin
          access_due[bank] = launch + T_RCD;
          late_activates++;
          if (launch == stop_seen_edge + 1) stop_edge_command("ACTIVE");
        end
      end
      3'b101, 3'b100: begin
        if (access_due[bank] != launch || !sdram_addr[10])
          restart_fail($sformatf("%s of bank %0d, auto precharge %b, not T_RCD after an ACTIVE", command[0] ? "READ"
                                 : "WRITE", bank, sdram_addr[10]));
        access_due[bank] = -1;
      end
      3'b001: begin
        if (!in_window)
          restart_fail($sformatf("REFRESH %0d edges after stop was seen", launch - stop_seen_edge));
        else if (!restart_in_init) begin
          late_refreshes++;
          if (launch == stop_seen_edge + 1) stop_edge_command("REFRESH");
        end
      end
      default: begin
        // an initialization cut by the reset goes on until stop is seen
        if (restart_in_init && in_window) restart_init_command(command);
        else restart_fail($sformatf("command %b in the wind-down", command));
      end
    endcase
  endfunction

  always @(posedge sdram_clk) begin
    logic [2:0] command;
    longint     launch;
    #4.0;
    launch  = sdram_edge;
    command = {sdram_ras_n, sdram_cas_n, sdram_we_n};

    // the slot given before the reset ends with the wind-down
    if (restart_stage == RESTART_WIND_DOWN && !sdram_cke) begin
      int stop_rise;
      for (int bank = 0; bank < 4; bank++)
        if (access_due[bank] >= 0) begin
          restart_fail($sformatf("CKE fell with bank %0d waiting for its access", bank));
          access_due[bank] = -1;
        end
      stop_rise = stop_seen_edge < 0 ? -1 : int'(launch - (stop_seen_edge - 1));
      if (stop_rise > cke_fall_longest) cke_fall_longest = stop_rise;
      if (stop_rise < 0)
        restart_fail("CKE fell before the controller saw stop");
      else if (stop_rise > CKE_FALL_LIMIT)
        restart_fail($sformatf("CKE fell %0d edges after stop rose, %0d allowed", stop_rise, CKE_FALL_LIMIT));
      restart_stage = RESTART_HELD;
    end
    if (restart_stage == RESTART_HELD && sdram_cke) begin
      restart_stage      = RESTART_INIT;
      restart_rise       = $realtime;
      restart_closed     = 1'b0;
      restart_precharged = 1'b0;
      restart_refreshes  = 0;
    end

    // accesses owed by ACTIVEs given before a reset
    if (restart_stage != RESTART_WIND_DOWN && sdram_cke && !sdram_cs_n) begin
      if (command == 3'b011) access_due[sdram_ba] = launch + T_RCD;
      if (command inside {3'b101, 3'b100}) access_due[sdram_ba] = -1;
    end

    if (restart_open && sdram_cke && !sdram_cs_n && command != 3'b111)
      case (restart_stage)
        RESTART_WIND_DOWN: restart_wind_down_command(command, launch);
        RESTART_INIT:      restart_init_command(command);
        default:           restart_fail($sformatf("command %b while held", command));
      endcase
  end

  // Nothing on the pins may change between clk_sdram edges.
  int      pin_races = 0;
  string   pin_race_first = "";

  always @(pin_command or sdram_cke or sdram_dqm)
    if ($realtime != sdram_edge_time && $realtime > 0) begin
      if (pin_races == 0) pin_race_first = $sformatf("pins changed %0.3f ns after a clk_sdram edge at %0.3f us",
                                                     $realtime - sdram_edge_time, $realtime / 1000.0);
      pin_races++;
    end

  // checks
  int    passed = 0;
  int    failed = 0;
  string failures [$];

  function automatic void check(string name, bit condition, string message);
    if (condition) begin
      passed++;
      $display("pass  %-18s %s", name, message);
    end else begin
      failed++;
      failures.push_back(name);
      $display("FAIL  %-18s %s", name, message);
    end
  endfunction

  // register bus, driven and sampled between core edges
  task automatic reg_write(input logic [7:0] offset, input logic [31:0] data);
    @(negedge clk_core);
    bus_valid = 1'b1;
    bus_write = 1'b1;
    bus_addr  = {8'h03, offset};
    bus_wdata = data;
    @(negedge clk_core);
    bus_valid = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] data);
    @(negedge clk_core);
    bus_valid = 1'b1;
    bus_write = 1'b0;
    bus_addr  = {8'h03, offset};
    @(negedge clk_core);
    bus_valid = 1'b0;
    if (!bus_rvalid) $fatal(1, "no read response");
    data = bus_rdata;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // host access through the window, returns the core cycles it took
  task automatic host_access(input bit write, input logic [23:0] word, input logic [31:0] data,
                             output logic [31:0] value, output int cycles, output bit refused);
    logic [31:0] status;
    int          start;
    reg_write(REG_SDR_ADDR, 32'(word));
    if (write) reg_write(REG_SDR_WDATA, data);
    start = int'(cycle_count);
    reg_write(REG_SDR_CMD, write ? 32'd2 : 32'd1);
    reg_read(REG_SDR_CMD, status);
    refused = status[2];
    while (status[0] && int'(cycle_count) - start < 15000) reg_read(REG_SDR_CMD, status);
    cycles = int'(cycle_count) - start;
    value = '0;
    if (!write) reg_read(REG_SDR_RDATA, value);
  endtask

  task automatic wait_ready(input realtime limit);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    status = '0;
    while (!status[1] && $realtime - start < limit) begin
      wait_core(50);
      reg_read(REG_SDR_CMD, status);
    end
  endtask

  // traffic: port keys on every pipe at the line rate of minimum frames, and
  // replay keys into free pipe slots as the test-source merge does
  bit      traffic_on = 1'b0;
  int      stagger = 0;
  int      port_seq [4];
  longint  port_due [4];
  longint  port_phase [4];
  bit      port_now [4];
  int      replay_pipe = 0;
  int      core_cycle = 0;
  int      offered_capture = 0;
  int      offered_replay = 0;
  bit      capture_on = 1'b0;

  typedef struct {
    int      due;
    result_t result;
  } flight_t;

  flight_t in_flight [4][$];
  logic [RECORD_BITS-1:0] expected_record [longint];
  key_t    replay_keys [$];
  int      replay_seen = 0;
  int      replay_spacing_min = 1 << 30;
  int      replay_last = -1;
  int      replay_first = -1;
  int      replay_early = 0;
  int      replay_late_max = 0;
  int      replay_waited = 0;
  bit      replay_hold = 1'b0;
  int      replay_key_errors = 0;
  string   replay_key_error = "";
  int      rate_setting = 20;

  function automatic longint record_key(logic [2:0] source, logic [31:0] seq);
    return (longint'(source) << 32) | longint'(seq);
  endfunction

  function automatic logic [RECORD_BITS-1:0] make_record(result_t result, logic [31:0] cycle);
    return {result.seq, cycle, result.hash, result.group, result.member, result.port, result.source,
            result.ipv6, result.reason, result.epoch, result.ecc_corrected, 7'b0};
  endfunction

  function automatic result_t replay_result(key_t key);
    result_t result;
    result        = '0;
    result.seq    = key.seq;
    result.tag    = key.tag;
    result.source = SRC_REPLAY;
    result.ipv6   = key.ipv6;
    result.hash   = key.dst[127:96] ^ key.src[127:96];
    result.group  = key.dst[103:96];
    result.member = key.sport[5:0];
    result.port   = key.dport[1:0];
    result.reason = REASON_NONE;
    result.stamp  = cycle_count[7:0];
    return result;
  endfunction

  function automatic int grid_rate();
    return dut.replay_rate < 16'd2 ? 2 : int'(dut.replay_rate);
  endfunction

  // The replay schedule as specified, kept apart from the reader: key 0 is
  // due from the start, a key falls due in cycle t0 + m * RPL_RATE after key 0
  // was taken in cycle t0, and a due that finds a key still waiting is
  // dropped. The reader must offer a key exactly when one is due, whole and
  // the controller is ready.
  bit     schedule_due = 1'b0;
  bit     schedule_on = 1'b0;
  int     schedule_next = 0;
  int     schedule_dropped = 0;
  longint schedule_cycles = 0;
  int     schedule_errors = 0;
  string  schedule_error = "";

  always @(posedge clk_core) begin
    bit want;
    bit taken;
    if (!rst_core_n) begin
      schedule_due = 1'b0;
      schedule_on  = 1'b0;
    end else if (dut.reader.start) begin
      schedule_due = 1'b1;
      schedule_on  = 1'b0;
    end else if (dut.reader.running) begin
      want  = dut.accepting && dut.reader.complete && schedule_due;
      taken = replay_valid && replay_ready;
      schedule_cycles++;
      if (replay_valid !== want) begin
        schedule_errors++;
        if (schedule_error == "")
          schedule_error = $sformatf("cycle %0d, key %0d: replay_valid %b where the schedule gives %b", core_cycle,
                                     dut.reader.issued, replay_valid, want);
      end
      if (taken && !schedule_on) begin
        schedule_on   = 1'b1;
        schedule_next = core_cycle + grid_rate();
      end
      if (schedule_on && core_cycle + 1 == schedule_next) begin
        if (schedule_due && !taken) schedule_dropped++;
        schedule_due  = 1'b1;
        schedule_next = schedule_next + grid_rate();
      end else begin
        schedule_due = schedule_due && !taken;
      end
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) port_now[pipe] = traffic_on && port_due[pipe] == longint'(core_cycle);
    replay_ready = !port_now[replay_pipe] && !replay_hold;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int pipe = 0; pipe < 4; pipe++) in_flight[pipe].delete();
      replay_pipe <= 0;
      res_valid   <= '0;
    end else begin
      // port keys enter
      for (int pipe = 0; pipe < 4; pipe++)
        if (port_now[pipe]) begin
          flight_t entry;
          entry.due                  = core_cycle + LATENCY;
          entry.result               = '0;
          entry.result.seq           = port_seq[pipe];
          entry.result.source        = 3'(pipe);
          entry.result.ipv6          = 1'($urandom);
          entry.result.epoch         = 1'($urandom);
          entry.result.stamp         = 8'(core_cycle);
          entry.result.reason        = 3'($urandom_range(0, 3));
          entry.result.ecc_corrected = 1'($urandom);
          entry.result.group         = 8'($urandom);
          entry.result.member        = 6'($urandom);
          entry.result.slot          = 11'($urandom);
          entry.result.port          = 2'($urandom);
          entry.result.hash          = $urandom;
          in_flight[pipe].push_back(entry);
          port_seq[pipe]++;
          // 64-byte frames every 33.6 core cycles
          port_phase[pipe] += 3;
          port_due[pipe]   += 33 + (port_phase[pipe] >= 5 ? 1 : 0);
          if (port_phase[pipe] >= 5) port_phase[pipe] -= 5;
        end

      // replay keys enter
      if (replay_valid && replay_ready) begin
        flight_t entry;
        int      index;
        index = int'(replay_key.tag);
        if (index >= replay_keys.size()) begin
          replay_key_errors++;
          if (replay_key_error == "") replay_key_error = $sformatf("key index %0d out of range", index);
        end else begin
          key_t want;
          want        = replay_keys[index];
          want.source = SRC_REPLAY;
          want.tag    = 32'(index);
          if (replay_key !== want || index != replay_seen) begin
            replay_key_errors++;
            if (replay_key_error == "")
              replay_key_error = $sformatf("key %0d (expected %0d) differs from the stored key", index, replay_seen);
          end
        end
        if (replay_last >= 0 && core_cycle - replay_last < replay_spacing_min)
          replay_spacing_min = core_cycle - replay_last;
        replay_last = core_cycle;

        // without a dropped tick, key k is due k * RPL_RATE cycles after key 0
        if (replay_seen == 0) replay_first = core_cycle;
        if (core_cycle < replay_first + replay_seen * grid_rate()) replay_early++;
        if (core_cycle - replay_first - replay_seen * grid_rate() > replay_late_max)
          replay_late_max = core_cycle - replay_first - replay_seen * grid_rate();
        if (core_cycle > replay_first + replay_seen * grid_rate()) replay_waited++;
        replay_seen++;
        entry.due    = core_cycle + LATENCY;
        entry.result = replay_result(replay_key);
        in_flight[replay_pipe].push_back(entry);
        replay_pipe <= (replay_pipe + 1) % 4;
      end

      // results leave
      for (int pipe = 0; pipe < 4; pipe++) begin
        res_valid[pipe] <= 1'b0;
        if (in_flight[pipe].size() > 0 && in_flight[pipe][0].due == core_cycle + 1) begin
          flight_t entry;
          entry = in_flight[pipe].pop_front();
          res_valid[pipe] <= 1'b1;
          res[pipe]       <= entry.result;
          if (entry.result.source == SRC_REPLAY) begin
            offered_replay++;
          end else if (capture_on) begin
            offered_capture++;
            expected_record[record_key(entry.result.source, entry.result.seq)] = make_record(entry.result, cycle_count + 1);
          end
        end
      end
    end
    core_cycle  <= core_cycle + 1;
    cycle_count <= cycle_count + 1;
  end

  task automatic start_ports();
    for (int pipe = 0; pipe < 4; pipe++) begin
      port_due[pipe]   = longint'(core_cycle + 4 + stagger * pipe * 7);
      port_phase[pipe] = 0;
    end
    traffic_on = 1'b1;
  endtask

  task automatic stop_ports();
    traffic_on = 1'b0;
    wait_core(LATENCY + 8);
  endtask

  // keys loaded straight into the device
  function automatic key_t random_key(int index);
    key_t key;
    key          = '0;
    key.ipv6     = 1'($urandom);
    key.dst      = key.ipv6 ? {$urandom, $urandom, 64'h0} : {$urandom, 96'h0};
    key.src      = key.ipv6 ? {$urandom, $urandom, 64'h0} : {$urandom, 96'h0};
    key.proto    = $urandom_range(0, 1) ? 8'd6 : 8'd17;
    key.sport    = 16'($urandom);
    key.dport    = 16'($urandom);
    key.source   = 3'($urandom);
    key.seq      = 32'(index) ^ 32'h5A000000;
    key.tag      = $urandom;
    return key;
  endfunction

  function automatic void load_keys(int count);
    replay_keys.delete();
    for (int index = 0; index < count; index++) begin
      key_t key;
      key = random_key(index);
      replay_keys.push_back(key);
      for (int word = 0; word < 12; word++)
        device.backdoor_write({KEY_BASE + UNIT_BITS'(3 * index + word / 4), 2'(word % 4)}, key[383 - 32*word -: 32]);
    end
  endfunction

  function automatic logic [RECORD_BITS-1:0] stored_unit(logic [UNIT_BITS-1:0] unit);
    logic [RECORD_BITS-1:0] value;
    for (int beat = 0; beat < 4; beat++) value[127 - 32*beat -: 32] = device.backdoor_read({unit, 2'(beat)});
    return value;
  endfunction

  localparam logic [RECORD_BITS-1:0] UNTOUCHED = {4{32'hC0FFEE00}};

  function automatic void mark_results(int count);
    for (int index = 0; index < count; index++)
      for (int beat = 0; beat < 4; beat++)
        device.backdoor_write({RESULT_BASE + UNIT_BITS'(index), 2'(beat)}, 32'hC0FFEE00);
  endfunction

  // every counted record is in the ring, correct and once; returns the
  // number found
  function automatic int check_ring(int count, output string message);
    int   found = 0;
    int   wrong = 0;
    bit   seen [longint];
    message = "";
    for (int index = 0; index < count; index++) begin
      logic [RECORD_BITS-1:0] value;
      longint                 key;
      value = stored_unit(CAPTURE_BASE + UNIT_BITS'(index));
      key   = record_key(value[15:13], value[127:96]);
      if (!expected_record.exists(key) || expected_record[key] != value || seen.exists(key)) begin
        wrong++;
        if (message == "") message = $sformatf("record %0d reads %h", index, value);
      end else begin
        seen[key] = 1'b1;
        found++;
      end
    end
    if (message == "") message = $sformatf("%0d records in the ring, all correct", found);
    return wrong;
  endfunction

  // replay results: written ones are correct, the rest untouched
  function automatic void check_results(int count, output int written, output int wrong, output string message);
    written = 0;
    wrong   = 0;
    message = "";
    for (int index = 0; index < count; index++) begin
      logic [RECORD_BITS-1:0] value;
      logic [RECORD_BITS-1:0] want;
      key_t                   key;
      value    = stored_unit(RESULT_BASE + UNIT_BITS'(index));
      key      = replay_keys[index];
      key.tag  = 32'(index);
      want     = make_record(replay_result(key), value[95:64]);
      if (value == UNTOUCHED) continue;
      if (value[127:96] == want[127:96] && value[63:0] == want[63:0]) begin
        written++;
      end else begin
        wrong++;
        if (message == "") message = $sformatf("result %0d reads %h, expected %h", index, value, want);
      end
    end
  endfunction

  // reset pulses as the clock and reset control makes them: asserted at any
  // time, held 16 core cycles, released on the domain's own edge
  task automatic pulse_sdram_reset();
    #($urandom_range(0, 9999) / 1000.0);
    rst_sdram_n = 1'b0;
    restart_begin();
    wait_core(16);
    @(posedge clk_sdram);
    @(posedge clk_sdram);
    rst_sdram_n <= 1'b1;
  endtask

  task automatic pulse_core_reset();
    #($urandom_range(0, 9999) / 1000.0);
    rst_core_n = 1'b0;
    restart_begin();
    wait_core(16);
    @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  // a run cut by a fault ends the wait, and the checks after it fail
  task automatic wait_replay(int count);
    realtime start;
    start = $realtime;
    while (replay_seen < count && $realtime - start < 5ms) wait_core(10);
  endtask

  // bandwidth over one window
  typedef struct {
    realtime time_ns;
    int      reads;
    int      writes;
    int      records;
    int      keys;
    int      results;
  } sample_t;

  function automatic sample_t take_sample(int records);
    sample_t sample;
    sample.time_ns = $realtime;
    sample.reads   = device.read_bursts;
    sample.writes  = device.write_bursts;
    sample.records = records;
    sample.keys    = replay_seen;
    sample.results = offered_replay;
    return sample;
  endfunction

  // phases
  task automatic boot_phase();
    logic [31:0] value;
    #(100.0);
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge clk_sdram);
    rst_sdram_n <= 1'b1;
    wait_core(4);
    reg_read(REG_RPL_RATE, value);
    check("reset_values", value == 32'd20, $sformatf("RPL_RATE reads %0d after reset", value));
    reg_read(REG_SDR_CMD, value);
    check("reset_values", value[1:0] == 2'b00, $sformatf("SDR_STATUS reads %h while the sdram initializes", value));
    wait_ready(150us);
    reg_read(REG_SDR_CMD, value);
    check("init", value[1], $sformatf("controller ready after %0.1f us", $realtime / 1000.0));
  endtask

  task automatic host_phase();
    logic [31:0] value;
    logic [31:0] words [8];
    int          cycles;
    bit          refused;
    int          errors = 0;
    logic [23:0] base = 24'hDFF000;

    // single words written and read back, one beat of a burst each
    for (int word = 0; word < 8; word++) begin
      words[word] = $urandom;
      host_access(1'b1, base + 24'(word), words[word], value, cycles, refused);
      if (refused) errors++;
    end
    for (int word = 0; word < 8; word++) begin
      host_access(1'b0, base + 24'(word), '0, value, cycles, refused);
      if (value != words[word] || device.backdoor_read(base + 24'(word)) != words[word] || refused) errors++;
    end
    check("host_access", errors == 0, $sformatf("8 words written and read back, %0d errors", errors));

    // address steps on after each access
    reg_write(REG_SDR_ADDR, 32'(base));
    reg_write(REG_SDR_CMD, 32'd1);
    wait_core(100);
    reg_read(REG_SDR_ADDR, value);
    check("host_access", value == 32'(base) + 1, $sformatf("SDR_ADDR steps to %h after a read", value));

    // a command while busy is refused
    reg_write(REG_SDR_CMD, 32'd1);
    reg_write(REG_SDR_CMD, 32'd1);
    reg_read(REG_SDR_CMD, value);
    check("host_access", value[2] == 1'b1, $sformatf("second command while busy refused, status %h", value));
    wait_core(100);

    // keys written through the window arrive as stored records
    begin
      key_t key;
      int   mismatches = 0;
      key = random_key(7);
      for (int word = 0; word < 12; word++)
        host_access(1'b1, {KEY_BASE + UNIT_BITS'(word / 4) + 22'h17FFF0, 2'(word % 4)}, key[383 - 32*word -: 32],
                    value, cycles, refused);
      for (int word = 0; word < 12; word++)
        if (device.backdoor_read({KEY_BASE + UNIT_BITS'(word / 4) + 22'h17FFF0, 2'(word % 4)}) != key[383 - 32*word -: 32])
          mismatches++;
      check("host_access", mismatches == 0, $sformatf("one key written word by word, %0d words differ", mismatches));
    end
  endtask

  // The mean rate of a run of n keys: key n-1 is due (n-1) * RPL_RATE cycles
  // after key 0, never leaves earlier and leaves at most one cycle later,
  // because only a port key in its pipe holds a whole key back, and port keys
  // in one pipe are at least 33 cycles apart.
  task automatic check_replay_rate(int count);
    longint span;
    longint excess;
    span   = longint'(replay_last - replay_first);
    excess = span - longint'(count - 1) * grid_rate();
    $display("replay rate: %0d keys in %0d core cycles from the first to the last, %0.6f M keys/s, %0d cycles over the schedule, %0d keys taken after their due, smallest spacing %0d",
             count, span, real'(count - 1) / (real'(span) * CORE_PERIOD) * 1.0e3, excess, replay_waited,
             replay_spacing_min);
    check("replay_rate", replay_seen == count && replay_early == 0 && excess >= 0 && excess <= 1 && replay_late_max <= 1,
          $sformatf("%0d keys, last %0d cycles after the first against %0d at RPL_RATE %0d, %0d early, latest %0d cycles after its due",
                    replay_seen, span, longint'(count - 1) * grid_rate(), grid_rate(), replay_early, replay_late_max));
  endtask

  task automatic traffic_phase();
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] overflow;
    logic [31:0] lost;
    sample_t     first;
    sample_t     last;
    int          host_cycles_max = 0;
    int          host_cycles_sum = 0;
    int          host_errors = 0;
    int          host_count = 0;
    int          barrier_errors = 0;
    string       message;
    int          wrong;
    int          written;
    realtime     window;
    real         records_rate;
    real         keys_rate;

    load_keys(keys);
    mark_results(keys);
    expected_record.delete();
    offered_capture    = 0;
    offered_replay     = 0;
    replay_seen        = 0;
    replay_last        = -1;
    replay_early       = 0;
    replay_late_max    = 0;
    replay_waited      = 0;
    replay_spacing_min = 1 << 30;

    reg_write(REG_CAP_CONTROL, 32'h3);
    capture_on = 1'b1;
    start_ports();
    reg_write(REG_RPL_RATE, 32'(rate_setting));
    reg_write(REG_RPL_COUNT, 32'(keys));
    reg_write(REG_RPL_CONTROL, 32'h1);
    wait_core(400);
    reg_read(REG_CAP_COUNT, value);
    first = take_sample(int'(value));

    // host accesses under load, and a read of the newest record as a barrier
    while (replay_seen < keys - 20) begin
      logic [31:0] data;
      logic [31:0] read_back;
      int          cycles;
      bit          refused;
      logic [23:0] word;
      word = 24'hDFE000 + 24'(host_count % 256);
      data = $urandom;
      host_access(1'b1, word, data, read_back, cycles, refused);
      if (cycles > host_cycles_max) host_cycles_max = cycles;
      host_cycles_sum += cycles;
      host_access(1'b0, word, '0, read_back, cycles, refused);
      if (cycles > host_cycles_max) host_cycles_max = cycles;
      host_cycles_sum += cycles;
      if (read_back != data || refused) host_errors++;
      host_count += 2;

      reg_read(REG_CAP_WRPTR, value);
      if (value != 0) begin
        logic [23:0] newest;
        newest = {CAPTURE_BASE + UNIT_BITS'(value - 1), 2'd0};
        host_access(1'b0, newest, '0, read_back, cycles, refused);
        if (read_back != device.backdoor_read(newest) || read_back == 32'h0) barrier_errors++;
      end
      wait_core(200);
    end
    reg_read(REG_CAP_COUNT, value);
    last = take_sample(int'(value));

    while (replay_seen < keys) wait_core(10);
    stop_ports();
    capture_on = 1'b0;
    reg_write(REG_CAP_CONTROL, 32'h0);
    wait_core(100);

    // a host read orders itself after every record taken before it
    begin
      logic [31:0] ignored;
      int          cycles;
      bit          refused;
      host_access(1'b0, 24'h0, '0, ignored, cycles, refused);
    end

    reg_read(REG_CAP_COUNT, count);
    reg_read(REG_CAP_OVERFLOW, overflow);
    reg_read(REG_RPL_LOST, lost);
    check("capture", overflow == 0 && count == 32'(offered_capture),
          $sformatf("%0d records offered, CAP_COUNT %0d, CAP_OVERFLOW %0d", offered_capture, count, overflow));
    wrong = check_ring(int'(count), message);
    check("capture", wrong == 0, message);
    reg_read(REG_CAP_WRPTR, value);
    check("capture", value == count, $sformatf("CAP_WRPTR %0d", value));

    check("replay_keys", replay_key_errors == 0 && replay_seen == keys,
          replay_key_errors == 0 ? $sformatf("%0d keys offered in order with index tags", replay_seen) : replay_key_error);
    check_replay_rate(keys);
    reg_read(REG_RPL_DONE, value);
    check("replay_keys", value == 32'(keys), $sformatf("RPL_DONE %0d", value));
    reg_read(REG_RPL_STATUS, value);
    check("replay_keys", value[2:0] == 3'b000, $sformatf("RPL_STATUS %h at the end, rate never missed", value));
    check_results(keys, written, wrong, message);
    check("replay_results", lost == 0 && written == keys && wrong == 0,
          wrong != 0 ? message : $sformatf("%0d results in their slots, RPL_LOST %0d", written, lost));

    check("host_under_load", host_errors == 0,
          $sformatf("%0d accesses, %0d errors, mean %0.1f and worst %0d core cycles each", host_count, host_errors,
                    real'(host_cycles_sum) / host_count, host_cycles_max));
    check("host_ordering", barrier_errors == 0,
          $sformatf("newest record read through the window %0d times, %0d stale", host_count / 2, barrier_errors));

    // achieved rates over the window with every flow running
    window       = last.time_ns - first.time_ns;
    records_rate = real'(last.records - first.records) / window * 1.0e3;
    keys_rate    = real'(last.keys - first.keys) / window * 1.0e3;
    $display("bandwidth window %0.1f us: capture %0.3f Mrecords/s %0.1f MB/s, replay keys %0.3f M/s %0.1f MB/s, results %0.1f MB/s",
             window / 1000.0, records_rate, records_rate * 16, keys_rate, keys_rate * 48,
             real'(last.results - first.results) / window * 1.0e3 * 16);
    $display("bandwidth sdram %0.1f MB/s of 400, %0d bursts of 16 bytes, data bus busy %0.1f%%",
             real'((last.reads - first.reads) + (last.writes - first.writes)) * 16 / window * 1.0e3,
             (last.reads - first.reads) + (last.writes - first.writes),
             real'((last.reads - first.reads) + (last.writes - first.writes)) * 4 * SDRAM_PERIOD / window * 100);
    check("bandwidth", records_rate >= 5.9 && keys_rate >= 2.45,
          $sformatf("capture %0.2f M/s (5.95 needed), replay %0.3f M/s (2.5 set)", records_rate, keys_rate));
  endtask

  task automatic reset_sdram_phase();
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] overflow;
    logic [31:0] lost;
    int          written;
    int          wrong;
    int          init_before;
    string       message;
    int          replay_keys_count;

    replay_keys_count = 600;
    load_keys(replay_keys_count);
    mark_results(replay_keys_count);
    expected_record.delete();
    offered_capture = 0;
    offered_replay  = 0;
    replay_seen     = 0;
    replay_last     = -1;
    init_before     = device.initializations;

    reg_write(REG_CAP_CONTROL, 32'h3);
    capture_on = 1'b1;
    start_ports();
    reg_write(REG_RPL_COUNT, 32'(replay_keys_count));
    reg_write(REG_RPL_CONTROL, 32'h1);
    wait_core(2500);

    pulse_sdram_reset();

    // first core cycle after the release: a command is refused
    @(posedge clk_core);
    reg_write(REG_SDR_CMD, 32'd1);
    reg_read(REG_SDR_CMD, value);
    check("first_access", value[2] == 1'b1 && value[0] == 1'b0,
          $sformatf("SDR_CMD right after the sdram reset refused, status %h", value));

    // a second reset during the power-up wait starts the initialization over
    wait_core(1500);
    pulse_sdram_reset();
    wait_ready(150us);
    begin
      logic [31:0] read_back;
      int          cycles;
      bit          refused;
      host_access(1'b1, 24'hDFF100, 32'h600DCAFE, read_back, cycles, refused);
      host_access(1'b0, 24'hDFF100, '0, read_back, cycles, refused);
      check("first_access", read_back == 32'h600DCAFE && !refused,
            $sformatf("first access once ready reads %h", read_back));
    end

    wait_replay(replay_keys_count);
    stop_ports();
    capture_on = 1'b0;
    reg_write(REG_CAP_CONTROL, 32'h0);
    begin
      logic [31:0] ignored;
      int          cycles;
      bit          refused;
      host_access(1'b0, 24'h0, '0, ignored, cycles, refused);
    end

    reg_read(REG_CAP_COUNT, count);
    reg_read(REG_CAP_OVERFLOW, overflow);
    reg_read(REG_RPL_LOST, lost);
    check("reset_sdram", device.initializations == init_before + 1,
          $sformatf("controller initialized once after two resets, %0d initializations", device.initializations));
    check("reset_sdram", count + overflow == 32'(offered_capture) && overflow != 0,
          $sformatf("%0d records offered, %0d written and %0d refused during the restart", offered_capture, count,
                    overflow));
    wrong = check_ring(int'(count), message);
    check("reset_sdram", wrong == 0, message);
    check_results(replay_keys_count, written, wrong, message);
    check("reset_sdram", wrong == 0 && written + int'(lost) == replay_keys_count && replay_key_errors == 0,
          wrong != 0 ? message : $sformatf("replay finished after the restart, %0d results written, %0d counted lost",
                                           written, lost));
    reg_read(REG_RPL_STATUS, value);
    check("reset_sdram", value[2:0] == 3'b100,
          $sformatf("RPL_STATUS %h, the dues of the restart dropped", value));
  endtask

  // Sdram resets asserted on a core edge, as the clock and reset control
  // asserts them, at a sweep of distances from the refresh counter's wrap.
  // The refresh is owed in the cycle after the wrap and issued in the next.
  localparam int RESETS_IDLE    = 10;
  localparam int RESETS_TRAFFIC = 8;

  task automatic wait_refresh_distance(int lead);
    int target;
    target = ((REFRESH_INTERVAL - 1 - lead) % REFRESH_INTERVAL + REFRESH_INTERVAL) % REFRESH_INTERVAL;
    while (!dut.ready) @(posedge clk_sdram);
    do @(posedge clk_sdram); while (dut.controller.refresh_count != 10'(target));
  endtask

  // Work in flight at each stop: queue writes and key units whose ACTIVE has
  // been given but which are not yet sure or in the key fifo, and a host
  // access taken. All of it must be finished by the time the controller
  // reports quiet, so nothing is cut or made again.
  longint queue_activates = 0;
  longint queue_sure = 0;
  longint key_activates = 0;
  longint key_returns = 0;
  int     flight_writes = 0;
  int     flight_host = 0;
  int     flight_units = 0;
  int     unfinished = 0;
  string  unfinished_first = "";
  bit     stop_before = 1'b0;
  bit     quiet_before = 1'b0;

  always @(negedge clk_sdram) begin
    if (dut.controller.activated && int'(dut.controller.activated_source) == 0) queue_activates++;
    if (dut.controller.activated && int'(dut.controller.activated_source) == 1) key_activates++;
    if (dut.controller.write_sure[2] && !dut.controller.write_sure_host) queue_sure++;
    if (dut.controller.key_write) key_returns++;

    if (dut.controller.stop && !stop_before && dut.controller.state == 3'd4) begin
      flight_writes += int'(queue_activates - queue_sure);
      flight_units  += int'(key_activates - key_returns);
      if (!dut.link_reset)
        flight_host += int'(dut.controller.host_busy
                            || (dut.controller.activated && int'(dut.controller.activated_source) == 2));
    end
    if (dut.controller.quiet && !quiet_before
        && (queue_activates != queue_sure || key_activates != key_returns
            || (!dut.link_reset && dut.controller.host_busy && !dut.controller.command_read))) begin
      if (unfinished == 0)
        unfinished_first = $sformatf("%0d queue writes, %0d key units and %0b host access unfinished at %0.3f us",
                                     queue_activates - queue_sure, key_activates - key_returns,
                                     dut.controller.host_busy, $realtime / 1000.0);
      unfinished++;
    end
    if (dut.command_reset) begin
      queue_sure  = queue_activates;
      key_returns = key_activates;
    end
    stop_before  = dut.controller.stop;
    quiet_before = dut.controller.quiet;
  end

  // Write bursts into the capture ring and the result region, counted at the
  // pins, so that a record written twice shows.
  logic [12:0] pin_row [4];
  int          unit_writes [longint];
  int          twice_written = 0;

  always @(posedge sdram_clk) begin
    #4.0;
    if (sdram_cke && !sdram_cs_n && !sdram_ras_n && sdram_cas_n && sdram_we_n) pin_row[sdram_ba] = sdram_addr;
    if (sdram_cke && !sdram_cs_n && sdram_ras_n && !sdram_cas_n && !sdram_we_n) begin
      longint unit;
      unit = longint'({pin_row[sdram_ba], sdram_addr[8:2], sdram_ba});
      if (unit < longint'(KEY_BASE) || unit >= longint'(RESULT_BASE)) begin
        if (unit_writes.exists(unit)) twice_written++;
        else unit_writes[unit] = 1;
      end
    end
  end

  function automatic void count_writes_from_now();
    unit_writes.delete();
    twice_written = 0;
  endfunction

  // sdram resets asserted on a core edge, as the reset control asserts them
  task automatic assert_sdram_reset_on_core_edge();
    @(posedge clk_core);
    rst_sdram_n = 1'b0;
    restart_begin();
  endtask

  // one result into the unit in the core cycle after the next core edge
  function automatic void inject_result(int pipe, logic [2:0] source, logic [31:0] seq, logic [31:0] tag);
    flight_t entry;
    entry.due           = core_cycle + 1;
    entry.result        = '0;
    entry.result.seq    = seq;
    entry.result.tag    = tag;
    entry.result.source = source;
    entry.result.hash   = seq ^ 32'hA5A5A5A5;
    entry.result.group  = 8'(seq);
    in_flight[pipe].push_back(entry);
  endfunction

  task automatic reset_refresh_phase();
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] wrptr;
    int          refused_first = 0;
    int          counted_first = 0;
    int          first_access_errors = 0;
    int          first_record_errors = 0;
    int          begun_before;
    int          done_before;
    int          errors_before;

    begun_before  = restarts_begun;
    done_before   = restarts_done;
    errors_before = restart_errors;
    expected_record.delete();
    offered_capture = 0;
    reg_write(REG_CAP_CONTROL, 32'h3);
    capture_on = 1'b1;

    for (int index = 0; index < RESETS_IDLE; index++) begin
      int          lead;
      logic [31:0] read_back;
      int          cycles;
      bit          refused;
      lead = index - 4;
      reg_read(REG_CAP_COUNT, count_before);
      reg_read(REG_CAP_OVERFLOW, overflow_before);
      reg_read(REG_RPL_LOST, lost_before);
      wait_refresh_distance(lead);
      assert_sdram_reset_on_core_edge();
      $display("- sdram reset at %0.3f us, %0d cycles before the refresh counter wraps (negative for after)",
               $realtime / 1000.0, lead);
      wait_core(15);

      // a port result, a replay result and a host command in the first core
      // cycle after the release
      @(negedge clk_core);
      inject_result(index % 4, 3'(index % 4), 32'hFEED0000 + 32'(index), '0);
      inject_result((index + 1) % 4, SRC_REPLAY, 32'hBEEF0000 + 32'(index), 32'(1000 + index));
      @(posedge clk_core);
      @(posedge clk_sdram);
      rst_sdram_n <= 1'b1;
      reg_write(REG_SDR_CMD, 32'd1);
      reg_read(REG_SDR_CMD, value);
      if (value[2:0] == 3'b100) refused_first++;
      wait_core(4);
      reg_read(REG_CAP_COUNT, count_after);
      reg_read(REG_CAP_OVERFLOW, overflow_after);
      reg_read(REG_RPL_LOST, lost_after);
      if (count_after == count_before && overflow_after == overflow_before + 1 && lost_after == lost_before + 1)
        counted_first++;

      // the first results and host access once the controller is ready
      while (!dut.accepting) @(posedge clk_core);
      @(negedge clk_core);
      reg_read(REG_CAP_WRPTR, wrptr);
      inject_result(index % 4, 3'(index % 4), 32'hCAFE0000 + 32'(index), '0);
      inject_result((index + 1) % 4, SRC_REPLAY, 32'hD00D0000 + 32'(index), 32'(2000 + index));
      host_access(1'b1, 24'hDFF200 + 24'(index), 32'h5EED0000 + 32'(index), read_back, cycles, refused);
      host_access(1'b0, 24'hDFF200 + 24'(index), '0, read_back, cycles, refused);
      if (read_back != 32'h5EED0000 + 32'(index) || refused) first_access_errors++;
      if (stored_unit(CAPTURE_BASE + UNIT_BITS'(wrptr))[127:96] != 32'hCAFE0000 + 32'(index)
          || stored_unit(RESULT_BASE + UNIT_BITS'(2000 + index))[127:96] != 32'hD00D0000 + 32'(index)
          || stored_unit(RESULT_BASE + UNIT_BITS'(1000 + index))[127:96] == 32'hBEEF0000 + 32'(index))
        first_record_errors++;
    end
    capture_on = 1'b0;
    reg_write(REG_CAP_CONTROL, 32'h0);

    check("reset_refresh", restart_errors == errors_before,
          restart_errors == errors_before ? $sformatf("%0d resets from %0d cycles before to 4 cycles after the refresh counter wraps, only NOP, INHIBIT or a PRECHARGE ALL until each initialization", RESETS_IDLE, RESETS_IDLE - 5)
                                          : restart_summary(errors_before));
    check("reset_refresh", restarts_done - done_before == RESETS_IDLE && restarts_begun - begun_before == RESETS_IDLE,
          $sformatf("%0d of %0d resets followed by a whole initialization", restarts_done - done_before, RESETS_IDLE));
    check("first_cycle", refused_first == RESETS_IDLE && counted_first == RESETS_IDLE,
          $sformatf("in the first core cycle after %0d resets, %0d host commands refused, %0d result pairs refused and counted",
                    RESETS_IDLE, refused_first, counted_first));
    check("first_ready", first_access_errors == 0 && first_record_errors == 0,
          $sformatf("first host access, record and replay result once ready, %0d and %0d wrong of %0d", first_access_errors,
                    first_record_errors, RESETS_IDLE));
  endtask

  // resets in mid-traffic, each cutting a host access
  task automatic reset_traffic_phase();
    logic [31:0] count;
    logic [31:0] overflow;
    logic [31:0] lost;
    int          written;
    int          wrong;
    int          host_errors = 0;
    int          begun_before;
    int          done_before;
    int          errors_before;
    string       message;
    int          replay_keys_count = 1500;

    begun_before  = restarts_begun;
    done_before   = restarts_done;
    errors_before = restart_errors;
    flight_writes = 0;
    flight_host   = 0;
    flight_units  = 0;
    unfinished    = 0;
    load_keys(replay_keys_count);
    mark_results(replay_keys_count);
    expected_record.delete();
    offered_capture = 0;
    offered_replay  = 0;
    replay_seen     = 0;
    replay_last     = -1;
    replay_key_errors = 0;

    reg_write(REG_CAP_CONTROL, 32'h3);
    capture_on = 1'b1;
    count_writes_from_now();
    start_ports();
    reg_write(REG_RPL_RATE, 32'd20);
    reg_write(REG_RPL_COUNT, 32'(replay_keys_count));
    reg_write(REG_RPL_CONTROL, 32'h1);
    wait_core(300);

    for (int index = 0; index < RESETS_TRAFFIC; index++) begin
      logic [31:0] status;
      logic [31:0] read_back;
      logic [23:0] word;
      logic [31:0] data;
      int          cycles;
      bit          refused;
      word = 24'hDFF400 + 24'(index);
      data = $urandom;

      // a write under way at the reset, or a read of a word written before
      if (index % 2 == 0) begin
        reg_write(REG_SDR_ADDR, 32'(word));
        reg_write(REG_SDR_WDATA, data);
      end else begin
        word = 24'hDFF400 + 24'(index - 1);
        host_access(1'b1, word, data, read_back, cycles, refused);
        reg_write(REG_SDR_ADDR, 32'(word));
      end
      // The reset comes while the access is in its slot, or while it waits
      // and a record write or a key fetch has just been given its ACTIVE, so
      // that stop finds the write before its last beat or the read before its
      // data is in the key fifo.
      wait_refresh_distance(index * 2 - 4);
      reg_write(REG_SDR_CMD, index % 2 == 0 ? 32'd2 : 32'd1);
      begin
        realtime start;
        start = $realtime;
        while ($realtime - start < 5us
               && (index % 4 < 2 ? !dut.controller.host_busy
                   : !(dut.controller.rw_stage[0] && int'(dut.controller.slot_source) == (index % 4 == 2 ? 0 : 1))))
          @(posedge clk_sdram);
      end
      assert_sdram_reset_on_core_edge();
      wait_core(16);
      @(posedge clk_sdram);
      rst_sdram_n <= 1'b1;

      // the access taken before the reset completes, and the word is read
      // back once the controller is ready
      status = 32'h1;
      begin
        realtime start;
        start = $realtime;
        while (status[0] && $realtime - start < 300us) reg_read(REG_SDR_CMD, status);
      end
      wait_ready(150us);
      if (index % 2 == 0) begin
        host_access(1'b0, word, '0, read_back, cycles, refused);
      end else begin
        reg_read(REG_SDR_RDATA, read_back);
        refused = status[2];
      end
      if (read_back != data || refused || device.backdoor_read(word) != data) host_errors++;
      wait_core(200 + 37 * index);
    end

    wait_replay(replay_keys_count);
    stop_ports();
    capture_on = 1'b0;
    reg_write(REG_CAP_CONTROL, 32'h0);
    begin
      logic [31:0] ignored;
      int          cycles;
      bit          refused;
      host_access(1'b0, 24'h0, '0, ignored, cycles, refused);
    end

    reg_read(REG_CAP_COUNT, count);
    reg_read(REG_CAP_OVERFLOW, overflow);
    reg_read(REG_RPL_LOST, lost);
    check("reset_traffic", restart_errors == errors_before && restarts_done - done_before == RESETS_TRAFFIC,
          restart_errors == errors_before ? $sformatf("%0d resets under traffic, %0d whole initializations after them",
                                                      RESETS_TRAFFIC, restarts_done - done_before)
                                          : restart_summary(errors_before));
    check("reset_traffic", host_errors == 0,
          $sformatf("%0d host accesses taken just before a reset, %0d wrong after it", RESETS_TRAFFIC, host_errors));
    check("reset_traffic", flight_writes != 0 && flight_host != 0 && flight_units != 0 && unfinished == 0,
          unfinished != 0 ? $sformatf("%0d stops with work unfinished at quiet, first: %s", unfinished, unfinished_first)
                          : $sformatf("in flight at the stops: %0d queue writes, %0d host accesses, %0d key units, all finished before the command reset",
                                      flight_writes, flight_host, flight_units));
    check("reset_traffic", count + overflow == 32'(offered_capture),
          $sformatf("%0d records offered, %0d written and %0d refused", offered_capture, count, overflow));
    wrong = check_ring(int'(count), message);
    check("reset_traffic", wrong == 0, message);
    check_results(replay_keys_count, written, wrong, message);
    check("reset_traffic", wrong == 0 && written + int'(lost) == replay_keys_count && replay_key_errors == 0
                           && replay_seen == replay_keys_count,
          wrong != 0 ? message : replay_key_errors != 0 ? replay_key_error
                   : $sformatf("%0d keys in order, %0d results written, %0d counted lost", replay_seen, written, lost));
    check("reset_traffic", twice_written == 0 && unit_writes.size() == int'(count) + written,
          $sformatf("%0d capture and result units written at the pins for %0d records and %0d results, %0d written twice",
                    unit_writes.size(), count, written, twice_written));
  endtask

  // keys due faster than the sdram can fetch them raise rate missed
  task automatic rate_limit_phase();
    logic [31:0] value;
    int          written;
    int          wrong;
    string       message;
    load_keys(400);
    mark_results(400);
    replay_seen = 0;
    replay_last = -1;
    reg_write(REG_RPL_RATE, 32'd2);
    reg_write(REG_RPL_COUNT, 32'd400);
    reg_write(REG_RPL_CONTROL, 32'h1);
    while (replay_seen < 400) wait_core(10);
    wait_core(LATENCY + 20);
    reg_read(REG_RPL_STATUS, value);
    check("rate_missed", value[2:0] == 3'b100, $sformatf("RPL_STATUS %h after a run at RPL_RATE 2", value));
    check_results(400, written, wrong, message);
    check("rate_missed", written == 400 && wrong == 0 && replay_key_errors == 0,
          wrong != 0 ? message : $sformatf("%0d results written", written));
    reg_write(REG_RPL_RATE, 32'd20);
  endtask

  // A stall of 75 cycles after key 60 holds key 61 past two more ticks. Both
  // are dropped, key 61 leaves as the stall ends and key 62 on the next tick
  // of the grid of key 0, as every later key does. No port runs here.
  task automatic replay_stall_phase();
    logic [31:0] value;
    int          dropped_before;
    int          close_keys = 0;
    int          off_grid = 0;
    int          previous = -1;
    bit          first = 1'b1;
    load_keys(200);
    mark_results(200);
    replay_seen = 0;
    replay_last = -1;
    dropped_before = schedule_dropped;
    reg_write(REG_RPL_RATE, 32'd20);
    reg_write(REG_RPL_COUNT, 32'd200);
    reg_write(REG_RPL_CONTROL, 32'h1);
    while (replay_seen < 61) @(posedge clk_core);
    replay_hold = 1'b1;
    wait_core(75);
    replay_hold = 1'b0;

    while (replay_seen < 200) begin
      @(negedge clk_core);
      if (replay_valid && replay_ready) begin
        if (!first && (core_cycle - replay_first) % 20 != 0) off_grid++;
        if (previous >= 0 && core_cycle - previous < 20) close_keys++;
        previous = core_cycle;
        first    = 1'b0;
      end
    end
    wait_core(LATENCY + 20);
    reg_read(REG_RPL_STATUS, value);
    check("replay_stall", value[2:0] == 3'b100 && schedule_dropped - dropped_before == 2 && close_keys == 1
                          && off_grid == 0 && replay_key_errors == 0,
          $sformatf("after a 75-cycle stall: RPL_STATUS %h, %0d ticks dropped, %0d key closer than RPL_RATE, %0d of keys 62 to 199 off the grid of key 0",
                    value, schedule_dropped - dropped_before, close_keys, off_grid));
  endtask

  // The whole ring is filled at the port rate and about 4,100 records more,
  // with replay of the whole key region beside it. The ring must then hold
  // the newest 2,097,152 records, the newest of all at CAP_WRPTR - 1, in
  // order of arrival from CAP_WRPTR on. A record can wait in its holding
  // register while records of up to three later cycles go ahead of it, so
  // the order allows 4 cycles.
  localparam int RING_RECORDS = 1 << 21;

  task automatic wrap_phase();
    logic [31:0]            value;
    logic [31:0]            count;
    logic [31:0]            overflow;
    logic [31:0]            lost;
    logic [31:0]            wrptr;
    logic [RECORD_BITS-1:0] record;
    logic [RECORD_BITS-1:0] key_unit;
    logic [RECORD_BITS-1:0] window_record;
    logic [31:0]            wrptr_stamp;
    logic [31:0]            newest_stamp;
    int                     wrong = 0;
    int                     unordered = 0;
    int                     window_errors = 0;
    int                     written;
    int                     result_errors;
    string                  message = "";
    string                  key_state;
    bit                     seen [longint];

    load_keys(keys);
    mark_results(keys);
    key_unit = stored_unit(KEY_BASE);
    expected_record.delete();
    offered_capture    = 0;
    offered_replay     = 0;
    replay_seen        = 0;
    replay_last        = -1;
    replay_early       = 0;
    replay_late_max    = 0;
    replay_waited      = 0;
    replay_spacing_min = 1 << 30;

    reg_write(REG_CAP_CONTROL, 32'h3);
    capture_on = 1'b1;
    start_ports();
    reg_write(REG_RPL_RATE, 32'd20);
    reg_write(REG_RPL_COUNT, 32'(keys));
    reg_write(REG_RPL_CONTROL, 32'h1);
    count = '0;
    do begin
      wait_core(count < 32'(RING_RECORDS) ? 20000 : 200);
      reg_read(REG_CAP_COUNT, count);
      if (count % 32'h40000 < 32'h0C00 && count < 32'(RING_RECORDS))
        $display("- %0.1f ms: %0d records captured, %0d replay keys", $realtime / 1.0e6, count, replay_seen);
    end while (count < 32'(RING_RECORDS + 4096));
    stop_ports();
    capture_on = 1'b0;
    reg_write(REG_CAP_CONTROL, 32'h0);
    begin
      logic [31:0] ignored;
      int          cycles;
      bit          refused;
      host_access(1'b0, 24'h0, '0, ignored, cycles, refused);
    end

    reg_read(REG_CAP_COUNT, count);
    reg_read(REG_CAP_OVERFLOW, overflow);
    reg_read(REG_CAP_WRPTR, wrptr);
    reg_read(REG_RPL_LOST, lost);
    check("wrap_count", overflow == 0 && count == 32'(offered_capture) && count > 32'(RING_RECORDS)
                        && wrptr == count - 32'(RING_RECORDS),
          $sformatf("%0d records offered, CAP_COUNT %0d, CAP_OVERFLOW %0d, CAP_WRPTR %0d after the wrap at %0d",
                    offered_capture, count, overflow, wrptr, RING_RECORDS));

    // every unit once, in order of arrival from the oldest at CAP_WRPTR
    newest_stamp = '0;
    for (int step = 0; step < RING_RECORDS; step++) begin
      int     unit;
      longint key;
      unit   = (int'(wrptr) + step) % RING_RECORDS;
      record = stored_unit(CAPTURE_BASE + UNIT_BITS'(unit));
      key    = record_key(record[15:13], record[127:96]);
      if (!expected_record.exists(key) || expected_record[key] != record || seen.exists(key)) begin
        wrong++;
        if (message == "") message = $sformatf("unit %0d reads %h", unit, record);
      end else begin
        seen[key] = 1'b1;
      end
      if (record[95:64] + 32'd4 < newest_stamp) unordered++;
      if (record[95:64] > newest_stamp) newest_stamp = record[95:64];
    end
    wrptr_stamp = stored_unit(CAPTURE_BASE + UNIT_BITS'(wrptr - 1))[95:64];
    check("wrap_ring", wrong == 0 && unordered == 0 && seen.size() == RING_RECORDS && wrptr_stamp + 32'd4 >= newest_stamp,
          wrong != 0 ? message : $sformatf("%0d units hold %0d distinct records in order of arrival from unit %0d, %0d out of order, newest in cycle %0d, unit %0d from cycle %0d",
                                           RING_RECORDS, seen.size(), wrptr, unordered, newest_stamp, wrptr - 1, wrptr_stamp));

    // the wrap point through the host window: the last two units and the first two
    for (int word = 0; word < 16; word++) begin
      logic [23:0] address;
      logic [31:0] read_back;
      int          cycles;
      bit          refused;
      address = word < 8 ? 24'h7FFFF8 + 24'(word) : 24'(word - 8);
      host_access(1'b0, address, '0, read_back, cycles, refused);
      window_record[127 - 32 * (word % 4) -: 32] = read_back;
      if (refused || read_back != device.backdoor_read(address)) window_errors++;
      if (word % 4 == 3) begin
        longint key;
        key = record_key(window_record[15:13], window_record[127:96]);
        if (!expected_record.exists(key) || expected_record[key] != window_record) window_errors++;
        $display("- unit %06h through the window: seq %0d of source %0d, arrived in cycle %0d", address[23:2],
                 window_record[127:96], window_record[15:13], window_record[95:64]);
      end
    end
    key_state = stored_unit(KEY_BASE) == key_unit ? "unchanged" : "written";
    check("wrap_window", window_errors == 0 && key_state == "unchanged",
          $sformatf("units 1FFFFE, 1FFFFF, 000000 and 000001 read through SDR_ADDR, %0d wrong, key unit 200000 %s",
                    window_errors, key_state));

    check_replay_rate(keys);
    check_results(keys, written, result_errors, message);
    check("wrap_replay", lost == 0 && written == keys && result_errors == 0 && replay_key_errors == 0,
          result_errors != 0 ? message : $sformatf("%0d keys in order, %0d results in their slots, RPL_LOST %0d",
                                                   replay_seen, written, lost));
  endtask

  // Sdram resets asserted on the core edge after an ACTIVE reaches the pins,
  // before its access with auto precharge, with capture and replay running.
  // The ACTIVE edge in the first half of a core cycle puts the reset in the
  // second sdram cycle after it, in the second half in the first cycle.
  localparam int RESETS_OPEN_BANK = 4;

  function automatic string open_bank_text(int errors, realtime longest, string first);
    if (errors == 0)
      return $sformatf("every bank closed within 100 us of its ACTIVE, longest %0.3f us", longest / 1000.0);
    if (longest > 100us && first == "")
      return $sformatf("%0d banks open past 100 us, longest ACTIVE to precharge %0.3f us", errors, longest / 1000.0);
    if (longest > 100us)
      return $sformatf("%0d banks open past 100 us, longest ACTIVE to precharge %0.3f us, first: %s", errors,
                       longest / 1000.0, first);
    return $sformatf("%0d banks open past 100 us and not yet precharged, first: %s", errors, first);
  endfunction

  task automatic wait_active_on_pins(bit early, output realtime pin_edge);
    do @(negedge clk_sdram);
    while (!(!sdram_cs_n && !sdram_ras_n && sdram_cas_n && sdram_we_n && clk_core == early));
    pin_edge = $realtime - SDRAM_PERIOD / 2;
  endtask

  // plant 10: a lone ACTIVE forced on the pins of an idle unit
  task automatic open_bank_plant();
    wait_core(200);
    do @(negedge clk_sdram);
    while (!(!sdram_cs_n && !sdram_ras_n && !sdram_cas_n && sdram_we_n));
    repeat (10) @(negedge clk_sdram);
    force sdram_cs_n = 1'b0;
    force sdram_ras_n = 1'b0;
    force sdram_ba = 2'd3;
    force sdram_addr = 13'h0123;
    @(negedge clk_sdram);
    release sdram_cs_n;
    release sdram_ras_n;
    release sdram_ba;
    release sdram_addr;
    #(110us);
  endtask

  // capture and a replay run under way, and their records, keys and results
  // checked once drained
  task automatic open_bank_traffic(int count);
    load_keys(count);
    mark_results(count);
    expected_record.delete();
    offered_capture = 0;
    offered_replay  = 0;
    replay_seen     = 0;
    replay_last     = -1;
    replay_key_errors = 0;
    count_writes_from_now();

    reg_write(REG_CAP_CONTROL, 32'h3);
    capture_on = 1'b1;
    start_ports();
    reg_write(REG_RPL_RATE, 32'd20);
    reg_write(REG_RPL_COUNT, 32'(count));
    reg_write(REG_RPL_CONTROL, 32'h1);
    wait_core(300);
  endtask

  task automatic open_bank_drain(string name, int count);
    logic [31:0] records;
    logic [31:0] overflow;
    logic [31:0] lost;
    int          written;
    int          wrong;
    string       message;

    wait_replay(count);
    stop_ports();
    capture_on = 1'b0;
    reg_write(REG_CAP_CONTROL, 32'h0);
    begin
      logic [31:0] ignored;
      int          cycles;
      bit          refused;
      host_access(1'b0, 24'h0, '0, ignored, cycles, refused);
    end
    wait_core(100);

    reg_read(REG_CAP_COUNT, records);
    reg_read(REG_CAP_OVERFLOW, overflow);
    reg_read(REG_RPL_LOST, lost);
    check(name, records + overflow == 32'(offered_capture),
          $sformatf("%0d records offered, %0d written and %0d refused", offered_capture, records, overflow));
    wrong = check_ring(int'(records), message);
    check(name, wrong == 0, message);
    check_results(count, written, wrong, message);
    check(name, wrong == 0 && written + int'(lost) == count && replay_key_errors == 0,
          wrong != 0 ? message : $sformatf("%0d keys in order, %0d results written, %0d counted lost", replay_seen,
                                           written, lost));
    check(name, twice_written == 0 && unit_writes.size() == int'(records) + written,
          $sformatf("%0d capture and result units written at the pins for %0d records and %0d results, %0d written twice",
                    unit_writes.size(), records, written, twice_written));
  endtask

  // Long resets, each asserted offset ns after the clk_sdram edge that puts
  // an ACTIVE on the pins: the sdram reset, the core reset, both together as
  // the board reset gives them, and an sdram reset written again every 15
  // core cycles, before its hold ends.
  typedef enum int {
    HELD_SDRAM,
    HELD_CORE,
    HELD_BOARD,
    HELD_RENEWED
  } held_reset_t;

  function automatic string held_name(held_reset_t kind);
    case (kind)
      HELD_SDRAM: return "sdram";
      HELD_CORE:  return "core";
      HELD_BOARD: return "board";
      default:    return "renewed sdram";
    endcase
  endfunction

  task automatic held_reset(held_reset_t kind, realtime hold, realtime offset, int slot_kind);
    realtime pin_edge;
    realtime asserted;
    int      bank;
    int      ras_errors_before;
    realtime longest_before;
    string   text;
    ras_errors_before   = device.ras_max_errors;
    longest_before      = device.open_longest;
    device.open_longest = 0;
`ifdef TOP_LEVEL_MODEL
    begin
      int      observer_errors_before;
      realtime observer_longest_before;
      observer_errors_before = observer.ras_max_errors;
      observer_longest_before = observer.open_longest;
      observer.open_longest   = 0;
`endif
    do begin
      @(posedge clk_sdram);
      #1.0;
    end while (!(!sdram_cs_n && !sdram_ras_n && sdram_cas_n && sdram_we_n)
             || (slot_kind >= 0 && dut.controller.slot_write != slot_kind[0]));
    pin_edge = $realtime - 1.0;
    bank     = int'(sdram_ba);
    #(offset - 1.0);
    asserted = $realtime;
    if (kind != HELD_SDRAM && kind != HELD_RENEWED) begin
      rst_core_n = 1'b0;
      traffic_on = 1'b0;
      capture_on = 1'b0;
    end
    if (kind != HELD_CORE) rst_sdram_n = 1'b0;
    restart_begin();
    $display("- %s reset at %0.3f us, %0.2f ns after an ACTIVE of bank %0d left the pins, held %0.1f us",
             held_name(kind), asserted / 1000.0, asserted - pin_edge, bank, hold / 1000.0);

    if (kind == HELD_RENEWED) begin
      while ($realtime - asserted < hold) begin
        wait_core(15);
        restart_begin();
      end
    end else begin
      #(hold);
    end

    if (kind != HELD_SDRAM && kind != HELD_RENEWED) begin
      @(posedge clk_core);
      rst_core_n <= 1'b1;
    end
    if (kind != HELD_CORE) begin
      @(posedge clk_sdram);
      rst_sdram_n <= 1'b1;
    end
    wait_ready(150us);
    wait_core(300);

    text = $sformatf("%s reset held %0.0f us: ", held_name(kind), hold / 1000.0);
    check("open_bank_held", device.ras_max_errors == ras_errors_before,
          {text, open_bank_text(device.ras_max_errors - ras_errors_before, device.open_longest, "")});
    if (longest_before > device.open_longest) device.open_longest = longest_before;
`ifdef TOP_LEVEL_MODEL
      check("open_bank_held", observer.ras_max_errors == observer_errors_before,
            {text, "top-level model: ", open_bank_text(observer.ras_max_errors - observer_errors_before,
                                                       observer.open_longest, "")});
      if (observer_longest_before > observer.open_longest) observer.open_longest = observer_longest_before;
    end
`endif
  endtask

  task automatic open_bank_phase();
    int          taken = 0;
    int          begun_before;
    int          done_before;
    int          errors_before;
    int          replay_keys_count = 600;

    begun_before  = restarts_begun;
    done_before   = restarts_done;
    errors_before = restart_errors;
    if (plant == 10) begin
      open_bank_plant();
    end else begin
      open_bank_traffic(replay_keys_count);

      for (int index = 0; index < RESETS_OPEN_BANK; index++) begin
        int      bank;
        realtime pin_edge;
        realtime asserted;
        wait_active_on_pins(index % 2 == 0, pin_edge);
        bank = int'(sdram_ba);
        assert_sdram_reset_on_core_edge();
        asserted = $realtime;
        #(command_delay + clock_delay);
        if (device.open_row[bank] && device.activated[bank] > pin_edge) taken++;
        $display("- sdram reset at %0.3f us, %0.2f ns after an ACTIVE of bank %0d reached the pins, %0s by the device",
                 asserted / 1000.0, asserted - pin_edge, bank,
                 device.open_row[bank] && device.activated[bank] > pin_edge ? "taken" : "not taken");
        wait_core(16);
        @(posedge clk_sdram);
        rst_sdram_n <= 1'b1;
        wait_ready(150us);
        wait_core(300 + 41 * index);
      end
      check("open_bank", taken != 0 && restart_errors == errors_before
                         && restarts_done - done_before == RESETS_OPEN_BANK,
            restart_errors == errors_before ? $sformatf("%0d resets between an ACTIVE and its access, %0d ACTIVEs taken by the device, %0d whole initializations after them",
                                                        RESETS_OPEN_BANK, taken, restarts_done - done_before)
                                            : restart_summary(errors_before));

      // the sdram reset held 150 us, and written again for 120 us
      errors_before = restart_errors;
      done_before   = restarts_done;
      held_reset(HELD_SDRAM, 150us, 7.0, -1);
      held_reset(HELD_RENEWED, 120us, 6.8, -1);
      check("open_bank_held", restart_errors == errors_before && restarts_done - done_before == 2,
            restart_errors == errors_before ? $sformatf("sdram reset held 150 us and written again for 120 us, restart rule kept, %0d whole initializations after them",
                                                        restarts_done - done_before)
                                            : restart_summary(errors_before));
      open_bank_drain("open_bank", replay_keys_count);

      // the core and board resets drop the run, so each gets one of its own
      for (int index = 0; index < 2; index++) begin
        held_reset_t kind;
        kind          = index == 0 ? HELD_CORE : HELD_BOARD;
        errors_before = restart_errors;
        done_before   = restarts_done;
        open_bank_traffic(300);
        // the core reset lands on a read slot, the board reset on a write slot
        held_reset(kind, 150us, index == 0 ? 2.5 : 7.0, index);
        check("open_bank_held", restart_errors == errors_before && restarts_done - done_before == 1,
              restart_errors == errors_before ? $sformatf("%s reset held 150 us, restart rule kept, %0d whole initialization after it",
                                                          held_name(kind), restarts_done - done_before)
                                              : restart_summary(errors_before));
        open_bank_traffic(300);
        open_bank_drain("open_bank_held", 300);
      end
    end

    check("open_bank", device.ras_max_errors == 0,
          open_bank_text(device.ras_max_errors, device.open_longest, device.ras_max_first));
`ifdef TOP_LEVEL_MODEL
    check("open_bank", observer.ras_max_errors == 0,
          {"top-level model: ", open_bank_text(observer.ras_max_errors, observer.open_longest, observer.first_error)});
`endif
  endtask

  task automatic reset_core_phase();
    logic [31:0] value;
    logic [31:0] count;
    string       message;
    int          wrong;
    int          init_before;

    init_before = device.initializations;
    expected_record.delete();
    reg_write(REG_CAP_CONTROL, 32'h3);
    reg_write(REG_RPL_RATE, 32'd33);
    capture_on = 1'b1;
    start_ports();
    wait_core(1500);

    fork
      pulse_core_reset();
    join_none
    @(negedge rst_core_n);
    traffic_on = 1'b0;
    capture_on = 1'b0;
    @(posedge rst_core_n);

    // first core cycle after the release: registers at their reset values
    reg_read(REG_RPL_RATE, value);
    check("reset_core", value == 32'd20, $sformatf("RPL_RATE reads %0d in the first cycle after the core reset", value));
    reg_read(REG_CAP_COUNT, value);
    check("reset_core", value == 32'd0, $sformatf("CAP_COUNT reads %0d after the core reset", value));

    wait_ready(150us);
    check("reset_core", device.initializations == init_before + 1,
          $sformatf("controller initialized again, %0d initializations", device.initializations));

    // capture works again from slot 0
    expected_record.delete();
    offered_capture = 0;
    reg_write(REG_CAP_CONTROL, 32'h3);
    capture_on = 1'b1;
    start_ports();
    wait_core(2000);
    stop_ports();
    capture_on = 1'b0;
    begin
      logic [31:0] ignored;
      int          cycles;
      bit          refused;
      host_access(1'b0, 24'h0, '0, ignored, cycles, refused);
    end
    reg_read(REG_CAP_COUNT, count);
    wrong = check_ring(int'(count), message);
    check("reset_core", count == 32'(offered_capture) && wrong == 0,
          $sformatf("%0d records after the reset, %s", count, message));
  endtask

  // Core resets of a few nanoseconds, asserted offset ns after the clk_sdram
  // edge that puts an ACTIVE of a key fetch or a host read on the pins and
  // released at the first core edge width ns later. The slot goes on after
  // the link reset has ended, and nothing of it may reach the cleared unit.
  bit fifo_watch = 1'b0;
  int stale_replies = 0;
  int stale_keys = 0;

  always @(posedge clk_core)
    if (fifo_watch && rst_core_n) begin
      if (!dut.reply_empty) stale_replies++;
      if (!dut.key_empty) stale_keys++;
    end

  task automatic short_core_reset(string name, bit host_read, realtime offset, realtime width);
    logic [23:0] word;
    logic [23:0] cut_word;
    logic [31:0] value;
    logic [31:0] done;
    logic [31:0] lost;
    realtime     pin_edge;
    realtime     start;
    int          wrong;
    int          cycles;
    bit          refused;
    bit          found;

    cut_word = 24'h7FF012;
    if (host_read) begin
      for (int index = 0; index < 16; index++) device.backdoor_write(cut_word + 24'(index), 32'h5EED_0000 + 32'(index));
      reg_write(REG_SDR_ADDR, 32'(cut_word));
      reg_write(REG_SDR_CMD, 32'd1);
    end else begin
      // a run left hung by an earlier pulse is ended by a long core reset
      reg_read(REG_RPL_STATUS, value);
      if (value[0]) begin
        $display("- a run still active before the pulse, ended by a core reset of 16 cycles");
        pulse_core_reset();
        wait_ready(150us);
      end
      load_keys(2000);
      replay_seen = 0;
      replay_last = -1;
      replay_key_errors = 0;
      reg_write(REG_RPL_RATE, 32'd20);
      reg_write(REG_RPL_COUNT, 32'd2000);
      reg_write(REG_RPL_CONTROL, 32'h1);
      start = $realtime;
      while (replay_seen < 12 && $realtime - start < 200us) wait_core(1);
    end

    start = $realtime;
    found = 1'b0;
    while (!found && $realtime - start < 20us) begin
      @(posedge clk_sdram);
      pin_edge = $realtime;
      #0.2;
      found = sdram_cke && !sdram_cs_n && !sdram_ras_n && sdram_cas_n && sdram_we_n
              && (host_read ? sdram_addr == cut_word[23:11] : sdram_addr >= KEY_BASE[21:9] && sdram_addr < RESULT_BASE[21:9]);
    end
    if (!found) begin
      check(name, 1'b0, $sformatf("no ACTIVE of a %s within 20 us", host_read ? "host read" : "key fetch"));
      return;
    end
    #(pin_edge + offset - $realtime);
    rst_core_n = 1'b0;
    traffic_on = 1'b0;
    capture_on = 1'b0;
    restart_begin();
    stale_replies = 0;
    stale_keys    = 0;
    fifo_watch    = 1'b1;
    #(width);
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    $display("- core reset %0.1f ns after the ACTIVE of a %s at %0.3f us, released %0.1f ns later", offset,
             host_read ? "host read" : "key fetch", pin_edge / 1000.0, $realtime - pin_edge - offset);
    wait_ready(150us);
    fifo_watch = 1'b0;
    reg_read(REG_RPL_STATUS, value);
    check(name, value == 32'h0 && dut.accepting, $sformatf("RPL_STATUS %h after the reset, accepting %b", value,
                                                           dut.accepting));

    // nothing of the cut slot reaches the cleared fifos before the next command
    check(name, stale_replies == 0 && stale_keys == 0,
          $sformatf("reply fifo not empty in %0d and key fifo in %0d core cycles between the reset and the next command",
                    stale_replies, stale_keys));

    // host reads return their own words, none that of the read that was cut
    wrong = 0;
    for (int step = 0; step < 4; step++) begin
      word = cut_word + 24'(2 * step + 1);
      host_access(1'b0, word, '0, value, cycles, refused);
      if (refused || value != device.backdoor_read(word)) wrong++;
      if (refused || value != device.backdoor_read(word))
        $display("- read %0d of word %h returned %h, the word holds %h, refused %b", step, word, value,
                 device.backdoor_read(word), refused);
    end
    check(name, wrong == 0, $sformatf("4 host reads after the reset, %0d wrong or refused", wrong));

    // a run from key 0 with capture beside it
    open_bank_traffic(300);
    start = $realtime;
    while (replay_seen < 300 && $realtime - start < 300 * 20 * CORE_PERIOD + 200us) wait_core(10);
    wait_core(LATENCY + 20);
    reg_read(REG_RPL_DONE, done);
    reg_read(REG_RPL_STATUS, value);
    reg_read(REG_RPL_LOST, lost);
    check(name, replay_seen == 300 && done == 32'd300 && value[1:0] == 2'b00 && lost == 0,
          $sformatf("%0d of 300 keys taken, RPL_DONE %0d, RPL_STATUS %h, RPL_LOST %0d", replay_seen, done, value, lost));
    if (replay_seen == 300) open_bank_drain(name, 300);
    else stop_ports();
  endtask

  task automatic short_reset_phase();
    int errors_before;
    int done_before;
    int begun_before;
    errors_before = restart_errors;
    done_before   = restarts_done;
    begun_before  = restarts_begun;
    short_core_reset("short_reset_read", 1'b1, 4.5, 9.7);
    short_core_reset("short_reset_fetch", 1'b0, 2.0, 6.8);
    short_core_reset("short_reset_fetch", 1'b0, 7.0, 19.2);
    check("short_reset", restart_errors == errors_before && restarts_begun - begun_before >= 3
                         && restarts_done - done_before == restarts_begun - begun_before,
          restart_errors == errors_before ? $sformatf("%0d core resets, restart rule kept, %0d whole initializations after them",
                                                      restarts_begun - begun_before, restarts_done - done_before)
                                          : restart_summary(errors_before));
  endtask

  initial begin
    void'($value$plusargs("keys=%d", keys));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stagger=%d", stagger));
    void'($value$plusargs("rate=%d", rate_setting));
    if ($value$plusargs("corner=%s", corner)) begin
      case (corner)
        "command_setup": begin clock_delay = 3.3; command_delay = 6.2; input_delay = 0.5; end
        "command_hold":  begin clock_delay = 6.2; command_delay = 3.3; input_delay = 0.5; end
        "read_setup":    begin clock_delay = 6.2; command_delay = 6.2; input_delay = 0.7; end
        "read_hold":     begin clock_delay = 3.3; command_delay = 3.3; input_delay = 0.3; end
        "nominal": ;
        default: $fatal(1, "unknown corner %s", corner);
      endcase
    end
    void'($urandom(seed));

    // planted faults, each must fail a check
    case (plant)
      1: device.window_shift = 3.0;
      2: command_delay = command_delay + 5.0;
      default: ;
    endcase
    $display("corner %s: clock %0.2f ns, commands %0.2f ns, read data %0.2f ns; %0d keys, seed %0d, plant %0d",
             corner, clock_delay, command_delay, input_delay, keys, seed, plant);

    boot_phase();
    if ($test$plusargs("wrap")) begin
      wrap_phase();
    end else if ($test$plusargs("open_bank")) begin
      open_bank_phase();
    end else begin
      host_phase();
      traffic_phase();
      reset_sdram_phase();
      rate_limit_phase();
      replay_stall_phase();
      reset_refresh_phase();
      reset_traffic_phase();
      reset_core_phase();
      short_reset_phase();
    end

    check("replay_schedule", schedule_errors == 0 && schedule_cycles != 0,
          schedule_errors == 0 ? $sformatf("replay_valid as the schedule gives in all %0d core cycles of the runs, %0d ticks dropped",
                                           schedule_cycles, schedule_dropped)
                               : $sformatf("%0d cycles differ, first: %s", schedule_errors, schedule_error));

    check("protocol", device.errors == 0,
          device.errors == 0 ? $sformatf("%0d activates, %0d read and %0d write bursts, %0d refreshes, longest refresh gap %0.0f ns",
                                         device.activates, device.read_bursts, device.write_bursts, device.refreshes,
                                         device.refresh_gap_max)
                             : $sformatf("%0d violations, first: %s", device.errors, device.first_error));
    check("contention", contention == 0, $sformatf("%0d clock edges with both ends driving the data pins", contention));
    check("restart", restart_errors == 0 && restarts_done == restarts_begun,
          restart_errors == 0 ? $sformatf("%0d resets, %0d ACTIVEs and %0d REFRESHes after an assertion (%0d decided at the edge that first saw stop), each access given, CKE low at most %0d edges after stop rose, then only NOP, INHIBIT or a PRECHARGE ALL and a whole initialization (%0d CS_N races at the device)",
                                          restarts_begun, late_activates, late_refreshes, stop_edge_commands,
                                          cke_fall_longest, device.select_races)
                              : restart_summary(0));
    check("refuse_delay", refuse_on_edge <= 4.0,
          $sformatf("results refused from %0.2f core cycles after an sdram reset asserted on a core edge, %0.2f after any",
                    refuse_on_edge, refuse_any));
    check("pins_on_edges", pin_races == 0,
          pin_races == 0 ? "every command, CKE and DQM change on a clk_sdram edge"
                         : $sformatf("%0d changes between edges, first: %s", pin_races, pin_race_first));

`ifdef TOP_LEVEL_MODEL
    check("top_level_model", observer.errors == 0,
          observer.errors == 0 ? $sformatf("%0d commands, no error", observer.commands)
                               : $sformatf("%0d errors, first: %s", observer.errors, observer.first_error));
`endif

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "failed: %p", failures);
    $finish;
  end

  // plant 3: one capture record corrupted in the device after it is written
  initial if ($test$plusargs("plant=3")) begin
    wait (device.write_bursts > 200);
    #1000;
    device.backdoor_write({CAPTURE_BASE + 22'd5, 2'd2}, device.backdoor_read({CAPTURE_BASE + 22'd5, 2'd2}) ^ 32'h10);
  end

  initial begin
    if ($test$plusargs("wrap")) #(1000ms);
    else #(100ms);
    $display("0 passed, 1 failed");
    $fatal(1, "time limit");
  end

endmodule
