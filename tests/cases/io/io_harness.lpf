# spare pads of bank 0 for the harness's folded core side
LOCATE COMP "reply_serial" SITE "A5";
IOBUF PORT "reply_serial" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_observe" SITE "A6";
IOBUF PORT "usb_observe" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_observe[0]" SITE "A8";
IOBUF PORT "rgmii_observe[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_observe[1]" SITE "A9";
IOBUF PORT "rgmii_observe[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_observe[2]" SITE "B8";
IOBUF PORT "rgmii_observe[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_observe[3]" SITE "C8";
IOBUF PORT "rgmii_observe[3]" IO_TYPE=LVCMOS33;
