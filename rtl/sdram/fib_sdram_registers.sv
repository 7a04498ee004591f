module fib_sdram_registers
  import fib_sdram_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  bus_valid,
  input  logic                  bus_write,
  // the decoder selects this block, so only the offset is read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]           bus_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]           bus_wdata,
  output logic                  bus_ready,
  output logic                  bus_rvalid,
  output logic [31:0]           bus_rdata,

  input  logic                  accepting,

  output logic                  capture_enable,
  output logic                  capture_clear,
  input  logic [20:0]           capture_index,
  input  logic                  capture_written,
  input  logic [2:0]            capture_lost,

  output logic                  replay_start,
  output logic [19:0]           replay_total,
  output logic [15:0]           replay_rate,
  input  logic                  replay_running,
  input  logic                  replay_outstanding,
  input  logic                  replay_rate_missed,
  input  logic [19:0]           replay_issued,
  input  logic [2:0]            replay_lost,

  input  logic [COUNT_BITS-1:0] queue_count,
  output logic                  command_write,
  output request_t              command_data,
  input  logic                  command_full,
  input  logic                  reply_empty,
  input  logic [31:0]           reply_data,
  output logic                  reply_read
);

  logic                 write_taken;
  logic                 read_taken;
  logic [7:0]           offset;
  logic [31:0]          read_data;
  logic [31:0]          capture_count;
  logic [31:0]          capture_overflow;
  logic [31:0]          replay_lost_count;
  logic [19:0]          replay_count;
  logic                 start_refused;
  logic [WORD_BITS-1:0] host_address;
  logic [31:0]          host_wdata;
  logic [31:0]          host_rdata;
  logic                 host_busy;
  logic                 host_reading;
  logic                 host_refused;
  logic                 host_request;
  logic                 start_request;
  logic                 start_allowed;
  logic                 host_allowed;

  assign bus_ready   = 1'b1;
  assign write_taken = bus_valid && bus_write;
  assign read_taken  = bus_valid && !bus_write;
  assign offset      = bus_addr[7:0];

  // starts and host accesses go to the sdram side through the command fifo
  assign host_request  = write_taken && offset == REG_SDR_CMD && (bus_wdata[1:0] == 2'd1 || bus_wdata[1:0] == 2'd2);
  assign start_request = write_taken && offset == REG_RPL_CONTROL && bus_wdata[0];
  assign host_allowed  = !host_busy && accepting && !command_full;
  assign start_allowed = !replay_running && accepting && !command_full;

  assign replay_total  = replay_count > 20'(REPLAY_KEYS) ? 20'(REPLAY_KEYS) : replay_count;
  assign replay_start  = start_request && start_allowed;
  assign capture_clear = write_taken && offset == REG_CAP_CONTROL && bus_wdata[1];
  assign reply_read    = !reply_empty;

  always_comb begin
    command_write = 1'b0;
    command_data.kind    = REQUEST_NONE;
    command_data.address = host_address;
    command_data.data    = host_wdata;
    command_data.barrier = queue_count;
    if (host_request && host_allowed) begin
      command_write     = 1'b1;
      if (bus_wdata[1:0] == 2'd1)
        command_data.kind = REQUEST_READ;
      else
        command_data.kind = REQUEST_WRITE;
    end else if (replay_start) begin
      command_write     = 1'b1;
      command_data.kind = REQUEST_START;
      command_data.data = 32'(replay_total);
    end
  end

  always_comb
    case (offset)
      REG_CAP_CONTROL:  read_data = {31'h0, capture_enable};
      REG_CAP_WRPTR:    read_data = {11'h0, capture_index};
      REG_CAP_COUNT:    read_data = capture_count;
      REG_CAP_OVERFLOW: read_data = capture_overflow;
      REG_RPL_COUNT:    read_data = {12'h0, replay_count};
      REG_RPL_RATE:     read_data = {16'h0, replay_rate};
      REG_RPL_DONE:     read_data = {12'h0, replay_issued};
      REG_RPL_STATUS:   read_data = {28'h0, start_refused, replay_rate_missed, replay_outstanding, replay_running};
      REG_RPL_LOST:     read_data = replay_lost_count;
      REG_SDR_ADDR:     read_data = {8'h0, host_address};
      REG_SDR_WDATA:    read_data = host_wdata;
      REG_SDR_RDATA:    read_data = host_rdata;
      REG_SDR_CMD:      read_data = {29'h0, host_refused, accepting, host_busy};
      default:          read_data = '0;
    endcase

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rvalid        <= 1'b0;
      bus_rdata         <= '0;
      capture_enable    <= 1'b0;
      capture_count     <= '0;
      capture_overflow  <= '0;
      replay_lost_count <= '0;
      replay_count      <= '0;
      replay_rate       <= RATE_RESET;
      start_refused     <= 1'b0;
      host_address      <= '0;
      host_wdata        <= '0;
      host_rdata        <= '0;
      host_busy         <= 1'b0;
      host_reading      <= 1'b0;
      host_refused      <= 1'b0;
    end else begin
      bus_rvalid <= read_taken;
      if (read_taken) bus_rdata <= read_data;

      // configuration
      if (write_taken)
        case (offset)
          REG_CAP_CONTROL: capture_enable <= bus_wdata[0];
          REG_RPL_COUNT:   replay_count   <= bus_wdata[19:0];
          REG_RPL_RATE:    replay_rate    <= bus_wdata[15:0];
          REG_SDR_WDATA:   host_wdata     <= bus_wdata;
          default: ;
        endcase

      // counters
      if (capture_clear) begin
        capture_count    <= '0;
        capture_overflow <= '0;
      end else begin
        capture_count    <= capture_count + 32'(capture_written);
        capture_overflow <= capture_overflow + 32'(capture_lost);
      end
      if (replay_start)
        replay_lost_count <= '0;
      else
        replay_lost_count <= replay_lost_count + 32'(replay_lost);

      if (start_request) start_refused <= !start_allowed;

      // host access window, the address steps on after each access
      if (write_taken && offset == REG_SDR_ADDR) host_address <= bus_wdata[WORD_BITS-1:0];

      if (host_request) begin
        host_refused <= !host_allowed;
        if (host_allowed) begin
          host_busy    <= 1'b1;
          host_reading <= bus_wdata[1:0] == 2'd1;
          host_address <= host_address + 1'b1;
        end
      end

      if (reply_read) begin
        host_busy <= 1'b0;
        if (host_reading) host_rdata <= reply_data;
      end
    end
  end

endmodule
