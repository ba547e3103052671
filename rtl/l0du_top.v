// Level-0 decision unit, device top level.
module l0du_top #(
    parameter PLL_RESET_CYCLES  = 25000,    // oscillator cycles; short simulations shorten these
    parameter PHY_RESET_CYCLES  = 250000,
    parameter SDRAM_INIT_CYCLES = 24000     // SDRAM power-up wait in memory cycles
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

    // SOURCE LANES
    // Every lane passes its input delay into a 1:2 input register on its own forwarded clock.
    wire [21:0] lane_pin = {pileup_lane_p, muon3_lane_p, muon2_lane_p, muon1_lane_p,
                            muon0_lane_p, calo_lane_p};
    wire [5:0]  src_clk  = {pileup_clk_p, muon3_clk_p, muon2_clk_p, muon1_clk_p,
                            muon0_clk_p, calo_clk_p};
    wire [21:0] lane_rise;
    wire [21:0] lane_fall;

    genvar lane;
    generate
        for (lane = 0; lane < 22; lane = lane + 1) begin : lanes
            localparam SOURCE = lane < 8 ? 0 : lane < 11 ? 1 : lane < 14 ? 2 :
                                lane < 17 ? 3 : lane < 20 ? 4 : 5;
            wire delayed;

            DELAYG #(
                .DEL_MODE ("SCLK_CENTERED")
            ) input_delay (
                .A (lane_pin[lane]),
                .Z (delayed)
            );

            IDDRX1F input_register (
                .D    (delayed),
                .SCLK (src_clk[SOURCE]),
                .RST  (1'b0),
                .Q0   (lane_rise[lane]),
                .Q1   (lane_fall[lane])
            );
        end
    endgenerate

    // CROSSING CLOCK
    wire       clk_core;
    wire       clk_edge;
    wire       pll_locked;
    wire       reset_core;
    wire [1:0] tick_phase;
    wire       crossing_marker;
    wire       core_reset_request;

    wire crossing_pll_reset;
    wire reset_rx_request;

    crossing_clock crossing (
        .xing_clk           (xing_clk_p),
        .core_reset_request (core_reset_request),
        .pll_reset          (crossing_pll_reset),
        .clk_core           (clk_core),
        .clk_edge           (clk_edge),
        .pll_locked         (pll_locked),
        .reset_core         (reset_core),
        .tick_phase         (tick_phase),
        .crossing_marker    (crossing_marker),
        .phase_error        ()
    );

    // CORE
    wire [15:0]  bus_ad_out;
    wire         bus_ad_oe;
    wire         throttle_level;
    wire         clk_mem;
    wire         mem_run;
    wire [7:0]   derandomizer_level;
    wire [1:0]   derandomizer_read_row;
    wire [191:0] derandomizer_read_data;
    wire         derandomizer_fetched;
    wire         derandomizer_release;
    wire [245:0] readout_settings;

    l0du_core core (
        .clk_core           (clk_core),
        .clk_edge           (clk_edge),
        .reset_core         (reset_core),
        .pll_locked         (pll_locked),
        .crossing_marker    (crossing_marker),
        .core_reset_request (core_reset_request),
        .src_clk            (src_clk),
        .lane_rise          (lane_rise),
        .lane_fall          (lane_fall),
        .dec_lane           (dec_lane_p),
        .dec_clk            (dec_clk_p),
        .bcr_in             (bcr_in),
        .accept_in          (accept_in),
        .throttle               (throttle_level),
        .clk_mem                (clk_mem),
        .mem_run                (mem_run),
        .derandomizer_level_mem (derandomizer_level),
        .derandomizer_read_row  (derandomizer_read_row),
        .derandomizer_read_data (derandomizer_read_data),
        .derandomizer_fetched   (derandomizer_fetched),
        .derandomizer_release   (derandomizer_release),
        .readout_settings       (readout_settings),
        .bus_clk            (bus_clk),
        .bus_reset_n        (bus_reset_n),
        .bus_cs_n           (bus_cs_n),
        .bus_ale            (bus_ale),
        .bus_we_n           (bus_we_n),
        .bus_ad_in          (bus_ad),
        .bus_ad_out         (bus_ad_out),
        .bus_ad_oe          (bus_ad_oe),
        .bus_rdy            (bus_rdy),
        .bus_err            (bus_err)
    );

    assign bus_ad = bus_ad_oe ? bus_ad_out : 16'bz;

    // CLOCK-LOSS MONITOR
    clock_loss_monitor #(
        .PLL_RESET_CYCLES (PLL_RESET_CYCLES),
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
    ) monitor (
        .osc_25m                (osc_25m),
        .xing_clk               (xing_clk_p),
        .rgmii_rxc              (rgmii_rxc),
        .crossing_pll_reset     (crossing_pll_reset),
        .crossing_clock_present (),
        .reset_rx_request       (reset_rx_request),
        .phy_reset_n            (phy_reset_n)
    );

    // LOCAL OSCILLATOR CLOCKS
    wire mem_locked;
    wire clk_tx;
    wire clk_tx_shifted;
    wire tx_locked;

    oscillator_clocks oscillator (
        .osc_25m        (osc_25m),
        .clk_mem        (clk_mem),
        .mem_locked     (mem_locked),
        .clk_tx         (clk_tx),
        .clk_tx_shifted (clk_tx_shifted),
        .tx_locked      (tx_locked)
    );

    // MEMORY DOMAIN
    // The run enable is the lock through two flops, and the domain reset is its inverse, so
    // the ring pointers and the logic that moves them stop in the same edge. Only the pins
    // take the raw loss of lock.
    wire reset_mem = !mem_run;
    wire mem_pin_reset = !mem_locked;
    wire core_reset_mem;

    synchronizer memory_lock (
        .clk      (clk_mem),
        .async_in (mem_locked),
        .sync_out (mem_run)
    );

    synchronizer memory_core_reset (
        .clk      (clk_mem),
        .async_in (reset_core),
        .sync_out (core_reset_mem)
    );

    wire [6:0]   packet_fifo_space;
    wire         packet_fifo_write;
    wire [3:0]   packet_fifo_beat;
    wire [31:0]  packet_fifo_data;
    wire         packet_fifo_commit;
    wire         sdram_ready;

    memory_domain #(
        .SDRAM_INIT_CYCLES (SDRAM_INIT_CYCLES)
    ) memory (
        .clk_mem                (clk_mem),
        .mem_run                (mem_run),
        .reset_mem              (reset_mem),
        .mem_pin_reset          (mem_pin_reset),
        .core_reset_mem         (core_reset_mem),
        .derandomizer_level     (derandomizer_level),
        .derandomizer_read_row  (derandomizer_read_row),
        .derandomizer_read_data (derandomizer_read_data),
        .derandomizer_fetched   (derandomizer_fetched),
        .derandomizer_release   (derandomizer_release),
        .packet_fifo_space      (packet_fifo_space),
        .packet_fifo_write      (packet_fifo_write),
        .packet_fifo_beat       (packet_fifo_beat),
        .packet_fifo_data       (packet_fifo_data),
        .packet_fifo_commit     (packet_fifo_commit),
        .readout_settings       (readout_settings),
        .throttle_out           (throttle_out),
        .sdram_clk              (sdram_clk),
        .sdram_cke              (sdram_cke),
        .sdram_cs_n             (sdram_cs_n),
        .sdram_ras_n            (sdram_ras_n),
        .sdram_cas_n            (sdram_cas_n),
        .sdram_we_n             (sdram_we_n),
        .sdram_ba               (sdram_ba),
        .sdram_a                (sdram_a),
        .sdram_dqm              (sdram_dqm),
        .sdram_dq               (sdram_dq),
        .sdram_ready            (sdram_ready),
        .throttle_level         (throttle_level)
    );

    // ETHERNET TRANSMIT DOMAIN
    // The transmit logic runs while the synchronized lock is high and is in reset exactly
    // while it is low. Only the pins follow the raw lock asynchronously.
    wire tx_run;
    wire reset_tx     = !tx_run;
    wire tx_pin_reset = !tx_locked;

    synchronizer transmit_lock (
        .clk      (clk_tx),
        .async_in (tx_locked),
        .sync_out (tx_run)
    );

    wire link_up;

    ethernet_port ethernet (
        .clk_mem            (clk_mem),
        .mem_run            (mem_run),
        .reset_mem          (reset_mem),
        .packet_fifo_space  (packet_fifo_space),
        .packet_fifo_write  (packet_fifo_write),
        .packet_fifo_beat   (packet_fifo_beat),
        .packet_fifo_data   (packet_fifo_data),
        .packet_fifo_commit (packet_fifo_commit),
        .clk_tx             (clk_tx),
        .clk_tx_shifted     (clk_tx_shifted),
        .tx_run             (tx_run),
        .reset_tx           (reset_tx),
        .tx_pin_reset       (tx_pin_reset),
        .rgmii_rxc          (rgmii_rxc),
        .reset_rx_request   (reset_rx_request),
        .readout_settings   (readout_settings),
        .rgmii_txc          (rgmii_txc),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .rgmii_txd          (rgmii_txd),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_rxd          (rgmii_rxd),
        .phy_mdc            (phy_mdc),
        .phy_mdio           (phy_mdio),
        .link_up            (link_up)
    );

endmodule
