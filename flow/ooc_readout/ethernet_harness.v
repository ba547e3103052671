// Out-of-context harness of the Ethernet port on the RGMII and management pins.
module ethernet_harness (
    input  wire       clk_mem,
    input  wire       clk_tx,
    input  wire       serial_mem,
    input  wire       serial_tx,
    output wire       folded_mem,
    output wire       folded_tx,

    // PHY PINS
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,
    output wire       phy_mdc,
    inout  wire       phy_mdio
);

    // MEMORY CLOCK INPUTS
    // The settings and the receive reset request are loaded here as well, because both
    // reach the port through its own crossings.
    localparam MEM_BITS = 1 + 1 + 4 + 32 + 1 + 246 + 1;

    wire [MEM_BITS-1:0] mem_in;

    ooc_shift_in #(.WIDTH(MEM_BITS)) mem_loader (
        .clk      (clk_mem),
        .serial   (serial_mem),
        .parallel (mem_in)
    );

    wire mem_run = mem_in[0];

    // TRANSMIT CLOCK INPUTS
    wire [1:0] tx_in;

    ooc_shift_in #(.WIDTH(2)) tx_loader (
        .clk      (clk_tx),
        .serial   (serial_tx),
        .parallel (tx_in)
    );

    wire tx_run = tx_in[0];

    // ETHERNET PORT
    // The transmit clock pin stands in for both PLL outputs, so rgmii_txc is not shifted.
    wire [6:0] fifo_space;
    wire       link_up;

    ethernet_port ethernet (
        .clk_mem            (clk_mem),
        .mem_run            (mem_run),
        .reset_mem          (!mem_run),
        .packet_fifo_space  (fifo_space),
        .packet_fifo_write  (mem_in[1]),
        .packet_fifo_beat   (mem_in[2 +: 4]),
        .packet_fifo_data   (mem_in[6 +: 32]),
        .packet_fifo_commit (mem_in[38]),
        .clk_tx             (clk_tx),
        .clk_tx_shifted     (clk_tx),
        .tx_run             (tx_run),
        .reset_tx           (!tx_run),
        .tx_pin_reset       (tx_in[1]),
        .rgmii_rxc          (rgmii_rxc),
        .reset_rx_request   (mem_in[39]),
        .readout_settings   (mem_in[40 +: 246]),
        .rgmii_txc          (rgmii_txc),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .rgmii_txd          (rgmii_txd),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_rxd          (rgmii_rxd),
        .phy_mdc            (phy_mdc),
        .phy_mdio           (phy_mdio),
        .link_up            (link_up)
    );

    // OUTPUT FOLDS
    ooc_fold_out #(.WIDTH(7)) mem_fold (
        .clk      (clk_mem),
        .parallel (fifo_space),
        .folded   (folded_mem)
    );

    ooc_fold_out #(.WIDTH(1)) tx_fold (
        .clk      (clk_tx),
        .parallel (link_up),
        .folded   (folded_tx)
    );

endmodule
