// Sixteen shadow chains with their shift enable tree and the parallel settings they hold.
module settings_chains #(
    parameter CONDITIONS = 80,
    parameter CHANNELS   = 32
) (
    input  wire                           clk_core,
    input  wire                           reset_core,
    input  wire                           shift_root,
    input  wire [15:0]                    shift_word,

    output wire [16*15-1:0]               compound_config,
    output wire [CONDITIONS*6-1:0]        condition_select,
    output wire [CONDITIONS*2-1:0]        condition_compare,
    output wire [CONDITIONS*16-1:0]       condition_threshold,
    output wire [CHANNELS*3-1:0]          channel_control,
    output wire [CHANNELS*CONDITIONS-1:0] channel_enable,
    output wire [CHANNELS*CONDITIONS-1:0] channel_invert,
    output wire [CHANNELS*32-1:0]         channel_ratio
);

    localparam GENERATORS = 16;
    localparam MASK_WORDS = (CONDITIONS + 15) / 16;
    localparam COND_BASE  = GENERATORS;
    localparam CHAN_BASE  = COND_BASE + 3 * (CONDITIONS / 2);
    localparam RATIO_BASE = CHAN_BASE + 2 * MASK_WORDS * CHANNELS;
    localparam FLAG_BASE  = RATIO_BASE + 2 * CHANNELS;
    localparam FLAG_WORDS = (CHANNELS + 4) / 5;
    localparam WORDS      = FLAG_BASE + FLAG_WORDS;

    localparam LEVEL1 = (WORDS + 127) / 128;
    localparam LEVEL2 = (WORDS + 31) / 32;
    localparam LEVEL3 = (WORDS + 1) / 2;

    genvar i, p;

    // ENABLE TREE
    // Every register of a level is placed at the middle of its loads. keep on each process
    // stops synthesis from merging the copies of one level into one register.
    reg [LEVEL1-1:0] enable1 = {LEVEL1{1'b0}};
    reg [LEVEL2-1:0] enable2 = {LEVEL2{1'b0}};
    reg [LEVEL3-1:0] enable3 = {LEVEL3{1'b0}};

    generate
        for (i = 0; i < LEVEL1; i = i + 1) begin : level1
            (* keep *) always @(posedge clk_core)
                enable1[i] <= shift_root && !reset_core;
        end
        for (i = 0; i < LEVEL2; i = i + 1) begin : level2
            (* keep *) always @(posedge clk_core)
                enable2[i] <= enable1[i / 4] && !reset_core;
        end
        // The last level takes the core reset from a register per level-2 branch, so a shift
        // step that is already at level 2 when the reset begins still completes. The chain
        // content is reloaded whole after every core reset, so the step changes nothing read.
        for (i = 0; i < LEVEL2; i = i + 1) begin : level3_reset
            reg reset_branch = 1'b1;

            (* keep *) always @(posedge clk_core)
                reset_branch <= reset_core;
        end
        for (i = 0; i < LEVEL3; i = i + 1) begin : level3
            (* keep *) always @(posedge clk_core)
                enable3[i] <= enable2[i / 16] && !level3_reset[i / 16].reset_branch;
        end
    endgenerate

    // DATA DELAY
    // Three registers match the three levels below the root.
    reg [15:0] head1 = 16'd0, head2 = 16'd0, head3 = 16'd0;

    always @(posedge clk_core) begin
        head1 <= shift_word;
        head2 <= head1;
        head3 <= head2;
    end

    // CHAINS
    // Position p of chain i holds bit i of word p once the load is complete.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16*WORDS-1:0] position;     // empty tail positions are left open
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (p = 0; p < WORDS; p = p + 1) begin : link
            reg [15:0] bits = 16'd0;

            always @(posedge clk_core)
                if (enable3[p / 2])
                    bits <= (p == 0) ? head3 : position[16*(p-1) +: 16];

            assign position[16*p +: 16] = bits;
        end
    endgenerate

    // PARALLEL OUTPUTS
    generate
        for (i = 0; i < GENERATORS; i = i + 1) begin : compound
            assign compound_config[15*i +: 15] = position[16*i +: 15];
        end

        for (i = 0; i < CONDITIONS; i = i + 1) begin : condition
            localparam PAIR = COND_BASE + 3 * (i / 2);
            localparam BYTE = 8 * (i % 2);

            assign condition_select[6*i +: 6]     = position[16*PAIR + BYTE +: 6];
            assign condition_compare[2*i +: 2]    = position[16*PAIR + BYTE + 6 +: 2];
            assign condition_threshold[16*i +: 16] = position[16*(PAIR + 1 + i % 2) +: 16];
        end

        for (i = 0; i < CHANNELS; i = i + 1) begin : channel
            localparam BLOCK = CHAN_BASE + 2 * MASK_WORDS * i;
            localparam FLAGS = FLAG_BASE + i % FLAG_WORDS;
            localparam SHIFT = 3 * (i / FLAG_WORDS);

            for (p = 0; p < MASK_WORDS; p = p + 1) begin : mask
                localparam WIDTH = (CONDITIONS - 16 * p < 16) ? CONDITIONS - 16 * p : 16;

                assign channel_enable[CONDITIONS*i + 16*p +: WIDTH] = position[16*(BLOCK + 2*p) +: WIDTH];
                assign channel_invert[CONDITIONS*i + 16*p +: WIDTH] = position[16*(BLOCK + 2*p + 1) +: WIDTH];
            end

            assign channel_ratio[32*i +: 32] = {position[16*(RATIO_BASE + 2*i + 1) +: 16],
                                                position[16*(RATIO_BASE + 2*i) +: 16]};
            assign channel_control[3*i +: 3] = position[16*FLAGS + SHIFT +: 3];
        end
    endgenerate

endmodule
