module ooc_channel_unit (
    input  wire clk,
    input  wire serial,
    output wire folded
);

    localparam CONDITIONS = 80;
    localparam CHANNELS   = 32;
    localparam SLICES     = 3;
    localparam SETTINGS   = CHANNELS*(3 + 2*CONDITIONS + 32) + 1;
    localparam INPUTS     = 2*CONDITIONS + SETTINGS + 4;

    // PHASE
    reg [SLICES-1:0] tick_ring = 1;

    always @(posedge clk)
        tick_ring <= {tick_ring[SLICES-2:0], tick_ring[SLICES-1]};

    // INPUTS
    wire [INPUTS-1:0] in;

    ooc_shift_in #(.WIDTH(INPUTS)) loader (.clk(clk), .serial(serial), .parallel(in));

    wire [CONDITIONS-1:0]          value    = in[0 +: CONDITIONS];
    wire [CONDITIONS-1:0]          valid    = in[CONDITIONS +: CONDITIONS];
    wire [CHANNELS*3-1:0]          control  = in[2*CONDITIONS +: CHANNELS*3];
    wire [CHANNELS*CONDITIONS-1:0] enable   = in[2*CONDITIONS + CHANNELS*3 +: CHANNELS*CONDITIONS];
    wire [CHANNELS*CONDITIONS-1:0] invert   = in[2*CONDITIONS + CHANNELS*(3+CONDITIONS) +: CHANNELS*CONDITIONS];
    wire [CHANNELS*32-1:0]         ratio    = in[2*CONDITIONS + CHANNELS*(3+2*CONDITIONS) +: CHANNELS*32];
    wire                           clear    = in[INPUTS-5];
    wire                           reset    = in[INPUTS-1];

    reg [CHANNELS-1:0] channel_on, forced, timing;
    integer k;

    always @(*)
        for (k = 0; k < CHANNELS; k = k + 1) begin
            channel_on[k] = control[3*k];
            forced[k]     = control[3*k+1];
            timing[k]     = control[3*k+2];
        end

    // UNIT
    wire [CHANNELS-1:0] fired, decision_fired, passed;
    wire [2:0]          decision_bits;

    channel_matrix #(
        .CONDITIONS       (CONDITIONS),
        .CHANNELS         (CHANNELS),
        .STAGES           (2)
    ) matrix (
        .clk              (clk),
        .reset            (reset),
        .condition_value  (value),
        .condition_valid  (valid),
        .enable           (channel_on),
        .condition_enable (enable),
        .condition_invert (invert),
        .settings_early (in[INPUTS-2]),
        .fired            (fired),
        .decision_fired   (decision_fired)
    );

    prescaler_bank #(
        .CHANNELS      (CHANNELS),
        .SLICES        (SLICES),
        .FIRED_EDGE    (12)
    ) prescalers (
        .clk           (clk),
        .reset         (reset),
        .tick_ring     (tick_ring),
        .fired         (fired),
        .decision_fired (decision_fired),
        .ratio         (ratio),
        .forced        (forced),
        .timing        (timing),
        .clear         (clear),
        .settings_early (in[INPUTS-3]),
        .passed        (passed),
        .decision_bits (decision_bits)
    );

    // OUTPUTS
    ooc_fold_out #(.WIDTH(2*CHANNELS + 3)) fold (
        .clk      (clk),
        .parallel ({decision_bits, passed, fired}),
        .folded   (folded)
    );

endmodule
