// Decision, forced and timing bits from the channels that passed.
module decision_logic #(
    parameter CHANNELS = 32
) (
    input  wire                clk,
    input  wire                reset,
    input  wire [CHANNELS-1:0] passed,         // held for the crossing
    input  wire [CHANNELS-1:0] forced,         // shadow settings
    input  wire [CHANNELS-1:0] timing,
    input  wire                settings_early, // one tick ahead of the flag load
    output reg  [2:0]          decision_bits   // timing, forced, decision
);

    reg                reset_local, load_flags;
    reg [CHANNELS-1:0] active_forced, active_timing;

    (* keep *) always @(posedge clk) begin
        reset_local <= reset;
        load_flags  <= settings_early;
    end

    always @(posedge clk)
        if (reset_local) begin
            active_forced <= {CHANNELS{1'b0}};
            active_timing <= {CHANNELS{1'b0}};
        end else if (load_flags) begin
            active_forced <= forced;
            active_timing <= timing;
        end

    always @(posedge clk)
        decision_bits <= {|(passed & active_timing),
                          (|passed) & ~|(passed & ~active_forced),
                          |passed};

endmodule
