module ooc_compound_fields (
    input  wire clk,
    input  wire serial,
    output wire folded
);

    localparam INPUTS = 24*16 + 24 + 16*15 + 2;

    // INPUTS
    wire [INPUTS-1:0] in;

    ooc_shift_in #(.WIDTH(INPUTS)) loader (.clk(clk), .serial(serial), .parallel(in));

    // Bits above each base field's width are zero, as field_preparation leaves them.
    reg [24*16-1:0] width_mask;
    integer f, w;

    always @(*)
        for (f = 0; f < 24; f = f + 1) begin
            w = f == 5 ? 14 : f == 6 ? 10 : f == 15 ? 9 : f == 20 ? 4 : f == 21 ? 6 : f == 23 ? 4 : 8;
            width_mask[16*f +: 16] = (17'h1 << w) - 1;
        end

    // UNIT
    wire [16*16-1:0] value;
    wire [15:0]      valid;

    compound_fields #(
        .STAGES         (2)
    ) unit (
        .clk            (clk),
        .reset          (in[INPUTS-1]),
        .base_value     (in[0 +: 384] & width_mask),
        .base_valid     (in[384 +: 24]),
        .settings       (in[408 +: 240]),
        .settings_early (in[INPUTS-2]),
        .compound_value (value),
        .compound_valid (valid)
    );

    // OUTPUTS
    ooc_fold_out #(.WIDTH(16*17)) fold (.clk(clk), .parallel({valid, value}), .folded(folded));

endmodule
