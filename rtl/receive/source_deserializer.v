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
    reg  hold_soon = 1'b0;       // slip_step && fine_slip, so hold_count of the next cycle

    synchronizer slip_synchronizer (
        .clk      (src_clk),
        .async_in (slip_request),
        .sync_out (slip_sync)
    );

    // WORD COUNTER
    // end_due says that the counter reads 5 in the next cycle unless this one is in reset. With
    // hold_soon it gives each lane's load enable one gate from registers, because the enable
    // decoded from the counter's next state missed 240 MHz on grade 7.
    reg  [2:0] word_cycle = 3'd0;
    reg        end_due = 1'b0;
    wire       word_end = (word_cycle == 3'd5) && !hold_count;

    always @(posedge src_clk) begin
        slip_seen <= slip_sync;
        if (reset_source) begin
            slip_step <= 1'b0;
            fine_slip <= 1'b0;
            hold_soon <= 1'b0;
            hold_count <= 1'b0;
            end_due <= 1'b0;
            word_cycle <= 3'd0;
        end else begin
            slip_step <= slip_sync ^ slip_seen;
            if (slip_step)
                fine_slip <= !fine_slip;
            hold_soon <= (slip_sync ^ slip_seen) && (fine_slip ^ slip_step);
            hold_count <= hold_soon;
            if (!hold_soon)
                end_due <= hold_count ? (word_cycle == 3'd4) : (word_cycle == 3'd3);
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
    // The CRC run over a whole good frame, its own CRC included, ends at zero. Each residue bit
    // is a parity over about half the frame bits plus a constant. Its bits are taken four at a
    // time into kept nets and up to four of those into a part in part_hold, and the parts are
    // added on the way into the holding register. The split aims at two gates per stage, where
    // the XOR of eight lane shares mapped three deep. The kept nets stop most sharing between
    // residue bits, but ABC can still reuse a pair of frame bits across quads when other logic
    // in the same netlist is deeper, which leaves some parts three deep.
    localparam FRAME_BITS = 12 * LANES;

    // verilator coverage_off
    function [7:0] serial_crc(input [FRAME_BITS-1:0] bits, input [7:0] start);
        integer i;
        begin
            serial_crc = start;
            for (i = FRAME_BITS - 1; i >= 0; i = i - 1)
                serial_crc = {serial_crc[6:0], 1'b0} ^ ((serial_crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
        end
    endfunction

    // Frame bit i adds the CRC step applied i times to 0x07, so one pass gives every column.
    function [8*FRAME_BITS-1:0] parity_columns(input integer unused);
        integer i;
        integer k;
        reg [7:0] single;
        begin
            single = 8'h07;
            for (i = 0; i < FRAME_BITS; i = i + 1) begin
                for (k = 0; k < 8; k = k + 1)
                    parity_columns[k*FRAME_BITS + i] = single[k];
                single = {single[6:0], 1'b0} ^ (single[7] ? 8'h07 : 8'h00);
            end
        end
    endfunction

    function integer parity_count(input [8*FRAME_BITS-1:0] columns, input integer k);
        integer i;
        begin
            parity_count = 0;
            for (i = 0; i < FRAME_BITS; i = i + 1)
                if (columns[k*FRAME_BITS + i])
                    parity_count = parity_count + 1;
        end
    endfunction

    function integer parts_needed(input [8*FRAME_BITS-1:0] columns);
        integer k;
        integer most;
        begin
            most = 0;
            for (k = 0; k < 8; k = k + 1)
                if (parity_count(columns, k) > most)
                    most = parity_count(columns, k);
            parts_needed = (most + 15) / 16;
        end
    endfunction

    localparam [8*FRAME_BITS-1:0] COLUMNS = parity_columns(0);
    localparam                    PARTS = parts_needed(COLUMNS);

    // Mask of quad q (four frame bits at most) of part p of residue bit k at row 4 * (8p + k) + q.
    // A bit's quads are shared out over the parts in order, at most four to a part.
    function [32*PARTS*FRAME_BITS-1:0] quad_masks(input [8*FRAME_BITS-1:0] columns);
        integer i;
        integer k;
        integer rank;
        integer quads;
        integer quad;
        integer part_of;
        integer slot;
        begin
            for (i = 0; i < 32 * PARTS * FRAME_BITS; i = i + 1)
                quad_masks[i] = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                quads = (parity_count(columns, k) + 3) / 4;
                rank = 0;
                for (i = 0; i < FRAME_BITS; i = i + 1)
                    if (columns[k*FRAME_BITS + i]) begin
                        quad = rank / 4;
                        part_of = quad * PARTS / quads;
                        slot = quad - (part_of * quads + PARTS - 1) / PARTS;
                        quad_masks[(4 * (8 * part_of + k) + slot) * FRAME_BITS + i] = 1'b1;
                        rank = rank + 1;
                    end
            end
        end
    endfunction
    // verilator coverage_on

    localparam [7:0]                     ZERO_FRAME_CRC = serial_crc({FRAME_BITS{1'b0}}, 8'hFF);
    localparam [32*PARTS*FRAME_BITS-1:0] MASKS = quad_masks(COLUMNS);

    reg  [FRAME_BITS-1:0] word_hold = {FRAME_BITS{1'b0}};
    reg  [8*PARTS-1:0]    part_hold = {8*PARTS{1'b0}};
    reg                   part_ready = 1'b0;
    reg                   word_ready = 1'b0;
    wire [8*PARTS-1:0]    part;
    reg  [7:0]            residue;

    genvar row;
    generate
        for (row = 0; row < 8 * PARTS; row = row + 1) begin : part_parity
            localparam FLIP = (row < 8) && ZERO_FRAME_CRC[row % 8];

            (* keep *) wire [3:0] quad;

            assign quad[0] = ^(word_hold & MASKS[(4*row)*FRAME_BITS +: FRAME_BITS]);
            assign quad[1] = ^(word_hold & MASKS[(4*row + 1)*FRAME_BITS +: FRAME_BITS]);
            assign quad[2] = ^(word_hold & MASKS[(4*row + 2)*FRAME_BITS +: FRAME_BITS]);
            assign quad[3] = ^(word_hold & MASKS[(4*row + 3)*FRAME_BITS +: FRAME_BITS]);
            assign part[row] = ^quad ^ FLIP;
        end
    endgenerate

    integer part_number;

    always @(*) begin
        residue = 8'h00;
        for (part_number = 0; part_number < PARTS; part_number = part_number + 1)
            residue = residue ^ part_hold[8*part_number +: 8];
    end

    always @(posedge src_clk)
        if (part_ready)
            part_hold <= part;

    // HOLDING REGISTERS
    // The toggle names the register just written, which is written again only two words later.
    wire [FRAME_BITS-1:0] frame = {residue, word_hold[FRAME_BITS-1:8]};

    always @(posedge src_clk) begin
        if (reset_source) begin
            part_ready <= 1'b0;
            word_ready <= 1'b0;
            frame_toggle <= 1'b0;
        end else begin
            part_ready <= word_end;
            word_ready <= part_ready;
            if (word_ready)
                frame_toggle <= !frame_toggle;
        end
    end

    // Each lane has registered enables of its own for the word register and for the two holding
    // registers, because one enable for every lane misses 240 MHz on the eight calorimeter
    // lanes. zero_due and one_due are word_ready with the toggle, a cycle ahead. They are
    // cleared at once by the reset request, so a write is still stopped in the cycle the reset
    // arrives, and their input is low whenever that reset is let go.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_hold
            reg lane_end = 1'b0;
            reg zero_due = 1'b0;
            reg one_due = 1'b0;

            (* keep *) always @(posedge src_clk)
                lane_end <= !reset_source && end_due && !hold_soon;

            (* keep *) always @(posedge src_clk or posedge reset_request)
                if (reset_request) begin
                    zero_due <= 1'b0;
                    one_due <= 1'b0;
                end else begin
                    zero_due <= !reset_source && part_ready && (frame_toggle ^ word_ready);
                    one_due <= !reset_source && part_ready && !(frame_toggle ^ word_ready);
                end

            always @(posedge src_clk) begin
                if (lane_end)
                    word_hold[12*lane +: 12] <= word[12*lane +: 12];
                if (zero_due)
                    holding_zero[12*lane +: 12] <= frame[12*lane +: 12];
                if (one_due)
                    holding_one[12*lane +: 12] <= frame[12*lane +: 12];
            end
        end
    endgenerate

endmodule
