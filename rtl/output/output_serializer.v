// Edge clock, word clock and DDR output cells of the decision lanes and their clock.
module output_serializer (
    input  wire       eclk,
    input  wire       align_word,       // CLKDIVF ALIGNWD, a rising edge slips sclk by one eclk
    input  wire       lane_reset,       // data cells only, released on a clk_core rising edge
    input  wire [3:0] lane0_bits,       // bit 3 leaves first
    input  wire [3:0] lane1_bits,
    output wire       sclk,
    output wire [1:0] dec_lane_p,
    output wire       dec_clk_p
);

    wire eclk_sync;

    ECLKSYNCB edge_sync (
        .ECLKI (eclk),
        .STOP  (1'b0),
        .ECLKO (eclk_sync)
    );

    CLKDIVF #(.DIV("2.0")) word_divider (
        .CLKI    (eclk_sync),
        .RST     (1'b0),
        .ALIGNWD (align_word),
        .CDIVX   (sclk)
    );

    // DATA LANES
    // The cells pick their eclk transfer phase when the reset goes away, so the reset is let go
    // on a core rising edge and the transfers fall on core rising edges.
    ODDRX2F lane0_cell (
        .SCLK (sclk),
        .ECLK (eclk_sync),
        .RST  (lane_reset),
        .D0   (lane0_bits[3]),
        .D1   (lane0_bits[2]),
        .D2   (lane0_bits[1]),
        .D3   (lane0_bits[0]),
        .Q    (dec_lane_p[0])
    );

    ODDRX2F lane1_cell (
        .SCLK (sclk),
        .ECLK (eclk_sync),
        .RST  (lane_reset),
        .D0   (lane1_bits[3]),
        .D1   (lane1_bits[2]),
        .D2   (lane1_bits[1]),
        .D3   (lane1_bits[0]),
        .Q    (dec_lane_p[1])
    );

    // FORWARDED CLOCK
    // A constant 1010 pattern needs no transfer phase, so this cell is never reset.
    ODDRX2F clock_cell (
        .SCLK (sclk),
        .ECLK (eclk_sync),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (dec_clk_p)
    );

endmodule
