LOCATE COMP "calo_clk_p" SITE "R7";
IOBUF PORT "calo_clk_p" IO_TYPE=LVDS;
LOCATE COMP "calo_lane_p[0]" SITE "R4";
IOBUF PORT "calo_lane_p[0]" IO_TYPE=LVDS;
LOCATE COMP "calo_lane_p[1]" SITE "T4";
IOBUF PORT "calo_lane_p[1]" IO_TYPE=LVDS;
LOCATE COMP "calo_lane_p[2]" SITE "V6";
IOBUF PORT "calo_lane_p[2]" IO_TYPE=LVDS;
LOCATE COMP "calo_lane_p[3]" SITE "P2";
IOBUF PORT "calo_lane_p[3]" IO_TYPE=LVDS;
LOCATE COMP "calo_lane_p[4]" SITE "R3";
IOBUF PORT "calo_lane_p[4]" IO_TYPE=LVDS;
LOCATE COMP "calo_lane_p[5]" SITE "N1";
IOBUF PORT "calo_lane_p[5]" IO_TYPE=LVDS;
LOCATE COMP "calo_lane_p[6]" SITE "U2";
IOBUF PORT "calo_lane_p[6]" IO_TYPE=LVDS;
LOCATE COMP "calo_lane_p[7]" SITE "R1";
IOBUF PORT "calo_lane_p[7]" IO_TYPE=LVDS;
LOCATE COMP "muon0_clk_p" SITE "P5";
IOBUF PORT "muon0_clk_p" IO_TYPE=LVDS;
LOCATE COMP "muon0_lane_p[0]" SITE "W3";
IOBUF PORT "muon0_lane_p[0]" IO_TYPE=LVDS;
LOCATE COMP "muon0_lane_p[1]" SITE "T1";
IOBUF PORT "muon0_lane_p[1]" IO_TYPE=LVDS;
LOCATE COMP "muon0_lane_p[2]" SITE "V1";
IOBUF PORT "muon0_lane_p[2]" IO_TYPE=LVDS;
LOCATE COMP "muon1_clk_p" SITE "P27";
IOBUF PORT "muon1_clk_p" IO_TYPE=LVDS;
LOCATE COMP "muon1_lane_p[0]" SITE "K27";
IOBUF PORT "muon1_lane_p[0]" IO_TYPE=LVDS;
LOCATE COMP "muon1_lane_p[1]" SITE "K28";
IOBUF PORT "muon1_lane_p[1]" IO_TYPE=LVDS;
LOCATE COMP "muon1_lane_p[2]" SITE "H27";
IOBUF PORT "muon1_lane_p[2]" IO_TYPE=LVDS;
LOCATE COMP "pileup_clk_p" SITE "N27";
IOBUF PORT "pileup_clk_p" IO_TYPE=LVDS;
LOCATE COMP "pileup_lane_p[0]" SITE "L31";
IOBUF PORT "pileup_lane_p[0]" IO_TYPE=LVDS;
LOCATE COMP "pileup_lane_p[1]" SITE "J29";
IOBUF PORT "pileup_lane_p[1]" IO_TYPE=LVDS;
LOCATE COMP "muon2_clk_p" SITE "R26";
IOBUF PORT "muon2_clk_p" IO_TYPE=LVDS;
LOCATE COMP "muon2_lane_p[0]" SITE "R29";
IOBUF PORT "muon2_lane_p[0]" IO_TYPE=LVDS;
LOCATE COMP "muon2_lane_p[1]" SITE "T29";
IOBUF PORT "muon2_lane_p[1]" IO_TYPE=LVDS;
LOCATE COMP "muon2_lane_p[2]" SITE "V27";
IOBUF PORT "muon2_lane_p[2]" IO_TYPE=LVDS;
LOCATE COMP "muon3_clk_p" SITE "P28";
IOBUF PORT "muon3_clk_p" IO_TYPE=LVDS;
LOCATE COMP "muon3_lane_p[0]" SITE "P31";
IOBUF PORT "muon3_lane_p[0]" IO_TYPE=LVDS;
LOCATE COMP "muon3_lane_p[1]" SITE "R30";
IOBUF PORT "muon3_lane_p[1]" IO_TYPE=LVDS;
LOCATE COMP "muon3_lane_p[2]" SITE "N32";
IOBUF PORT "muon3_lane_p[2]" IO_TYPE=LVDS;
LOCATE COMP "xing_clk_p" SITE "C5";
IOBUF PORT "xing_clk_p" IO_TYPE=LVDS;
LOCATE COMP "setting_data" SITE "F8";
IOBUF PORT "setting_data" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_shift" SITE "E8";
IOBUF PORT "setting_shift" IO_TYPE=LVCMOS33;
LOCATE COMP "setting_apply" SITE "D8";
IOBUF PORT "setting_apply" IO_TYPE=LVCMOS33;
LOCATE COMP "scan_load" SITE "C8";
IOBUF PORT "scan_load" IO_TYPE=LVCMOS33;
LOCATE COMP "scan_out" SITE "B8";
IOBUF PORT "scan_out" IO_TYPE=LVCMOS33;
FREQUENCY PORT "calo_clk_p" 240 MHZ;
FREQUENCY PORT "muon0_clk_p" 240 MHZ;
FREQUENCY PORT "muon1_clk_p" 240 MHZ;
FREQUENCY PORT "muon2_clk_p" 240 MHZ;
FREQUENCY PORT "muon3_clk_p" 240 MHZ;
FREQUENCY PORT "pileup_clk_p" 240 MHZ;
FREQUENCY PORT "xing_clk_p" 160 MHZ;
