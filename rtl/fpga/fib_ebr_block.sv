module fib_ebr_block #(
  parameter int WIDTH = 36,
  parameter bit RISING_WRITE = 1'b0,
  localparam int DEPTH = fib_fpga_pkg::block_depth(WIDTH),
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     write_clock,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clock,
  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // the write port samples on the falling edge of write_clock unless
  // RISING_WRITE is set, the read port and its output register always on the
  // rising edge of read_clock

`ifdef SYNTHESIS

  localparam int SHIFT = 14 - ADDRESS_WIDTH;
  localparam logic [13:0] BYTE_ENABLES = (WIDTH == 36) ? 14'h000f : (WIDTH == 18) ? 14'h0003 : 14'h0000;

  logic [13:0] address_a;
  logic [13:0] address_b;
  logic [17:0] data_a;
  logic [17:0] data_b;
  logic [17:0] output_a;
  logic [17:0] output_b;
  logic [35:0] write_word;

  assign write_word = 36'(write_data);
  assign address_a = (14'(write_address) << SHIFT) | BYTE_ENABLES;
  assign address_b = 14'(read_address) << SHIFT;
  assign data_a = write_word[17:0];
  assign data_b = (WIDTH == 36) ? write_word[35:18] : 18'h0;

  if (WIDTH == 36) begin : wide
    assign read_data = WIDTH'({output_b, output_a});
  end else begin : narrow
    assign read_data = output_b[WIDTH-1:0];
  end

  // 36 bits wide is the pseudo dual port mode, where dia and dib carry the
  // write word, doa and dob the read word, and wea must be held high
  DP16KD #(
    .DATA_WIDTH_A(WIDTH),
    .DATA_WIDTH_B(WIDTH),
    .REGMODE_A(WIDTH == 36 ? "OUTREG" : "NOREG"),
    .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .CLKAMUX(RISING_WRITE ? "CLKA" : "INV"),
    .CLKBMUX("CLKB"),
    .GSR("AUTO")
  ) block (
    .CLKA(write_clock),
    .CEA(write_enable),
    .WEA(WIDTH == 36 ? 1'b1 : write_enable),
    .OCEA(1'b1),
    .RSTA(1'b0),
    .CSA0(1'b0),
    .CSA1(1'b0),
    .CSA2(1'b0),
    .CLKB(read_clock),
    .CEB(read_enable),
    .WEB(1'b0),
    .OCEB(1'b1),
    .RSTB(1'b0),
    .CSB0(1'b0),
    .CSB1(1'b0),
    .CSB2(1'b0),
    .DIA0(data_a[0]),
    .DIA1(data_a[1]),
    .DIA2(data_a[2]),
    .DIA3(data_a[3]),
    .DIA4(data_a[4]),
    .DIA5(data_a[5]),
    .DIA6(data_a[6]),
    .DIA7(data_a[7]),
    .DIA8(data_a[8]),
    .DIA9(data_a[9]),
    .DIA10(data_a[10]),
    .DIA11(data_a[11]),
    .DIA12(data_a[12]),
    .DIA13(data_a[13]),
    .DIA14(data_a[14]),
    .DIA15(data_a[15]),
    .DIA16(data_a[16]),
    .DIA17(data_a[17]),
    .ADA0(address_a[0]),
    .ADA1(address_a[1]),
    .ADA2(address_a[2]),
    .ADA3(address_a[3]),
    .ADA4(address_a[4]),
    .ADA5(address_a[5]),
    .ADA6(address_a[6]),
    .ADA7(address_a[7]),
    .ADA8(address_a[8]),
    .ADA9(address_a[9]),
    .ADA10(address_a[10]),
    .ADA11(address_a[11]),
    .ADA12(address_a[12]),
    .ADA13(address_a[13]),
    .DOA0(output_a[0]),
    .DOA1(output_a[1]),
    .DOA2(output_a[2]),
    .DOA3(output_a[3]),
    .DOA4(output_a[4]),
    .DOA5(output_a[5]),
    .DOA6(output_a[6]),
    .DOA7(output_a[7]),
    .DOA8(output_a[8]),
    .DOA9(output_a[9]),
    .DOA10(output_a[10]),
    .DOA11(output_a[11]),
    .DOA12(output_a[12]),
    .DOA13(output_a[13]),
    .DOA14(output_a[14]),
    .DOA15(output_a[15]),
    .DOA16(output_a[16]),
    .DOA17(output_a[17]),
    .DIB0(data_b[0]),
    .DIB1(data_b[1]),
    .DIB2(data_b[2]),
    .DIB3(data_b[3]),
    .DIB4(data_b[4]),
    .DIB5(data_b[5]),
    .DIB6(data_b[6]),
    .DIB7(data_b[7]),
    .DIB8(data_b[8]),
    .DIB9(data_b[9]),
    .DIB10(data_b[10]),
    .DIB11(data_b[11]),
    .DIB12(data_b[12]),
    .DIB13(data_b[13]),
    .DIB14(data_b[14]),
    .DIB15(data_b[15]),
    .DIB16(data_b[16]),
    .DIB17(data_b[17]),
    .ADB0(address_b[0]),
    .ADB1(address_b[1]),
    .ADB2(address_b[2]),
    .ADB3(address_b[3]),
    .ADB4(address_b[4]),
    .ADB5(address_b[5]),
    .ADB6(address_b[6]),
    .ADB7(address_b[7]),
    .ADB8(address_b[8]),
    .ADB9(address_b[9]),
    .ADB10(address_b[10]),
    .ADB11(address_b[11]),
    .ADB12(address_b[12]),
    .ADB13(address_b[13]),
    .DOB0(output_b[0]),
    .DOB1(output_b[1]),
    .DOB2(output_b[2]),
    .DOB3(output_b[3]),
    .DOB4(output_b[4]),
    .DOB5(output_b[5]),
    .DOB6(output_b[6]),
    .DOB7(output_b[7]),
    .DOB8(output_b[8]),
    .DOB9(output_b[9]),
    .DOB10(output_b[10]),
    .DOB11(output_b[11]),
    .DOB12(output_b[12]),
    .DOB13(output_b[13]),
    .DOB14(output_b[14]),
    .DOB15(output_b[15]),
    .DOB16(output_b[16]),
    .DOB17(output_b[17])
  );

`else

  logic [WIDTH-1:0] storage [DEPTH];
  logic [WIDTH-1:0] array_word = '0;
  logic [WIDTH-1:0] output_word = '0;

  // blocks are cleared at configuration
  initial begin
    for (int i = 0; i < DEPTH; i++) storage[i] = '0;
  end

  if (RISING_WRITE) begin : rising_write
    always_ff @(posedge write_clock) begin
      if (write_enable) storage[write_address] <= write_data;
    end
  end else begin : falling_write
    always_ff @(negedge write_clock) begin
      if (write_enable) storage[write_address] <= write_data;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_enable) array_word <= storage[read_address];
    output_word <= array_word;
  end

  assign read_data = output_word;

`endif

endmodule
