`timescale 1ns / 1ps
module tb_decision_path;

    parameter CONDITIONS = 80;
    parameter CHANNELS   = 32;
    parameter SLICES     = 3;
    parameter CROSSINGS  = 5;
    parameter COUNT      = 3000;
    parameter VECTORS    = "build/unit/decision/s3";

    localparam SETTINGS_BITS = 16*15 + CONDITIONS*24 + CHANNELS*(3 + 2*CONDITIONS + 32);
    localparam EXPECT_BITS   = 3 + 2*CONDITIONS + 2*CHANNELS + 384 + 16 + 1;
    localparam TICKS         = COUNT * SLICES;

    reg [216:0]             inputs   [0:COUNT-1];
    reg [EXPECT_BITS-1:0]   expected [0:COUNT-1];
    reg [SETTINGS_BITS-1:0] settings [0:23];
    reg [7:0]               shadow   [0:TICKS-1];

    // DEVICE UNDER TEST
    reg         clk = 1'b0;
    reg         reset = 1'b1;
    reg  [1:0]  tick_phase = 2'd0;
    reg  [83:0] calo_payload = 84'd0;
    reg  [95:0] muon_payload = 96'd0;
    reg  [11:0] pileup_payload = 12'd0;
    reg  [5:0]  source_valid = 6'd0;
    reg  [15:0] tag_in = 16'd0;
    reg         commit_apply = 1'b0;
    reg         prescaler_reset = 1'b0;
    reg  [SETTINGS_BITS-1:0] shadow_word = {SETTINGS_BITS{1'b0}};

    wire [2:0]            decision_bits;
    wire [CONDITIONS-1:0] condition_value, condition_valid;
    wire [CHANNELS-1:0]   channel_fired, channel_passed;
    wire [24*16-1:0]      base_fields;
    wire [15:0]           tag_out;

    localparam O_SELECT    = 16*15;
    localparam O_COMPARE   = O_SELECT + CONDITIONS*6;
    localparam O_THRESHOLD = O_COMPARE + CONDITIONS*2;
    localparam O_CONTROL   = O_THRESHOLD + CONDITIONS*16;
    localparam O_ENABLE    = O_CONTROL + CHANNELS*3;
    localparam O_INVERT    = O_ENABLE + CHANNELS*CONDITIONS;
    localparam O_RATIO     = O_INVERT + CHANNELS*CONDITIONS;

    decision_path #(
        .CONDITIONS (CONDITIONS),
        .CHANNELS   (CHANNELS),
        .SLICES     (SLICES),
        .CROSSINGS  (CROSSINGS)
    ) dut (
        .clk                 (clk),
        .reset               (reset),
        .crossing_marker     (tick_phase == 2'd1),
        .calo_payload        (calo_payload),
        .muon_payload        (muon_payload),
        .pileup_payload      (pileup_payload),
        .source_valid        (source_valid),
        .commit_apply        (commit_apply),
        .prescaler_reset     (prescaler_reset),
        .compound_config     (shadow_word[0 +: 16*15]),
        .condition_select    (shadow_word[O_SELECT +: CONDITIONS*6]),
        .condition_compare   (shadow_word[O_COMPARE +: CONDITIONS*2]),
        .condition_threshold (shadow_word[O_THRESHOLD +: CONDITIONS*16]),
        .channel_control     (shadow_word[O_CONTROL +: CHANNELS*3]),
        .channel_enable      (shadow_word[O_ENABLE +: CHANNELS*CONDITIONS]),
        .channel_invert      (shadow_word[O_INVERT +: CHANNELS*CONDITIONS]),
        .channel_ratio       (shadow_word[O_RATIO +: CHANNELS*32]),
        .decision_bits       (decision_bits),
        .condition_value     (condition_value),
        .condition_valid     (condition_valid),
        .channel_fired       (channel_fired),
        .channel_passed      (channel_passed),
        .base_fields         (base_fields)
    );

    // The core delays the tag itself, in registers that load where a crossing starts.
    reg [SLICES-1:0] tag_ring = {SLICES{1'b0}};
    integer n;

    always @(posedge clk)
        for (n = 0; n < SLICES; n = n + 1)
            tag_ring[n] <= tick_phase == (n + SLICES - 1) % SLICES;

    crossing_delay #(.WIDTH(16), .SLICES(SLICES), .DEPTH(CROSSINGS)) tag_delay (
        .clk (clk), .tick_ring (tag_ring), .data_in (tag_in), .data_out (tag_out));

    always #4.1667 clk = ~clk;

    // TICK PHASE COPIES
    // The build defines TICK_CHECK_SCOPE as this module, so every tick counter of the path
    // compares itself with tick_phase, and the prescalers check their early fire terms.
    integer    tick_copies = 0;
    wire [1:0] tick_reference = tick_phase;
    reg        tick_compare = 1'b0;

    // STIMULUS
    integer tick, crossing, phase;
    integer passed_count, failed_count, error_lines;
    reg [216:0] now;

    initial begin
        $readmemh({VECTORS, "/inputs.hex"}, inputs);
        $readmemh({VECTORS, "/expected.hex"}, expected);
        $readmemh({VECTORS, "/settings.hex"}, settings);
        $readmemh({VECTORS, "/shadow.hex"}, shadow);
        passed_count = 0;
        failed_count = 0;
        error_lines  = 0;

        // initial reset, released at the first tick of crossing 0
        repeat (4) @(posedge clk);
        tick_phase <= SLICES - 1;

        for (tick = 0; tick < TICKS + CROSSINGS*SLICES + SLICES; tick = tick + 1) begin
            @(posedge clk);
            crossing = tick / SLICES;
            phase    = tick % SLICES;
            tick_phase <= phase;
            tick_compare <= tick >= 2*SLICES;
            if (tick < TICKS) begin
                now = inputs[crossing];
                shadow_word <= settings[shadow[tick]];
                reset <= now[216];
                if (phase == 0) begin
                    calo_payload    <= now[83:0];
                    muon_payload    <= now[179:84];
                    pileup_payload  <= now[191:180];
                    source_valid    <= now[197:192];
                    tag_in          <= now[213:198];
                    commit_apply    <= now[214];
                    prescaler_reset <= now[215];
                end else begin
                    commit_apply    <= 1'b0;
                end
            end else begin
                reset        <= 1'b0;
                commit_apply <= 1'b0;
            end
        end

        $display("decision_path SLICES=%0d CONDITIONS=%0d CHANNELS=%0d: %0d crossings checked",
                 SLICES, CONDITIONS, CHANNELS, passed_count + failed_count);
        $display("tick phase copies %0d", tick_copies);
        if (tick_copies == 0) begin
            $display("no tick phase copy checked, TICK_CHECK_SCOPE not set");
            failed_count = failed_count + 1;
        end
        $display("%0d passed, %0d failed", passed_count, failed_count);
        $finish;
    end

    // CHECK
    // Crossing n is checked in the tick that ends at the record edge, two ticks after the
    // start of crossing n + CROSSINGS, where the core's lane and record registers take it.
    localparam RECORD_TICK = CROSSINGS*SLICES + 1;

    integer out_tick, out_crossing;
    reg [EXPECT_BITS-1:0] want;
    reg [EXPECT_BITS-1:0] got;

    initial out_tick = -1;

    always @(posedge clk) begin
        #1;
        if (tick_phase == 0 && out_tick < 0 && !reset)
            out_tick = 0;
        else if (out_tick >= 0)
            out_tick = out_tick + 1;
        out_crossing = (out_tick - RECORD_TICK) / SLICES;
        if (out_tick >= RECORD_TICK && (out_tick - RECORD_TICK) % SLICES == 0 && out_crossing < COUNT) begin
            want = expected[out_crossing];
            got  = {want[EXPECT_BITS-1], tag_out, base_fields, channel_passed, channel_fired,
                    condition_valid, condition_value, decision_bits};
            if (want[EXPECT_BITS-1] && got !== want) begin
                failed_count = failed_count + 1;
                if (error_lines < 20) begin
                    error_lines = error_lines + 1;
                    $display("crossing %0d mismatch", out_crossing);
                    $display("  decision %b/%b fired %h/%h passed %h/%h tag %h/%h",
                        got[2:0], want[2:0],
                        got[3+2*CONDITIONS +: CHANNELS], want[3+2*CONDITIONS +: CHANNELS],
                        got[3+2*CONDITIONS+CHANNELS +: CHANNELS], want[3+2*CONDITIONS+CHANNELS +: CHANNELS],
                        tag_out, want[EXPECT_BITS-17 +: 16]);
                    $display("  value %h/%h", got[3 +: CONDITIONS], want[3 +: CONDITIONS]);
                    $display("  valid %h/%h", got[3+CONDITIONS +: CONDITIONS], want[3+CONDITIONS +: CONDITIONS]);
                    if (got[3+2*CONDITIONS+2*CHANNELS +: 384] !== want[3+2*CONDITIONS+2*CHANNELS +: 384])
                        $display("  base %h\n     / %h", got[3+2*CONDITIONS+2*CHANNELS +: 384],
                                 want[3+2*CONDITIONS+2*CHANNELS +: 384]);
                end
            end else if (want[EXPECT_BITS-1]) begin
                passed_count = passed_count + 1;
            end
        end
    end

endmodule
