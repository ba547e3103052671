// Out-of-context harness of the decision output on the crossing PLL and the bank 7 pins.
module output_harness (
    input  wire       xing_clk_p,
    output wire       dec_clk_p,
    output wire [1:0] dec_lane_p
);

    wire       clk_core;
    wire       clk_edge;
    wire       reset_core;
    wire [1:0] tick_phase;
    wire       crossing_marker;

    crossing_clock clocks (
        .xing_clk           (xing_clk_p),
        .core_reset_request (1'b0),
        .pll_reset          (1'b0),
        .clk_core           (clk_core),
        .clk_edge           (clk_edge),
        .pll_locked         (),
        .reset_core         (reset_core),
        .tick_phase         (tick_phase),
        .crossing_marker    (crossing_marker),
        .phase_error        ()
    );

    // WORD SOURCE
    reg [15:0] word = 16'h0001;

    always @(posedge clk_core)
        if (tick_phase == 2'd2)
            word <= {word[14:0], word[15] ^ word[14] ^ word[12] ^ word[3]};

    decision_output decision (
        .clk_core       (clk_core),
        .reset_core     (reset_core),
        .crossing_marker (crossing_marker),
        .word           (word),
        .eclk           (clk_edge),
        .pll_locked     (1'b1),
        .dec_lane_p     (dec_lane_p),
        .dec_clk_p      (dec_clk_p),
        .output_aligned ()
    );

endmodule
