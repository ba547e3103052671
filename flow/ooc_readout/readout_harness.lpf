LOCATE COMP "clk_core" SITE "C5";
IOBUF PORT "clk_core" IO_TYPE=LVDS;
LOCATE COMP "clk_mem" SITE "B29";
IOBUF PORT "clk_mem" IO_TYPE=LVCMOS33;
LOCATE COMP "serial_core" SITE "F8";
IOBUF PORT "serial_core" IO_TYPE=LVCMOS33;
LOCATE COMP "serial_mem" SITE "E8";
IOBUF PORT "serial_mem" IO_TYPE=LVCMOS33;
LOCATE COMP "folded_core" SITE "D8";
IOBUF PORT "folded_core" IO_TYPE=LVCMOS33;
LOCATE COMP "folded_mem" SITE "C8";
IOBUF PORT "folded_mem" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_core" 160 MHZ;
FREQUENCY PORT "clk_mem" 160 MHZ;
