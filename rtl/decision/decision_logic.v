// Decision, forced and timing bits from the channels that passed.
module decision_logic #(
    parameter CHANNELS = 32
) (
    input  wire [CHANNELS-1:0] passed,
    input  wire [CHANNELS-1:0] passed_unforced,
    input  wire [CHANNELS-1:0] passed_timing,
    output wire [2:0]          decision_bits     // timing, forced, decision
);

    assign decision_bits = {|passed_timing, (|passed) & ~|passed_unforced, |passed};

endmodule
