// Channel matrix: a programmable AND over the conditions for every channel.
module channel_matrix #(
    parameter CONDITIONS = 80,
    parameter CHANNELS   = 32,
    parameter STAGES     = 4,            // 4 and 3 add input registers, 2 splits the AND, 1 does it all in one tick
    parameter GROUP      = 16,           // conditions per partial AND
    parameter COPIES     = 4             // input register copies, each feeding a block of channels
) (
    input  wire                              clk,
    input  wire                              reset,
    input  wire [CONDITIONS-1:0]             condition_value,  // held for the crossing
    input  wire [CONDITIONS-1:0]             condition_valid,
    input  wire [CHANNELS-1:0]               enable,           // shadow settings
    input  wire [CHANNELS*CONDITIONS-1:0]    condition_enable,
    input  wire [CHANNELS*CONDITIONS-1:0]    condition_invert,
    input  wire                              settings_early,   // one tick ahead of the load
    output reg  [CHANNELS-1:0]               fired,
    output reg  [CHANNELS-1:0]               decision_fired    // copy for the decision bits
);

    localparam GROUPS  = (CONDITIONS + GROUP - 1) / GROUP;
    localparam INPUT   = STAGES >= 4 ? 2 : STAGES >= 3 ? 1 : 0;
    localparam PARTIAL = STAGES >= 2 ? 1 : 0;

    genvar k, g;

    // INPUT REGISTERS
    // The conditions come from all over the crossbar, so they get up to two ticks
    // of their own to reach the matrix: a first level in half as many copies, then
    // one copy per block of channels.
    localparam BLOCK = (CHANNELS + COPIES - 1) / COPIES;
    localparam FIRST = (COPIES + 1) / 2;

    wire [FIRST*CONDITIONS-1:0]  value_first, valid_first;
    wire [COPIES*CONDITIONS-1:0] value_copies, valid_copies;

    generate
        for (k = 0; k < FIRST; k = k + 1) begin : first_copy
            reg [CONDITIONS-1:0] value, valid;
            if (INPUT >= 2) begin : first_register
                (* keep *) always @(posedge clk) begin
                    value <= condition_value;
                    valid <= condition_valid;
                end
            end else begin : first_direct
                always @(*) begin
                    value = condition_value;
                    valid = condition_valid;
                end
            end
            assign value_first[k*CONDITIONS +: CONDITIONS] = value;
            assign valid_first[k*CONDITIONS +: CONDITIONS] = valid;
        end

        for (k = 0; k < COPIES; k = k + 1) begin : input_copy
            reg [CONDITIONS-1:0] value, valid;
            if (INPUT >= 1) begin : input_register
                (* keep *) always @(posedge clk) begin
                    value <= value_first[(k/2)*CONDITIONS +: CONDITIONS];
                    valid <= valid_first[(k/2)*CONDITIONS +: CONDITIONS];
                end
            end else begin : input_direct
                always @(*) begin
                    value = condition_value;
                    valid = condition_valid;
                end
            end
            assign value_copies[k*CONDITIONS +: CONDITIONS] = value;
            assign valid_copies[k*CONDITIONS +: CONDITIONS] = valid;
        end
    endgenerate

    // ACTIVE SETTINGS
    // The enable and invert bits load when the commit crossing reaches the
    // terms, the channel enable and the any-condition flag one stage later.
    // The shadow enables stay frozen from before commit_apply until after the
    // last load, so their OR is registered on the way.
    wire [CHANNELS*CONDITIONS-1:0] active_enable, active_invert;
    wire [CHANNELS-1:0]            active_channel, active_any;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel_settings
            reg                      reset_local;
            reg [INPUT+PARTIAL:0]    load;
            reg [CONDITIONS-1:0]     enable_bits, invert_bits;
            reg                      channel_bit, any_bit, staged_any;
            wire                     load_terms = load[INPUT];
            wire                     load_final = load[INPUT+PARTIAL];

            integer                  d;

            (* keep *) always @(posedge clk) begin
                reset_local <= reset;
                load[0]     <= settings_early;
                for (d = 1; d <= INPUT + PARTIAL; d = d + 1)
                    load[d] <= load[d-1];
            end

            // The OR is taken in two registered levels, eight bits at a time first, because the
            // enables sit all along the settings chain. The shadow is frozen for hundreds of
            // ticks before the commit apply, so both levels hold the final OR at the load.
            localparam ANY_PARTS = (CONDITIONS + 7) / 8;
            wire [ANY_PARTS*8-1:0] enable_padded = {{(ANY_PARTS*8-CONDITIONS){1'b0}},
                                                    condition_enable[k*CONDITIONS +: CONDITIONS]};
            reg  [ANY_PARTS-1:0]   any_part;
            integer                part;

            always @(posedge clk) begin
                for (part = 0; part < ANY_PARTS; part = part + 1)
                    any_part[part] <= |enable_padded[8*part +: 8];
                staged_any <= |any_part;
            end

            // The RTL testbench build defines TICK_CHECK_SCOPE and checks the staged OR at each load.
`ifdef TICK_CHECK_SCOPE
            always @(posedge clk)
                if (!reset_local && load_final
                        && staged_any != |condition_enable[k*CONDITIONS +: CONDITIONS]) begin
                    $display("[%0t] FAIL: %m staged any-condition flag differs from the shadow enables at the load", $time);
                    $fatal(1);
                end
`endif

            always @(posedge clk)
                if (reset_local) begin
                    enable_bits <= {CONDITIONS{1'b0}};
                    invert_bits <= {CONDITIONS{1'b0}};
                end else if (load_terms) begin
                    enable_bits <= condition_enable[k*CONDITIONS +: CONDITIONS];
                    invert_bits <= condition_invert[k*CONDITIONS +: CONDITIONS];
                end

            always @(posedge clk)
                if (reset_local) begin
                    channel_bit <= 1'b0;
                    any_bit     <= 1'b0;
                end else if (load_final) begin
                    channel_bit <= enable[k];
                    any_bit     <= staged_any;
                end

            assign active_enable[k*CONDITIONS +: CONDITIONS] = enable_bits;
            assign active_invert[k*CONDITIONS +: CONDITIONS] = invert_bits;
            assign active_channel[k] = channel_bit;
            assign active_any[k]     = any_bit;
        end
    endgenerate

    // CONDITION TERMS
    // An enabled condition must be valid and true after the invert.
    wire [CHANNELS*GROUPS-1:0] partial_next;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel
            wire [CONDITIONS-1:0]   value = value_copies[(k/BLOCK)*CONDITIONS +: CONDITIONS];
            wire [CONDITIONS-1:0]   valid = valid_copies[(k/BLOCK)*CONDITIONS +: CONDITIONS];
            wire [GROUPS*GROUP-1:0] term;
            for (g = 0; g < GROUPS*GROUP; g = g + 1) begin : condition
                if (g < CONDITIONS) begin : used
                    assign term[g] = ~active_enable[k*CONDITIONS + g]
                        | (valid[g] & (value[g] ^ active_invert[k*CONDITIONS + g]));
                end else begin : padding
                    assign term[g] = 1'b1;
                end
            end
            for (g = 0; g < GROUPS; g = g + 1) begin : group
                assign partial_next[k*GROUPS + g] = &term[g*GROUP +: GROUP];
            end
        end
    endgenerate

    // PARTIAL AND FINAL AND
    reg [CHANNELS*GROUPS-1:0] partial;

    generate
        if (PARTIAL) begin : partial_register
            always @(posedge clk)
                partial <= partial_next;
        end else begin : partial_direct
            always @(*)
                partial = partial_next;
        end
    endgenerate

    // The decision bits gather all channels in one tick, so they get their own copy of fired.
    integer n;

    (* keep *) always @(posedge clk)
        for (n = 0; n < CHANNELS; n = n + 1) begin
            fired[n]          <= active_channel[n] & active_any[n] & (&partial[n*GROUPS +: GROUPS]);
            decision_fired[n] <= active_channel[n] & active_any[n] & (&partial[n*GROUPS +: GROUPS]);
        end

endmodule
