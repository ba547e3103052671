// Fractional prescalers, one accumulator per channel, and the registered decision bits.
module prescaler_bank #(
    parameter CHANNELS    = 32,
    parameter SLICES      = 3,
    parameter FIRED_EDGE  = 12           // edge that loads the fired bits
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire [SLICES-1:0]     tick_ring,
    input  wire [CHANNELS-1:0]   fired,          // held for the crossing
    input  wire [CHANNELS-1:0]   decision_fired, // copy of fired beside the decision bits
    input  wire [CHANNELS*32-1:0] ratio,         // shadow settings
    input  wire [CHANNELS-1:0]   forced,
    input  wire [CHANNELS-1:0]   timing,
    input  wire                  clear,          // staged prescaler reset
    input  wire                  settings_early, // one tick ahead of the ratio load
    output reg  [CHANNELS-1:0]   passed,
    output reg  [2:0]            decision_bits   // timing, forced, decision
);

    genvar k;

    wire [CHANNELS-1:0] pass_terms, any_terms, unforced_terms, timing_terms;

    // ACCUMULATORS
    // The ratio and the channel flags load, and a prescaler reset clears the
    // accumulator, two ticks before the commit crossing updates it. The tick
    // between never updates, so the fire term formed there sees the values of
    // the update tick, and the clear stays off the adder inputs.
    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel
            reg         reset_local, clear_local, load_ratio, restart;
            reg         update;          // first tick of the fired bits
            reg  [31:0] active_ratio;
            reg         active_forced, active_timing;
            reg  [31:0] accumulator;
            wire [33:0] sum = {1'b0, accumulator, 1'b1} + {1'b0, active_ratio, 1'b1};

            // Accumulators move once per crossing. Each channel has its own strobes,
            // and keep stops synthesis from merging them with strobes of the same
            // phase elsewhere in the decision path.
            (* keep *) always @(posedge clk) begin
                reset_local <= reset;
                clear_local <= clear;
                load_ratio  <= settings_early;
                restart     <= reset | (settings_early & clear_local);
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

            // EARLY FIRE TERM
            // A reset in the tick before the update clears the ratio and the
            // accumulator, which leaves no carry.
            reg early_pass, early_unforced, early_timing;

            always @(posedge clk) begin
                early_pass     <= sum[33] & ~reset_local;
                early_unforced <= sum[33] & ~reset_local & ~active_forced;
                early_timing   <= sum[33] & ~reset_local & active_timing;
            end

`ifdef TICK_CHECK_SCOPE
            // The RTL testbench build checks the early terms in every update tick.
            always @(posedge clk)
                if (!reset_local && update
                        && {early_pass, early_unforced, early_timing}
                           !== {sum[33], sum[33] & ~active_forced, sum[33] & active_timing}) begin
                    $display("[%0t] FAIL: %m early fire term %b, the update tick gives %b", $time,
                             {early_pass, early_unforced, early_timing},
                             {sum[33], sum[33] & ~active_forced, sum[33] & active_timing});
                    $fatal(1);
                end
`endif

            assign pass_terms[k]     = fired[k] & early_pass;
            assign unforced_terms[k] = decision_fired[k] & early_unforced;
            assign timing_terms[k]   = decision_fired[k] & early_timing;
            assign any_terms[k]      = decision_fired[k] & early_pass;

            always @(posedge clk)
                if (reset_local)
                    passed[k] <= 1'b0;
                else if (update)
                    passed[k] <= pass_terms[k];
        end
    endgenerate

    // DECISION BITS
    // The bits load with the passed bits, so the lane and record registers take them
    // from a register a tick later.
    reg  reset_bits, update_bits;
    wire [2:0] bits_next;

    (* keep *) always @(posedge clk) begin
        reset_bits  <= reset;
        update_bits <= tick_ring[(FIRED_EDGE + SLICES - 1) % SLICES];
    end

    decision_logic #(
        .CHANNELS        (CHANNELS)
    ) decision (
        .passed          (any_terms),
        .passed_unforced (unforced_terms),
        .passed_timing   (timing_terms),
        .decision_bits   (bits_next)
    );

    always @(posedge clk)
        if (reset_bits)
            decision_bits <= 3'd0;
        else if (update_bits)
            decision_bits <= bits_next;

endmodule
