module fib_port_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [15:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [10:0] read_address,
  output logic [15:0] read_data
);

  // 2,048 x 16 with a read latency of two cycles: the address is sampled with
  // read_enable, the word is in the output register one edge later
`ifdef SYNTHESIS
  // two blocks of 2,048 x 9, one per byte. the output register is used because
  // the block's clock-to-out without it is 5 ns at speed grade 7
  for (genvar lane = 0; lane < 2; lane++) begin : byte_lane
    logic [17:0] read_word;
    logic [13:0] write_bus, read_bus;

    assign write_bus = {write_address, 3'b000};
    assign read_bus  = {read_address, 3'b000};
    assign read_data[8 * lane +: 8] = read_word[7:0];

    DP16KD #(
      .DATA_WIDTH_A        (9),
      .DATA_WIDTH_B        (9),
      .REGMODE_A           ("NOREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("DISABLED")
    ) block (
      .CLKA (write_clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write_enable), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (write_bus[13]), .ADA12 (write_bus[12]), .ADA11 (write_bus[11]), .ADA10 (write_bus[10]),
      .ADA9 (write_bus[9]), .ADA8 (write_bus[8]), .ADA7 (write_bus[7]), .ADA6 (write_bus[6]),
      .ADA5 (write_bus[5]), .ADA4 (write_bus[4]), .ADA3 (write_bus[3]), .ADA2 (write_bus[2]),
      .ADA1 (write_bus[1]), .ADA0 (write_bus[0]),
      .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
      .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0), .DIA8 (1'b0),
      .DIA7 (write_data[8 * lane + 7]), .DIA6 (write_data[8 * lane + 6]),
      .DIA5 (write_data[8 * lane + 5]), .DIA4 (write_data[8 * lane + 4]),
      .DIA3 (write_data[8 * lane + 3]), .DIA2 (write_data[8 * lane + 2]),
      .DIA1 (write_data[8 * lane + 1]), .DIA0 (write_data[8 * lane]),
      .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (), .DOA9 (),
      .DOA8 (), .DOA7 (), .DOA6 (), .DOA5 (), .DOA4 (), .DOA3 (), .DOA2 (), .DOA1 (), .DOA0 (),

      .CLKB (read_clk), .CEB (read_enable), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (read_bus[13]), .ADB12 (read_bus[12]), .ADB11 (read_bus[11]), .ADB10 (read_bus[10]),
      .ADB9 (read_bus[9]), .ADB8 (read_bus[8]), .ADB7 (read_bus[7]), .ADB6 (read_bus[6]),
      .ADB5 (read_bus[5]), .ADB4 (read_bus[4]), .ADB3 (read_bus[3]), .ADB2 (read_bus[2]),
      .ADB1 (read_bus[1]), .ADB0 (read_bus[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
      .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
      .DOB17 (read_word[17]), .DOB16 (read_word[16]), .DOB15 (read_word[15]), .DOB14 (read_word[14]),
      .DOB13 (read_word[13]), .DOB12 (read_word[12]), .DOB11 (read_word[11]), .DOB10 (read_word[10]),
      .DOB9 (read_word[9]), .DOB8 (read_word[8]), .DOB7 (read_word[7]), .DOB6 (read_word[6]),
      .DOB5 (read_word[5]), .DOB4 (read_word[4]), .DOB3 (read_word[3]), .DOB2 (read_word[2]),
      .DOB1 (read_word[1]), .DOB0 (read_word[0])
    );
  end
`else
  logic [15:0] memory [2048];
  logic [15:0] array_data;

  always_ff @(posedge write_clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge read_clk) begin
    if (read_enable)
      array_data <= memory[read_address];
    read_data <= array_data;
  end
`endif

endmodule
