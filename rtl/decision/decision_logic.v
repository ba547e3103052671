// Decision, forced and timing bits from the channels that passed.
module decision_logic #(
    parameter CHANNELS = 32
) (
    input  wire [CHANNELS-1:0] passed,           // held for the crossing
    input  wire [CHANNELS-1:0] passed_unforced,
    input  wire [CHANNELS-1:0] passed_timing,
    output wire [2:0]          decision_bits     // timing, forced, decision
);

    // Not registered: the lane and record registers take the bits at the end of the same tick.
    assign decision_bits = {|passed_timing, (|passed) & ~|passed_unforced, |passed};

endmodule
