// Decision, forced and timing bits from the channels that passed.
module decision_logic #(
    parameter CHANNELS = 32,
    parameter SLICES   = 3,
    parameter ONCE     = 0                 // 1 to load only at the edge that starts a crossing
) (
    input  wire                clk,
    input  wire                reset,
    input  wire [SLICES-1:0]   tick_ring,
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

    // The bits are recomputed from the held channel results. On the decision clock of grade 7
    // the core samples them across clocks, so they may change only where a crossing starts.
    wire load_bits;

    generate
        if (ONCE) begin : crossing_load
            (* keep *) reg load;

            always @(posedge clk)
                load <= tick_ring[(2*SLICES - 2) % SLICES];

            assign load_bits = load;
        end else begin : every_tick
            assign load_bits = 1'b1;
        end
    endgenerate

    always @(posedge clk)
        if (load_bits)
            decision_bits <= {|(passed & active_timing),
                              (|passed) & ~|(passed & ~active_forced),
                              |passed};

endmodule
