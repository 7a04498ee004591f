# expect: led[5] has no IO_TYPE
FREQUENCY PORT "clk_osc" 25 MHZ;
LOCATE COMP "clk_osc" SITE "A2";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "A10";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[1]" SITE "A11";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[4]" SITE "B4";
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[5]" SITE "A4";
