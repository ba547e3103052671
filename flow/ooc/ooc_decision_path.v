module ooc_decision_path (
    input  wire clk,
    input  wire serial,
    output wire folded
);

    localparam CONDITIONS = 80;
    localparam CHANNELS   = 32;
    localparam SLICES     = 3;
    localparam PAYLOAD    = 84 + 96 + 12 + 6 + 16;
    localparam SETTINGS   = 16*15 + CONDITIONS*24 + CHANNELS*(3 + 2*CONDITIONS + 32);
    localparam INPUTS     = PAYLOAD + SETTINGS + 3;
    localparam OUTPUTS    = 3 + 2*CONDITIONS + 2*CHANNELS + 24*16 + 16;

    // PHASE
    reg [1:0] tick_phase = 2'd0;
    reg       crossing_marker = 1'b0;

    always @(posedge clk) begin
        tick_phase      <= tick_phase == SLICES - 1 ? 2'd0 : tick_phase + 2'd1;
        crossing_marker <= tick_phase == 2'd0;
    end

    // INPUTS
    wire [INPUTS-1:0] in;

    ooc_shift_in #(.WIDTH(INPUTS)) loader (.clk(clk), .serial(serial), .parallel(in));

    localparam S0 = PAYLOAD;
    localparam S1 = S0 + 16*15;
    localparam S2 = S1 + CONDITIONS*6;
    localparam S3 = S2 + CONDITIONS*2;
    localparam S4 = S3 + CONDITIONS*16;
    localparam S5 = S4 + CHANNELS*3;
    localparam S6 = S5 + CHANNELS*CONDITIONS;
    localparam S7 = S6 + CHANNELS*CONDITIONS;

    // UNIT
    wire [OUTPUTS-1:0] out;

    decision_path #(
        .CONDITIONS          (CONDITIONS),
        .CHANNELS            (CHANNELS),
        .CROSSINGS           (5)
    ) unit (
        .clk                 (clk),
        .reset               (in[INPUTS-1]),
        .crossing_marker     (crossing_marker),
        .calo_payload        (in[0 +: 84]),
        .muon_payload        (in[84 +: 96]),
        .pileup_payload      (in[180 +: 12]),
        .source_valid        (in[192 +: 6]),
        .commit_apply        (in[INPUTS-2]),
        .prescaler_reset     (in[INPUTS-3]),
        .compound_config     (in[S0 +: 16*15]),
        .condition_select    (in[S1 +: CONDITIONS*6]),
        .condition_compare   (in[S2 +: CONDITIONS*2]),
        .condition_threshold (in[S3 +: CONDITIONS*16]),
        .channel_control     (in[S4 +: CHANNELS*3]),
        .channel_enable      (in[S5 +: CHANNELS*CONDITIONS]),
        .channel_invert      (in[S6 +: CHANNELS*CONDITIONS]),
        .channel_ratio       (in[S7 +: CHANNELS*32]),
        .decision_bits       (out[0 +: 3]),
        .condition_value     (out[3 +: CONDITIONS]),
        .condition_valid     (out[3 + CONDITIONS +: CONDITIONS]),
        .channel_fired       (out[3 + 2*CONDITIONS +: CHANNELS]),
        .channel_passed      (out[3 + 2*CONDITIONS + CHANNELS +: CHANNELS]),
        .base_fields         (out[3 + 2*CONDITIONS + 2*CHANNELS +: 24*16])
    );

    // The tag is delayed in the core, outside the unit.
    assign out[OUTPUTS-16 +: 16] = in[198 +: 16];

    // OUTPUTS
    ooc_fold_out #(.WIDTH(OUTPUTS)) fold (.clk(clk), .parallel(out), .folded(folded));

endmodule
