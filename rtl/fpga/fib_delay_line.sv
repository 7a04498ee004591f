module fib_delay_line #(
  parameter int WIDTH = 8,
  parameter int DELAY = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  localparam int DEPTH         = DELAY <= 16 ? 16 : 32;
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  if (DELAY < 1 || DELAY > 32) begin : bad_delay
    $error("fib_delay_line: DELAY %0d outside 1 to 32", DELAY);
  end

  // A line of five words or fewer is held in flip-flops. Each 16 x 4
  // distributed ram takes six LUT sites, and the placed design is shorter of
  // LUT sites than of flip-flops.
  if (DELAY <= 5) begin : registers
    logic [DELAY-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= in;
      for (int i = 1; i < DELAY; i++) stage[i] <= stage[i - 1];
    end

    assign out = stage[DELAY - 1];
  end else begin : distributed
    logic [ADDRESS_WIDTH-1:0] pointer;
    logic [ADDRESS_WIDTH-1:0] read_address;

    // circular buffer written every cycle and read DELAY entries behind the
    // write, so a DELAY equal to DEPTH reads the word that the next edge
    // overwrites. The pointer has a power-up value instead of a reset, so
    // that a four-state simulation leaves the unknown words behind after
    // DELAY cycles.
    initial pointer = '0;

    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] storage [DEPTH];

    assign read_address = pointer - ADDRESS_WIDTH'(DELAY);

    always_ff @(posedge clk) begin
      pointer <= pointer + 1'b1;
      storage[pointer] <= in;
    end

    assign out = storage[read_address];
  end

endmodule
