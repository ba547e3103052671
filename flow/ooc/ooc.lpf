LOCATE COMP "clk" SITE "C17";
LOCATE COMP "serial" SITE "D16";
LOCATE COMP "folded" SITE "C16";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "serial" IO_TYPE=LVCMOS33;
IOBUF PORT "folded" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 160 MHz;
