# pads in bank 0 without a special function, clock on a gpll input
LOCATE COMP "clk" SITE "A2";
LOCATE COMP "rst_n" SITE "B4";
LOCATE COMP "ddr_in[0]" SITE "A4";
LOCATE COMP "ddr_in[1]" SITE "D5";
LOCATE COMP "ddr_in[2]" SITE "C5";
LOCATE COMP "ddr_in[3]" SITE "E6";
LOCATE COMP "ddr_in[4]" SITE "D6";
LOCATE COMP "ddr_out[0]" SITE "C6";
LOCATE COMP "ddr_out[1]" SITE "B6";
LOCATE COMP "ddr_out[2]" SITE "A5";
LOCATE COMP "ddr_out[3]" SITE "A6";
LOCATE COMP "ddr_out[4]" SITE "A8";
LOCATE COMP "sdr_in[0]" SITE "A9";
LOCATE COMP "sdr_in[1]" SITE "B8";
LOCATE COMP "sdr_in[2]" SITE "C8";
LOCATE COMP "sdr_in[3]" SITE "E8";
LOCATE COMP "sdr_out[0]" SITE "D8";
LOCATE COMP "sdr_out[1]" SITE "D9";
LOCATE COMP "sdr_out[2]" SITE "C9";
LOCATE COMP "sdr_out[3]" SITE "E10";
LOCATE COMP "sdr_bidir[0]" SITE "D10";
LOCATE COMP "sdr_bidir[1]" SITE "C10";
LOCATE COMP "sdr_bidir[2]" SITE "B10";
LOCATE COMP "sdr_bidir[3]" SITE "A10";
LOCATE COMP "observe[0]" SITE "A11";
LOCATE COMP "observe[1]" SITE "B13";
LOCATE COMP "observe[2]" SITE "B14";
LOCATE COMP "observe[3]" SITE "A14";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_in[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_in[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_in[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_in[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_in[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_out[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_out[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_out[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_out[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "ddr_out[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_in[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_in[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_in[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_in[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_out[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_out[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_out[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_out[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_bidir[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_bidir[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_bidir[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdr_bidir[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "observe[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "observe[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "observe[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "observe[3]" IO_TYPE=LVCMOS33;
