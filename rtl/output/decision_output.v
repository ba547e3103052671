// Decision word to the two output lanes and the forwarded clock.
module decision_output (
    input  wire        clk_core,
    input  wire        reset_core,
    input  wire        crossing_marker,
    input  wire [15:0] word,            // decision crossing d, upper bits from the start of crossing d + 6
    input  wire        eclk,
    input  wire        pll_locked,

    output wire [1:0]  dec_lane_p,
    output wire        dec_clk_p,
    output wire        output_aligned
);

    // WORD CLOCK ALIGNMENT
    wire sclk;
    wire align_word;

    serializer_aligner aligner (
        .clk_core   (clk_core),
        .reset_core (reset_core),
        .sclk       (sclk),
        .align_word (align_word),
        .aligned    (output_aligned)
    );

    // The cells are cleared as soon as the core reset rises and let go on a core rising edge a
    // tick after it falls, so the OR of the two registers cannot glitch.
    reg lane_reset = 1'b1;

    always @(posedge clk_core)
        lane_reset <= reset_core || !output_aligned;

    wire serializer_reset = lane_reset || reset_core;

    // LANE WORDS
    // Lane 0 is the word's low twelve bits, lane 1 the CRC over the word and its top four bits.
    // The decision bits come from the prescaler registers a tick before the lanes take them,
    // from the far side of the die, while the rest of the word is held from the crossing start.
    // The CRC is affine, so the part from the upper thirteen bits is registered a tick ahead and
    // only the decision bits' part is added in the last tick.
    wire [7:0]  upper_crc_now;
    wire [7:0]  bits_crc;
    reg  [7:0]  upper_crc = 8'd0;
    wire [7:0]  word_crc = upper_crc ^ bits_crc;
    wire [23:0] lanes_now = {word_crc, word[15:12], word[11:0]};

    frame_crc #(.WIDTH(16)) upper_unit (
        .data ({word[15:3], 3'b000}),
        .crc  (upper_crc_now)
    );

    frame_crc #(.WIDTH(16), .INITIAL(8'h00)) bits_unit (
        .data ({13'd0, word[2:0]}),
        .crc  (bits_crc)
    );

    always @(posedge clk_core)
        upper_crc <= upper_crc_now;

    // GROUPS OF FOUR BITS
    // A group taken at the end of tick phase 1 of crossing d + 6 leaves 2.5 ticks later through
    // the serializer, two bits of the previous word first, so bit 11 of word d leaves at
    // T(d + 7) + 2 ticks. The cells take each group on sclk, half a tick after it changes.
    wire [1:0] tick_phase;
    reg  [9:0] lane0_rest = 10'd0;      // bits 9 to 0 of each lane
    reg  [9:0] lane1_rest = 10'd0;
    reg  [3:0] lane0_bits = 4'd0;
    reg  [3:0] lane1_bits = 4'd0;

    tick_counter lane_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    always @(posedge clk_core) begin
        if (lane_reset) begin
            lane0_rest <= 10'd0;
            lane1_rest <= 10'd0;
            lane0_bits <= 4'd0;
            lane1_bits <= 4'd0;
        end else begin
            case (tick_phase)
                2'd1: begin
                    lane0_rest <= lanes_now[9:0];
                    lane1_rest <= lanes_now[21:12];
                    lane0_bits <= {lane0_rest[1:0], lanes_now[11:10]};
                    lane1_bits <= {lane1_rest[1:0], lanes_now[23:22]};
                end
                2'd2: begin
                    lane0_bits <= lane0_rest[9:6];
                    lane1_bits <= lane1_rest[9:6];
                end
                default: begin
                    lane0_bits <= lane0_rest[5:2];
                    lane1_bits <= lane1_rest[5:2];
                end
            endcase
        end
    end

    output_serializer serializer (
        .eclk       (eclk),
        .align_word (align_word),
        .lane_reset (serializer_reset),
        .pll_locked (pll_locked),
        .lane0_bits (lane0_bits),
        .lane1_bits (lane1_bits),
        .sclk       (sclk),
        .dec_lane_p (dec_lane_p),
        .dec_clk_p  (dec_clk_p)
    );

endmodule
