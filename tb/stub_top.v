// Inert stand-in for l0du_top that lets the testbench build without the core.
`timescale 1ps/1ps
module l0du_top #(
    parameter PLL_RESET_CYCLES  = 25000,
    parameter PHY_RESET_CYCLES  = 250000,
    parameter SDRAM_INIT_CYCLES = 24000
) (
    // CROSSING CLOCK AND DECISION OUTPUT (bank 7)
    input  wire        xing_clk_p,
    output wire        dec_clk_p,
    output wire [1:0]  dec_lane_p,

    // CALORIMETER AND MUON QUADRANT 0 (bank 6)
    input  wire        calo_clk_p,
    input  wire [7:0]  calo_lane_p,
    input  wire        muon0_clk_p,
    input  wire [2:0]  muon0_lane_p,

    // MUON QUADRANT 1 AND PILE-UP (bank 2)
    input  wire        muon1_clk_p,
    input  wire [2:0]  muon1_lane_p,
    input  wire        pileup_clk_p,
    input  wire [1:0]  pileup_lane_p,

    // MUON QUADRANTS 2 AND 3 (bank 3)
    input  wire        muon2_clk_p,
    input  wire [2:0]  muon2_lane_p,
    input  wire        muon3_clk_p,
    input  wire [2:0]  muon3_lane_p,

    // LOCAL OSCILLATOR AND TIMING LINES (banks 0 and 1)
    input  wire        osc_25m,
    input  wire        bcr_in,
    input  wire        accept_in,
    output wire        throttle_out,

    // SDRAM (banks 0 and 1)
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    // RGMII PHY (banks 0 and 1)
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    // REGISTER BUS (bank 4)
    input  wire        bus_clk,
    input  wire        bus_reset_n,
    input  wire        bus_cs_n,
    input  wire        bus_ale,
    input  wire        bus_we_n,
    inout  wire [15:0] bus_ad,
    output wire        bus_rdy,
    output wire        bus_err
);

    assign dec_clk_p = 1'b0;
    assign dec_lane_p = 2'b00;
    assign throttle_out = 1'b0;
    assign sdram_clk = 1'b0;
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_ba = 2'b00;
    assign sdram_a = 13'd0;
    assign sdram_dqm = 4'hf;
    assign sdram_dq = 32'hzzzzzzzz;
    assign rgmii_txc = 1'b0;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd = 4'h0;
    assign phy_mdc = 1'b0;
    assign phy_mdio = 1'bz;
    assign phy_reset_n = 1'b0;
    assign bus_ad = 16'hzzzz;
    assign bus_rdy = 1'b0;
    assign bus_err = 1'b0;

endmodule
