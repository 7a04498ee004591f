module fib_manager_staging
  import fib_manager_pkg::*;
#(
  parameter int DEPTH = STAGING_DEPTH,
  localparam int POINTER_WIDTH = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   upd_phase,

  input  logic                   push,
  input  command_t               push_command,
  output logic                   full,
  output logic [POINTER_WIDTH:0] level,

  input  logic                   pop,
  output logic                   head_valid,
  output command_t               head
);

  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic [POINTER_WIDTH:0] stored;
  logic                   fetch;
  logic                   arriving;
  logic                   taken;
  command_t               queue [2];
  logic [1:0]             queued;
  logic [1:0]             remaining;
  command_t               fetched;

  assign stored     = write_pointer - read_pointer;
  assign head_valid = queued != 2'd0;
  assign head       = queue[0];
  assign full       = level == (POINTER_WIDTH + 1)'(DEPTH);
  assign taken      = pop && head_valid;
  assign remaining  = queued - {1'b0, taken};

  // A fetch is read in the first core cycle of an update cycle and its word
  // is taken at the end of the next one, so two words can be on their way.
  assign fetch = stored != '0 && ({1'b0, remaining} + {2'b00, arriving}) <= 3'd1;

  fib_mem_1r1w #(
    .DEPTH (DEPTH),
    .WIDTH ($bits(command_t))
  ) storage (
    .clk     (clk),
    .rd_en   (fetch && !upd_phase),
    .rd_addr (read_pointer[POINTER_WIDTH-1:0]),
    .rd_data (fetched),
    .wr_en   (push && upd_phase),
    .wr_addr (write_pointer[POINTER_WIDTH-1:0]),
    .wr_data (push_command)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      arriving      <= 1'b0;
      queued        <= 2'd0;
      level         <= '0;
    end else if (upd_phase) begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      arriving <= fetch;
      queued   <= remaining + {1'b0, arriving};
      level    <= level + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, taken};
    end
  end

  // head queue, the arriving word lands behind what is left
  always_ff @(posedge clk) begin
    if (upd_phase) begin
      if (taken) queue[0] <= queue[1];
      if (arriving) queue[remaining[0]] <= fetched;
    end
  end

endmodule
