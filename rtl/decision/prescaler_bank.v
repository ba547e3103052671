// Fractional prescalers, one accumulator per channel.
module prescaler_bank #(
    parameter CHANNELS    = 32,
    parameter SLICES      = 3,
    parameter FIRED_EDGE  = 12           // edge that loads the fired bits
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire [SLICES-1:0]     tick_ring,
    input  wire [CHANNELS-1:0]   fired,          // held for the crossing
    input  wire [CHANNELS*32-1:0] ratio,         // shadow settings
    input  wire [CHANNELS-1:0]   forced,
    input  wire [CHANNELS-1:0]   timing,
    input  wire                  clear,          // staged prescaler reset
    input  wire                  settings_early, // one tick ahead of the ratio load
    output reg  [CHANNELS-1:0]   passed,
    output reg  [CHANNELS-1:0]   passed_unforced, // passed and not a forced-trigger channel
    output reg  [CHANNELS-1:0]   passed_timing    // passed and a timing channel
);

    genvar k;

    // ACCUMULATORS
    // A prescaler reset clears the accumulators in the tick before the commit
    // crossing updates them, which keeps the clear off the adder inputs.
    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel
            reg         reset_local, load_ratio, restart;
            reg         update;          // first tick of the fired bits
            reg  [31:0] active_ratio;
            reg         active_forced, active_timing;
            reg  [31:0] accumulator;
            wire [33:0] sum = {1'b0, accumulator, 1'b1} + {1'b0, active_ratio, 1'b1};

            // Accumulators move once per crossing. Each channel has its own strobe,
            // and keep stops synthesis from merging it with a strobe of the same
            // phase elsewhere in the decision path.
            (* keep *) always @(posedge clk) begin
                reset_local <= reset;
                load_ratio  <= settings_early;
                restart     <= reset | (settings_early & clear);
                update      <= tick_ring[(FIRED_EDGE + SLICES - 1) % SLICES];
            end

            always @(posedge clk)
                if (reset_local) begin
                    active_ratio  <= 32'd0;
                    active_forced <= 1'b0;
                    active_timing <= 1'b0;
                end else if (load_ratio) begin
                    active_ratio  <= ratio[32*k +: 32];
                    active_forced <= forced[k];
                    active_timing <= timing[k];
                end

            always @(posedge clk)
                if (restart)
                    accumulator <= 32'd0;
                else if (update && fired[k])
                    accumulator <= sum[32:1];

            // The channel types are applied here, so the decision bits need only wide ORs.
            wire pass_now = fired[k] & sum[33];

            always @(posedge clk)
                if (reset_local) begin
                    passed[k]          <= 1'b0;
                    passed_unforced[k] <= 1'b0;
                    passed_timing[k]   <= 1'b0;
                end else if (update) begin
                    passed[k]          <= pass_now;
                    passed_unforced[k] <= pass_now & ~active_forced;
                    passed_timing[k]   <= pass_now & active_timing;
                end
        end
    endgenerate

endmodule
