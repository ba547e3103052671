module ooc_condition_array (
    input  wire clk,
    input  wire serial,
    output wire folded
);

    localparam CONDITIONS = 80;
    localparam SLICES     = 3;
    localparam INPUTS     = 40*16 + 40 + CONDITIONS*(6 + 2 + 16) + 1;

    // PHASE
    reg [1:0] tick_phase = 2'd0;
    reg       crossing_marker = 1'b0;

    always @(posedge clk) begin
        tick_phase      <= (tick_phase == SLICES - 1) ? 2'd0 : tick_phase + 2'd1;
        crossing_marker <= tick_phase == 2'd0;
    end

    // INPUTS
    wire [INPUTS-1:0] in;

    ooc_shift_in #(.WIDTH(INPUTS)) loader (.clk(clk), .serial(serial), .parallel(in));

    // UNIT
    wire [CONDITIONS-1:0] value, valid;

    condition_array #(
        .CONDITIONS      (CONDITIONS),
        .SLICES          (SLICES),
        .SLICE_EDGE      (6),
        .COPIES          (8)
    ) unit (
        .clk             (clk),
        .reset           (in[INPUTS-1]),
        .crossing_marker (crossing_marker),
        .field_value     (in[0 +: 640]),
        .field_valid     (in[640 +: 40]),
        .select          (in[680 +: CONDITIONS*6]),
        .compare         (in[680 + CONDITIONS*6 +: CONDITIONS*2]),
        .threshold       (in[680 + CONDITIONS*8 +: CONDITIONS*16]),
        .settings_early (in[INPUTS-2]),
        .condition_value (value),
        .condition_valid (valid)
    );

    // OUTPUTS
    ooc_fold_out #(.WIDTH(2*CONDITIONS)) fold (.clk(clk), .parallel({valid, value}), .folded(folded));

endmodule
