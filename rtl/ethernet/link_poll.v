// Link-status poll of the PHY over MDIO, one read of register 1 every 66 MDC periods.
module link_poll (
    input  wire       clk_tx,
    input  wire       tx_run,
    input  wire       reset_tx,
    input  wire       tx_pin_reset,
    input  wire [4:0] phy_address,
    input  wire       receive_clock_absent,   // synchronized in clk_tx
    output reg        phy_mdc = 1'b0,
    inout  wire       phy_mdio,
    output reg        link_up = 1'b0
);

    localparam LAST_BIT     = 7'd65;  // 64-bit read frame and two idle periods, 33.8 us
    localparam FIRST_RELEASE = 7'd46; // turnaround, the PHY drives from here
    localparam ANSWER_BIT   = 7'd47;  // second turnaround bit, 0 from a PHY that answers
    localparam STATUS_BIT   = 7'd61;  // data bit 2, link status

    reg [5:0] divider = 6'd0;
    reg [6:0] bit_count = 7'd0;
    reg       mdio_out = 1'b1;
    reg       mdio_enable = 1'b0;
    reg       answered = 1'b0;
    reg       status = 1'b0;

    wire       mdio_in;
    wire [6:0] next_bit = bit_count == LAST_BIT ? 7'd0 : bit_count + 7'd1;
    wire [6:0] address_bit = 7'd40 - next_bit;

    // COMMAND BITS
    // Preamble, start 01, read 10, PHY address, register 00001.
    reg drive_value;

    always @*
        if (next_bit < 7'd32)
            drive_value = 1'b1;
        else if (next_bit < 7'd36)
            drive_value = next_bit == 7'd33 || next_bit == 7'd34;
        else if (next_bit < 7'd41)
            drive_value = phy_address[address_bit[2:0]];
        else
            drive_value = next_bit == 7'd45;

    // The bit count moves only at the end of an MDC period, so the next bit is registered a
    // cycle before the pins take it. The PHY address is therefore read a cycle earlier.
    reg drive_ahead = 1'b1;
    reg enable_ahead = 1'b0;

    always @(posedge clk_tx) begin
        drive_ahead  <= drive_value;
        enable_ahead <= next_bit < FIRST_RELEASE;
    end

    // MDC AND MDIO PINS
    // The command changes with the falling edge of MDC, so the PHY samples it half a
    // period later on the rising edge.
    always @(posedge clk_tx or posedge tx_pin_reset)
        if (tx_pin_reset) begin
            phy_mdc     <= 1'b0;
            mdio_enable <= 1'b0;
            mdio_out    <= 1'b1;
        end else if (reset_tx) begin
            phy_mdc     <= 1'b0;
            mdio_enable <= 1'b0;
            mdio_out    <= 1'b1;
        end else begin
            phy_mdc <= divider >= 6'd31 && divider != 6'd63;
            if (divider == 6'd63) begin
                mdio_enable <= enable_ahead;
                mdio_out    <= drive_ahead;
            end
        end

    assign phy_mdio = mdio_enable ? mdio_out : 1'bz;

    synchronizer mdio_sync (
        .clk      (clk_tx),
        .async_in (phy_mdio),
        .sync_out (mdio_in)
    );

    // ANSWER
    // The PHY changes its bit after the rising edge of MDC, so the bit is taken from the
    // sample two cycles before that edge.
    always @(posedge clk_tx)
        if (reset_tx) begin
            divider   <= 6'd0;
            bit_count <= 7'd0;
            answered  <= 1'b0;
            status    <= 1'b0;
            link_up   <= 1'b0;
        end else begin
            divider <= divider + 6'd1;
            if (divider == 6'd63)
                bit_count <= next_bit;
            if (divider == 6'd32 && bit_count == ANSWER_BIT)
                answered <= !mdio_in;
            if (divider == 6'd32 && bit_count == STATUS_BIT)
                status <= mdio_in;
            if (divider == 6'd63 && bit_count == LAST_BIT)
                link_up <= answered && status && !receive_clock_absent;
            else if (receive_clock_absent)
                link_up <= 1'b0;
        end

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks the early bit at every use.
`ifdef TICK_CHECK_SCOPE
    reg [4:0] address_before = 5'd0;

    always @(posedge clk_tx) begin
        address_before <= phy_address;
        if (!reset_tx && divider == 6'd63
                && (drive_ahead != drive_value || enable_ahead != (next_bit < FIRST_RELEASE))
                && address_before == phy_address) begin
            $display("[%0t] FAIL: %m early MDIO bit differs from the bit sent", $time);
            $fatal(1);
        end
    end
`endif

endmodule
