// Source-domain word builder for one source, with bit slip, CRC residue and two holding registers.
module source_deserializer #(
    parameter LANES = 8,
    parameter TAP_CYCLES = 0   // cycles a complete word waits in the shift register
) (
    input  wire                src_clk,
    input  wire                reset_request,     // core domain
    input  wire [LANES-1:0]    lane_rise,
    input  wire [LANES-1:0]    lane_fall,
    input  wire                slip_request,      // core domain, one step per change

    output reg  [12*LANES-1:0] holding_zero = {12*LANES{1'b0}},   // CRC residue, frame above its CRC
    output reg  [12*LANES-1:0] holding_one = {12*LANES{1'b0}},
    output reg                 frame_toggle = 1'b0,
    output wire                presence_toggle
);

    localparam TAP = 2 * TAP_CYCLES;
    localparam SHIFT_BITS = 13 + TAP;

    wire reset_source;

    reset_synchronizer source_reset (
        .clk       (src_clk),
        .reset_in  (reset_request),
        .reset_out (reset_source)
    );

    // CLOCK PRESENCE
    // The divider has no reset so that the core keeps seeing the clock while this domain is held.
    reg [2:0] presence_count = 3'd0;

    always @(posedge src_clk)
        presence_count <= presence_count + 3'd1;

    assign presence_toggle = presence_count[2];

    // SLIP STEPS
    // Odd steps move the tap one bit later. Even steps move it back one bit and hold the word
    // counter for a cycle, so a word boundary never comes earlier than six cycles after the last.
    wire slip_sync;
    reg  slip_seen = 1'b0;
    reg  slip_step = 1'b0;
    reg  fine_slip = 1'b0;
    reg  hold_count = 1'b0;

    synchronizer slip_synchronizer (
        .clk      (src_clk),
        .async_in (slip_request),
        .sync_out (slip_sync)
    );

    // WORD COUNTER
    reg  [2:0] word_cycle = 3'd0;
    wire       word_end = (word_cycle == 3'd5) && !hold_count;

    always @(posedge src_clk) begin
        slip_seen <= slip_sync;
        if (reset_source) begin
            slip_step <= 1'b0;
            fine_slip <= 1'b0;
            hold_count <= 1'b0;
            word_cycle <= 3'd0;
        end else begin
            slip_step <= slip_sync ^ slip_seen;
            if (slip_step)
                fine_slip <= !fine_slip;
            hold_count <= slip_step && fine_slip;
            if (!hold_count)
                word_cycle <= (word_cycle == 3'd5) ? 3'd0 : word_cycle + 3'd1;
        end
    end

    // LANE SHIFT REGISTERS
    // The rising-edge bit is the earlier one of each pair.
    wire [12*LANES-1:0] word;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_shift
            reg [SHIFT_BITS-1:0] shift = {SHIFT_BITS{1'b0}};

            always @(posedge src_clk)
                shift <= {shift[SHIFT_BITS-3:0], lane_rise[lane], lane_fall[lane]};

            assign word[12*lane +: 12] = fine_slip ? shift[TAP +: 12] : shift[TAP+1 +: 12];
        end
    endgenerate

    // WORD REGISTER AND CRC RESIDUE
    // The CRC run over a whole good frame, its own CRC included, ends at zero. It is split by
    // lane over two cycles: each lane's share is taken from the word register, lane 0 carrying
    // the initial value, and the shares are added on the way into the holding register.
    reg [12*LANES-1:0] word_hold = {12*LANES{1'b0}};
    reg [8*LANES-1:0]  share_hold = {8*LANES{1'b0}};
    reg                share_ready = 1'b0;
    reg                word_ready = 1'b0;
    wire [8*LANES-1:0] share;
    reg  [7:0]         residue;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_share
            frame_crc #(
                .WIDTH   (12 * LANES),
                .INITIAL ((lane == 0) ? 8'hFF : 8'h00)
            ) share_check (
                .data ({{(12*LANES-12){1'b0}}, word_hold[12*lane +: 12]} << (12 * lane)),
                .crc  (share[8*lane +: 8])
            );
        end
    endgenerate

    integer part;

    always @(*) begin
        residue = 8'h00;
        for (part = 0; part < LANES; part = part + 1)
            residue = residue ^ share_hold[8*part +: 8];
    end

    // Each lane loads on a registered copy of word_end of its own, taken from the
    // counter's next state, because one enable for every lane misses 240 MHz on
    // the eight calorimeter lanes.
    wire [2:0] cycle_next = reset_source ? 3'd0
                          : hold_count ? word_cycle
                          : (word_cycle == 3'd5) ? 3'd0 : word_cycle + 3'd1;
    wire       end_next = (cycle_next == 3'd5) && !(!reset_source && slip_step && fine_slip);

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_hold
            reg lane_end = 1'b0;

            (* keep *) always @(posedge src_clk)
                lane_end <= end_next;

            always @(posedge src_clk)
                if (lane_end)
                    word_hold[12*lane +: 12] <= word[12*lane +: 12];
        end
    endgenerate

    always @(posedge src_clk)
        if (share_ready)
            share_hold <= share;

    // HOLDING REGISTERS
    // The toggle names the register just written, which is written again only two words later.
    always @(posedge src_clk) begin
        if (reset_source) begin
            share_ready <= 1'b0;
            word_ready <= 1'b0;
            frame_toggle <= 1'b0;
        end else begin
            share_ready <= word_end;
            word_ready <= share_ready;
            if (word_ready) begin
                if (frame_toggle)
                    holding_zero <= {residue, word_hold[12*LANES-1:8]};
                else
                    holding_one <= {residue, word_hold[12*LANES-1:8]};
                frame_toggle <= !frame_toggle;
            end
        end
    end

endmodule
