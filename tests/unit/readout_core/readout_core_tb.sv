`timescale 1ps/1ps

module readout_core_tb;

    localparam integer CORE_PERIOD   = 8333;
    localparam integer STALE_BITS    = 5;
    localparam integer RECORD_SHIFT  = 6;
    localparam integer MAX_FRAMES    = 8192;
    localparam integer MAX_TICKS     = 65536;
    localparam integer RECORD_LIFE   = 262;       // crossings from t to the last safe copy
    localparam integer STALE_BASE    = 4800;
    localparam integer DRAIN_BASE    = 7000;

    integer mem_period = 10309;
    integer failures = 0;
    integer checks = 0;
    integer seed = 1;

    // CHECK SCOPE
    // The runs define TICK_CHECK_SCOPE as this module, so the units check their early terms in
    // every tick. The tick counters are not compared here.
    integer    tick_copies = 0;
    wire [1:0] tick_reference = 2'd0;
    wire       tick_compare = 1'b0;

    // CLOCKS
    reg clk_core = 1'b0;
    reg clk_mem = 1'b0;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        if ($value$plusargs("mem_period=%d", mem_period))
            $display("memory clock period %0d ps", mem_period);
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        #(CORE_PERIOD / 3);
        forever #(mem_period / 2) clk_mem = ~clk_mem;
    end

    task automatic fail(input string text);
        failures = failures + 1;
        if (failures <= 20)
            $display("FAIL at %0t: %s", $time, text);
    endtask

    // RECORD CONTENTS
    // Every field of the record of crossing n is a hash of n, so the expected frame needs no table.
    function automatic [31:0] mix(input [31:0] n, input [31:0] k);
        reg [31:0] x;
        begin
            x = n * 32'h9E3779B1 ^ (k + 32'h7F4A7C15) * 32'h85EBCA77 ^ seed;
            x = x ^ (x >> 15);
            x = x * 32'h2C1B3C6D;
            x = x ^ (x >> 12);
            x = x * 32'h297A2D39;
            mix = x ^ (x >> 15);
        end
    endfunction

    function automatic [15:0] tag_of(input [31:0] n);       tag_of = mix(n, 1); endfunction
    function automatic [31:0] orbit_of(input [31:0] n);     orbit_of = mix(n, 2); endfunction
    function automatic [5:0]  valid_of(input [31:0] n);     valid_of = mix(n, 3); endfunction
    function automatic [5:0]  injected_of(input [31:0] n);  injected_of = mix(n, 4); endfunction
    function automatic [15:0] word_of(input [31:0] n);      word_of = mix(n, 5); endfunction
    function automatic [31:0] fired_of(input [31:0] n);     fired_of = mix(n, 12); endfunction
    function automatic [31:0] passed_of(input [31:0] n);    passed_of = mix(n, 13); endfunction
    function automatic [15:0] field_of(input [31:0] n, input integer f); field_of = mix(n, 20 + f); endfunction

    function automatic [79:0] value_of(input [31:0] n);
        reg [31:0] high;
        begin
            high = mix(n, 6);
            value_of = {high[15:0], mix(n, 7), mix(n, 8)};
        end
    endfunction

    function automatic [79:0] cvalid_of(input [31:0] n);
        reg [31:0] high;
        begin
            high = mix(n, 9);
            cvalid_of = {high[15:0], mix(n, 10), mix(n, 11)};
        end
    endfunction

    function automatic [383:0] fields_of(input [31:0] n);
        integer f;
        for (f = 0; f < 24; f = f + 1)
            fields_of[16*f +: 16] = field_of(n, f);
    endfunction

    // Frame words as the reference model writes them
    function automatic [511:0] frame_of(input [31:0] number, input bit full, input [31:0] n);
        reg [15:0] w [0:31];
        reg [15:0] a, b, c, d;
        reg [31:0] long;
        reg [79:0] wide;
        integer j;
        begin
            for (j = 0; j < 32; j = j + 1)
                w[j] = 16'd0;
            w[0] = full ? 16'hA000 : 16'hA800;
            w[6] = number[31:16];
            w[7] = number[15:0];
            if (full) begin
                a = tag_of(n);
                w[1] = {4'd0, a[11:0]};
                long = orbit_of(n);
                w[2] = long[31:16];
                w[3] = long[15:0];
                w[4] = word_of(n);
                w[5] = {2'd0, injected_of(n), 2'd0, valid_of(n)};
                for (j = 0; j < 5; j = j + 1) begin
                    wide = value_of(n) >> (64 - 16 * j);
                    w[8 + j] = wide[15:0];
                    wide = cvalid_of(n) >> (64 - 16 * j);
                    w[13 + j] = wide[15:0];
                end
                long = fired_of(n);
                w[18] = long[31:16];
                w[19] = long[15:0];
                long = passed_of(n);
                w[20] = long[31:16];
                w[21] = long[15:0];
                for (j = 0; j < 7; j = j + 1)
                    w[22 + j] = field_of(n, j);
                w[29] = field_of(n, 21);
                a = field_of(n, 7);
                b = field_of(n, 8);
                c = field_of(n, 22);
                d = field_of(n, 23);
                w[30] = {a[7:0], b[7:0]};
                w[31] = {c[7:0], 4'd0, d[3:0]};
            end
            for (j = 0; j < 32; j = j + 1)
                frame_of[511 - 16*j -: 16] = w[j];
        end
    endfunction

    // CROSSING GRID
    // n mirrors the unit's crossing number, which holds while the run enable is low.
    reg        core_run = 1'b0;
    reg        reset_core = 1'b1;
    reg [1:0]  tick_phase = 2'd0;
    wire       crossing_marker = tick_phase == 2'd1;
    reg [31:0] n = 32'd0;
    integer    tick = 0;

    reg         accept_pulse = 1'b0;
    reg  [7:0]  shadow_accept_latency = 8'd20;
    reg         commit_apply = 1'b0;
    reg         clear_counters = 1'b0;

    reg  [31:0] orbit = 32'd0;
    reg  [5:0]  source_valid = 6'd0;
    reg  [5:0]  source_injected = 6'd0;
    reg  [15:0] tag = 16'd0;
    reg  [15:0] decision_word = 16'd0;
    reg  [79:0] condition_value = 80'd0;
    reg  [79:0] condition_valid = 80'd0;
    reg  [31:0] channel_fired = 32'd0;
    reg  [31:0] channel_passed = 32'd0;
    reg  [383:0] base_fields = 384'd0;

    // Plan, set by the scenario
    reg        accept_plan [0:MAX_TICKS-1];
    reg        reset_plan [0:MAX_TICKS-1];   // by tick
    reg        stopped_plan [0:MAX_TICKS-1]; // run enable low, by tick
    integer    reset_before [0:MAX_TICKS];   // reset ticks before tick i
    integer    tick_of_phase [0:3*MAX_TICKS-1];

    wire [1:0]  phase_next = (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;
    wire [31:0] n_next = (tick_phase == 2'd2 && core_run) ? n + 32'd1 : n;

    always @(posedge clk_core) begin
        tick <= tick + 1;
        tick_phase <= phase_next;
        n <= n_next;
        core_run <= !stopped_plan[tick + 1];
        reset_core <= reset_plan[tick + 1];
        accept_pulse <= phase_next == 2'd2 && accept_plan[tick + 1];

        orbit <= orbit_of(n_next);
        source_valid <= valid_of(n_next - 1);
        source_injected <= injected_of(n_next - 1);
        tag <= tag_of(n_next - RECORD_SHIFT);
        decision_word <= word_of(n_next - RECORD_SHIFT);
        condition_value <= value_of(n_next - RECORD_SHIFT);
        condition_valid <= cvalid_of(n_next - RECORD_SHIFT);
        channel_fired <= fired_of(n_next - RECORD_SHIFT);
        channel_passed <= passed_of(n_next - RECORD_SHIFT);
        base_fields <= fields_of(n_next - RECORD_SHIFT);
    end

    always @(posedge clk_core)
        if (3 * n + tick_phase < 3 * MAX_TICKS)
            tick_of_phase[3 * n + tick_phase] <= tick;

    // UNIT
    wire         row_write;
    wire [8:0]   row_address;
    wire [191:0] row_data;
    wire         frame_commit;
    wire [7:0]   read_frame_core;
    wire [7:0]   level_core;
    wire [15:0]  frames_empty;
    reg          mem_run = 1'b1;
    wire [7:0]   level_mem;
    reg  [1:0]   read_row = 2'd0;
    wire [191:0] read_data;
    reg          release_frame = 1'b0;

    frame_builder #(
        .RECORD_CROSSINGS (RECORD_SHIFT),
        .STALE_BITS       (STALE_BITS)
    ) builder (
        .clk_core                (clk_core),
        .core_run                (core_run),
        .reset_core              (reset_core),
        .crossing_marker         (crossing_marker),
        .orbit                   (orbit),
        .source_valid            (source_valid),
        .source_injected         (source_injected),
        .tag                     (tag),
        .decision_word           (decision_word),
        .condition_value         (condition_value),
        .condition_valid         (condition_valid),
        .channel_fired           (channel_fired),
        .channel_passed          (channel_passed),
        .base_fields             (base_fields),
        .accept_pulse            (accept_pulse),
        .shadow_accept_latency   (shadow_accept_latency),
        .commit_apply            (commit_apply),
        .clear_counters          (clear_counters),
        .derandomizer_read_frame (read_frame_core),
        .row_write               (row_write),
        .row_address             (row_address),
        .row_data                (row_data),
        .frame_commit            (frame_commit),
        .frames_empty            (frames_empty)
    );

    derandomizer derandomizer (
        .clk_core        (clk_core),
        .core_run        (core_run),
        .row_write       (row_write),
        .row_address     (row_address),
        .row_data        (row_data),
        .frame_commit    (frame_commit),
        .read_frame_core (read_frame_core),
        .level_core      (level_core),
        .clk_mem         (clk_mem),
        .mem_run         (mem_run),
        .level_mem       (level_mem),
        .read_row        (read_row),
        .read_data       (read_data),
        .fetched_frame   (release_frame),
        .release_frame   (release_frame)
    );

    // ACCEPTS AND COPIES
    // Each accept is logged with its crossing, target and reset state. The copy crossing is
    // taken where row 0 of a frame is written, and with it the frame is fully predicted.
    integer    accepts = 0;
    integer    copies = 0;
    integer    accept_crossing [0:MAX_FRAMES-1];
    integer    accept_target [0:MAX_FRAMES-1];
    integer    accept_tick [0:MAX_FRAMES-1];
    reg        accept_in_reset [0:MAX_FRAMES-1];
    reg        expect_full [0:MAX_FRAMES-1];
    reg        expect_stale [0:MAX_FRAMES-1];
    integer    copy_crossing [0:MAX_FRAMES-1];
    reg [7:0]  latency = 8'd20;
    integer    full_frames = 0;
    integer    stale_frames = 0;
    integer    late_copies = 0;
    reg        prompt_required = 1'b0;

    function automatic integer marks_between(input integer first, input integer last);
        integer m;
        begin
            marks_between = 0;
            for (m = first; m <= last; m = m + 1)
                if (m % (1 << STALE_BITS) == 0)
                    marks_between = marks_between + 1;
        end
    endfunction

    // The kept state of the frame builder sees the core reset through two flops, so the
    // window of reset ticks that empties a frame ends at the take, phase 2 of c - 1.
    reg  [1:0] kept_sync = 2'b11;
    wire       reset_kept = kept_sync[1];

    always @(posedge clk_core)
        kept_sync <= {kept_sync[0], reset_core};

    always @(posedge clk_core) begin
        if (reset_core)
            latency <= 8'd20;
        else if (core_run && commit_apply)
            latency <= shadow_accept_latency;

        if (core_run && accept_pulse) begin
            accept_crossing[accepts] = n;
            accept_target[accepts] = n - latency;
            accept_tick[accepts] = tick;
            accept_in_reset[accepts] = reset_kept;
            accepts = accepts + 1;
        end

        if (core_run && row_write && tick_phase == 2'd2) begin
            integer t, c, first_tick, last_tick;
            bit     full;
            c = n;
            t = accept_target[copies];
            copy_crossing[copies] = c;
            if (copies >= accepts)
                fail("frame copied without an accept");
            first_tick = (t >= 0) ? tick_of_phase[3 * t + 2] : 0;
            last_tick = tick_of_phase[3 * (c - 1) + 1];
            expect_stale[copies] = marks_between(accept_crossing[copies], c - 2) >= 2;
            full = t >= 0 && !accept_in_reset[copies] && !expect_stale[copies]
                   && c <= t + RECORD_LIFE
                   && reset_before[last_tick + 2] == reset_before[first_tick + 2];
            expect_full[copies] = full;
            full_frames = full_frames + full;
            stale_frames = stale_frames + (expect_stale[copies] && c <= t + RECORD_LIFE);
            if (row_address[8:2] != copies[6:0])
                fail($sformatf("frame %0d written at derandomizer frame %0d", copies, row_address[8:2]));
            if (c > accept_crossing[copies] + 2) begin
                late_copies = late_copies + 1;
                if (prompt_required)
                    fail($sformatf("frame %0d copied in crossing %0d for accept %0d", copies, c,
                                   accept_crossing[copies]));
            end
            if ($test$plusargs("trace"))
                $display("copy %0d: accept %0d target %0d copy %0d stale %0d full %0d", copies,
                         accept_crossing[copies], t, c, expect_stale[copies], full);
            copies = copies + 1;
        end
    end

    // RESET TICK COUNT
    always @(posedge clk_core)
        reset_before[tick + 1] <= reset_before[tick] + (reset_kept ? 1 : 0);

    // FRAME MOVER STAND-IN
    // Reads rows 0 to 2 of the frame at the read pointer, collects them two cycles later and
    // releases the frame. The mover stops while mover_hold is set.
    reg          mover_hold = 1'b0;
    integer      mover_step = 0;
    integer      received = 0;
    integer      mover_gap = 0;
    reg  [2:0]   row_valid = 3'd0;
    reg  [5:0]   row_index = 6'd0;
    reg  [575:0] frame_rows = 576'd0;
    integer      level_peak = 0;

    always @(posedge clk_mem) begin
        release_frame <= 1'b0;
        row_valid <= {row_valid[1:0], 1'b0};
        row_index <= {row_index[3:0], 2'd0};

        if (row_valid[2])
            frame_rows[575 - 192 * row_index[5:4] -: 192] = read_data;

        if (level_mem > level_peak)
            level_peak = level_mem;
        if (level_mem > 8'd128)
            fail($sformatf("memory side level %0d", level_mem));

        case (mover_step)
            0: if (mover_gap > 0)
                   mover_gap = mover_gap - 1;
               else if (!mover_hold && level_mem != 8'd0)
                   mover_step = 1;
            default: ;
        endcase

        if (mover_step >= 1 && mover_step <= 3) begin
            read_row <= mover_step - 1;
            row_valid[0] <= 1'b1;
            row_index[1:0] <= mover_step - 1;
            mover_step = mover_step + 1;
        end else if (mover_step >= 4 && mover_step <= 5) begin
            mover_step = mover_step + 1;
        end else if (mover_step == 6 && row_valid[2] && row_index[5:4] == 2'd2) begin
            release_frame <= 1'b1;
            check_frame(frame_rows);
            mover_step = 0;
            mover_gap = 1 + ($urandom % 4);
        end
    end

    task automatic check_frame(input [575:0] rows);
        reg [511:0] words;
        reg [511:0] expected;
        integer     k;
        begin
            words = rows[575 -: 512];
            k = received;
            received = received + 1;
            checks = checks + 1;
            if (rows[63:0] != 64'd0)
                fail($sformatf("frame %0d: unused bits of row 2 not zero", k));
            if (k >= copies) begin
                fail($sformatf("frame %0d read before it was copied", k));
            end else begin
                expected = frame_of(k, expect_full[k], accept_target[k]);
                if (words !== expected) begin
                    fail($sformatf("frame %0d (accept %0d, target %0d, copy %0d, full %0d): %h",
                                   k, accept_crossing[k], accept_target[k], copy_crossing[k],
                                   expect_full[k], words));
                    $display("      expected %h", expected);
                end
            end
        end
    endtask

    // SCENARIO
    integer phase_of_reset;
    integer i;
    integer burst;
    integer empty_seen;

    task automatic plan_accept(input integer crossing);
        integer k;
        for (k = 0; k < 3; k = k + 1)
            if (3 * crossing + k < MAX_TICKS)
                accept_plan[3 * crossing + k] = 1'b1;
    endtask

    task automatic plan_reset(input integer first_tick, input integer crossings);
        integer k;
        // The core reset always ends after a phase 2.
        for (k = first_tick; k < 3 * ((first_tick + 3) / 3 + crossings); k = k + 1)
            reset_plan[k] = 1'b1;
    endtask

    task automatic wait_until(input integer crossing);
        while (tick < 3 * crossing) @(posedge clk_core);
    endtask

    task automatic apply_latency(input [7:0] value);
        @(posedge clk_core);
        while (tick_phase != 2'd2) @(posedge clk_core);
        shadow_accept_latency <= value;
        commit_apply <= 1'b1;
        @(posedge clk_core);
        commit_apply <= 1'b0;
    endtask

    task automatic wait_drained;
        integer limit;
        limit = 0;
        while ((received < accepts || copies < accepts) && limit < 30000) begin
            @(posedge clk_core);
            limit = limit + 1;
        end
        if (limit >= 30000)
            fail($sformatf("frames not drained: %0d accepts, %0d copied, %0d received",
                           accepts, copies, received));
    endtask

    // The plan is written in ticks, from tick 0 (phase 0 of the first crossing)
    integer base;
    integer empty_before;
    integer full_before;
    integer stale_before;
    integer cleared_empty;

    initial begin
        for (i = 0; i < MAX_TICKS; i = i + 1) begin
            accept_plan[i] = 1'b0;
            reset_plan[i] = 1'b0;
            stopped_plan[i] = 1'b0;
        end
        for (i = 0; i < 3 * MAX_TICKS; i = i + 1)
            tick_of_phase[i] = 0;
        reset_before[0] = 0;

        // Power-up: the PLL locks after 10 crossings, the core leaves reset after 30
        for (i = 0; i < 30; i = i + 1)
            stopped_plan[i] = 1'b1;
        plan_reset(0, 30);
        plan_accept(12);
        plan_accept(25);

        // NORMAL RUNNING: bursts of 16 with latency 12, then singles
        base = 100;
        for (burst = 0; burst < 4; burst = burst + 1)
            for (i = 0; i < 16; i = i + 1)
                plan_accept(base + 40 * burst + i);
        for (i = 0; i < 40; i = i + 1)
            plan_accept(base + 200 + 7 * i + (i % 3));

        // CORE RESET IN A BURST AND IN RECORD COPIES, starting in every tick phase
        base = 600;
        for (phase_of_reset = 0; phase_of_reset < 3; phase_of_reset = phase_of_reset + 1) begin
            for (i = 0; i < 16; i = i + 1)
                plan_accept(base + 60 * phase_of_reset + i);
            plan_reset(3 * (base + 60 * phase_of_reset + 6) + phase_of_reset, 4);
        end
        // Short resets one tick apart across a copy
        for (i = 0; i < 6; i = i + 1) begin
            plan_accept(base + 200 + 30 * i);
            plan_accept(base + 201 + 30 * i);
            plan_reset(3 * (base + 202 + 30 * i) + i, 1);
        end

        // PLL LOCK LOSS WITH THE CLOCK RUNNING
        for (i = 3 * 1000; i < 3 * 1020; i = i + 1)
            stopped_plan[i] = 1'b1;
        plan_reset(3 * 999 + 2, 40);
        for (i = 0; i < 16; i = i + 1)
            plan_accept(990 + i);

        // FULL DERANDOMIZER WITH OWED ACCEPTS (mover held from 1200 to 1900)
        for (i = 1210; i < 1660; i = i + 1)
            plan_accept(i);
        plan_reset(3 * 1700, 10);
        for (i = 1700; i < 1712; i = i + 1)
            plan_accept(i);

        // STALE QUEUE (mover held for 300 crossings, marks every 32 crossings)
        for (i = STALE_BASE + 10; i < STALE_BASE + 138; i = i + 1)
            plan_accept(i);
        for (i = 0; i < 5; i = i + 1)
            plan_accept(STALE_BASE + 160 + i);
        for (i = 0; i < 16; i = i + 1)
            plan_accept(STALE_BASE + 290 + i);
        // A short reset behind a full derandomizer, so entries from before it are taken after
        // the release, before they are stale and while their records are still in the ring
        plan_reset(3 * (STALE_BASE + 292), 2);

        // LATENCY 240
        for (burst = 0; burst < 3; burst = burst + 1)
            for (i = 0; i < 16; i = i + 1)
                plan_accept(STALE_BASE + 700 + 100 * burst + i);

        // QUEUE AT THE DRAIN RATE
        // The derandomizer is filled with the mover held, then accepts come at about the rate
        // at which it drains, so that new entries often arrive behind one or two waiting ones.
        for (i = DRAIN_BASE + 10; i < DRAIN_BASE + 140; i = i + 1)
            plan_accept(i);
        for (i = DRAIN_BASE + 200; i < DRAIN_BASE + 2200; i = i + 1)
            if ($urandom % 7 < 2)
                plan_accept(i);

        // RUN
        wait_until(40);
        apply_latency(8'd12);
        cleared_empty = copies - full_frames;
        clear_counters <= 1'b1;
        @(posedge clk_core);
        clear_counters <= 1'b0;
        wait_until(90);
        prompt_required = 1'b1;
        wait_until(580);
        prompt_required = 1'b0;

        wait_until(1160);
        if (full_frames == 0)
            fail("no full frame before the derandomizer test");
        empty_before = copies - full_frames;
        mover_hold = 1'b1;
        wait_until(1900);
        if (level_core != 8'd128)
            fail($sformatf("derandomizer level %0d with the mover held, expected 128", level_core));
        mover_hold = 1'b0;
        wait_drained;
        $display("owed accepts: %0d frames, %0d empty", copies, copies - full_frames - empty_before);

        if (tick > 3 * (STALE_BASE - 20))
            fail("owed accepts not drained before the stale test");
        wait_until(STALE_BASE - 20);
        apply_latency(8'd12);
        wait_until(STALE_BASE);
        stale_before = stale_frames;
        mover_hold = 1'b1;
        wait_until(STALE_BASE + 300);
        mover_hold = 1'b0;
        wait_drained;
        if (stale_frames - stale_before < 5)
            fail($sformatf("%0d stale entries whose record was still in the ring, expected 5 or more",
                           stale_frames - stale_before));

        wait_until(STALE_BASE + 400);
        apply_latency(8'd240);
        wait_until(STALE_BASE + 1100);
        wait_drained;

        if (tick > 3 * (DRAIN_BASE - 10))
            fail("latency 240 accepts not drained before the drain rate test");
        wait_until(DRAIN_BASE - 10);
        apply_latency(8'd12);
        wait_until(DRAIN_BASE);
        mover_hold = 1'b1;
        wait_until(DRAIN_BASE + 200);
        mover_hold = 1'b0;
        wait_until(DRAIN_BASE + 2250);
        wait_drained;

        // FINAL CHECKS
        // The last release reaches both level counts within a few cycles of either clock.
        repeat (30) @(posedge clk_core);
        if (frames_empty != copies - full_frames - cleared_empty)
            fail($sformatf("FRAMES_EMPTY %0d, expected %0d", frames_empty,
                           copies - full_frames - cleared_empty));
        if (received != accepts)
            fail($sformatf("%0d frames received for %0d accepts", received, accepts));
        if (level_core != 8'd0 || level_mem != 8'd0)
            fail("derandomizer not empty at the end");
        $display("accepts %0d, full frames %0d, empty %0d, stale %0d, copies later than a + 2: %0d, peak level %0d",
                 accepts, full_frames, copies - full_frames, stale_frames, late_copies, level_peak);
        $display("readout_core: %0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

    initial begin
        #(64'd3 * CORE_PERIOD * 11500);
        fail("time-out");
        $display("readout_core: %0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

endmodule
