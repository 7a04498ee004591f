# clocks
FREQUENCY PORT "clk_osc" 25 MHZ;
LOCATE COMP "clk_osc" SITE "A2";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;

# observation pins, the board's leds
LOCATE COMP "led[7]" SITE "B4";
LOCATE COMP "led[6]" SITE "A4";
LOCATE COMP "led[5]" SITE "D5";
LOCATE COMP "led[4]" SITE "C5";
LOCATE COMP "led[3]" SITE "E6";
LOCATE COMP "led[2]" SITE "D6";
LOCATE COMP "led[1]" SITE "C6";
LOCATE COMP "led[0]" SITE "B6";
IOBUF PORT "led[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
