LOCATE COMP "clk_mem" SITE "B29";
IOBUF PORT "clk_mem" IO_TYPE=LVCMOS33;
LOCATE COMP "serial" SITE "A30";
IOBUF PORT "serial" IO_TYPE=LVCMOS33;
LOCATE COMP "folded" SITE "A31";
IOBUF PORT "folded" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_mem" 160 MHZ;
