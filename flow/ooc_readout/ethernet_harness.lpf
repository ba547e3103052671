LOCATE COMP "clk_mem" SITE "B29";
IOBUF PORT "clk_mem" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_tx" SITE "C5";
IOBUF PORT "clk_tx" IO_TYPE=LVDS;
LOCATE COMP "serial_mem" SITE "A30";
IOBUF PORT "serial_mem" IO_TYPE=LVCMOS33;
LOCATE COMP "serial_tx" SITE "A31";
IOBUF PORT "serial_tx" IO_TYPE=LVCMOS33;
LOCATE COMP "folded_mem" SITE "A28";
IOBUF PORT "folded_mem" IO_TYPE=LVCMOS33;
LOCATE COMP "folded_tx" SITE "A24";
IOBUF PORT "folded_tx" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_mem" 160 MHZ;
FREQUENCY PORT "clk_tx" 167 MHZ;
FREQUENCY PORT "rgmii_rxc" 167 MHZ;
