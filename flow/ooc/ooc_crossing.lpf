LOCATE COMP "xing_clk_p" SITE "C5";
IOBUF PORT "xing_clk_p" IO_TYPE=LVDS;
FREQUENCY PORT "xing_clk_p" 40 MHZ;
LOCATE COMP "bus_clk" SITE "AM28";
IOBUF PORT "bus_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "bus_clk" 33 MHZ;
LOCATE COMP "serial" SITE "AK28";
IOBUF PORT "serial" IO_TYPE=LVCMOS33;
LOCATE COMP "folded" SITE "AG32";
IOBUF PORT "folded" IO_TYPE=LVCMOS33;
