LOCATE COMP "xing_clk_p" SITE "C5";
IOBUF PORT "xing_clk_p" IO_TYPE=LVDS;
FREQUENCY PORT "xing_clk_p" 40 MHZ;
LOCATE COMP "dec_clk_p" SITE "D4";
IOBUF PORT "dec_clk_p" IO_TYPE=LVDS;
LOCATE COMP "dec_lane_p[0]" SITE "B1";
IOBUF PORT "dec_lane_p[0]" IO_TYPE=LVDS;
LOCATE COMP "dec_lane_p[1]" SITE "F3";
IOBUF PORT "dec_lane_p[1]" IO_TYPE=LVDS;
