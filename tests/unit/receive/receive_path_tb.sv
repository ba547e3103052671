`timescale 1ps/1ps

module receive_path_tb;

    // Time is scaled so that a tick is 8 ns and a bit 2 ns; only ratios matter here.
    localparam integer TICK = 8000;
    localparam integer BIT = TICK / 4;
    localparam integer CROSSING = 3 * TICK;
    localparam integer FIRST_EDGE = TICK / 2;
    localparam integer LABELS = 8192;
    integer orbit_length = 3564;             // shortened where no offset depends on it

    // SCENARIO
    string  scenario;
    integer seed;
    integer run_crossings;
    integer failures = 0;
    integer checks = 0;

    // CORE CLOCK AND CROSSING GRID
    // The grid registers change on the clock like the core's own, so a process woken by the
    // clock edge still sees the tick that has just ended.
    reg        clk_core = 1'b0;
    reg        reset_core = 1'b1;
    reg [1:0]  tick_phase = 2'd2;
    wire       crossing_marker = tick_phase == 2'd1;
    integer    crossing = -1;
    reg [11:0] bunch_count = 12'd0;
    reg        bunch_count_adopted = 1'b0;
    reg        orbit_start = 1'b0;
    reg        commit_apply = 1'b0;
    reg        clear_counters = 1'b0;
    reg        clear_status = 1'b0;
    reg        commit_wanted = 1'b0;

    always #(TICK / 2) clk_core = ~clk_core;

    function automatic longint crossing_time(input integer n);
        crossing_time = FIRST_EDGE + longint'(n) * CROSSING;
    endfunction

    // The first orbit starts at crossing 40.
    function automatic integer bunch_of(input integer n);
        bunch_of = (n + orbit_length - 40) % orbit_length;
    endfunction

    always @(posedge clk_core) begin
        if (tick_phase == 2'd2) begin
            tick_phase <= 2'd0;
            crossing <= crossing + 1;
            bunch_count <= bunch_of(crossing + 1);
            orbit_start <= bunch_of(crossing + 1) == 0;
            commit_apply <= commit_wanted && bunch_of(crossing + 1) == 0;
            if (commit_wanted && bunch_of(crossing + 1) == 0)
                commit_wanted <= 1'b0;
        end else begin
            tick_phase <= tick_phase + 2'd1;
            orbit_start <= 1'b0;
            commit_apply <= 1'b0;
        end
    end

    // SETTINGS
    reg [5:0]  shadow_source_enable = 6'd0;
    reg [11:0] shadow_boundary = {6{2'd2}};
    reg [23:0] shadow_arrival_offset = 24'd0;
    reg [47:0] shadow_delay = 48'd0;
    reg [15:0] shadow_dead_timeout = 16'd16;
    reg [5:0]  shadow_inject = 6'd0;

    // INJECTION MEMORY STAND-IN
    // The payload of BC b, loaded in tick phase 1 as the injection memories do.
    reg [191:0] injection_payload = 192'd0;

    function automatic [191:0] injection_of(input integer bunch);
        integer i;
        for (i = 0; i < 6; i = i + 1)
            injection_of[32*i +: 32] = (bunch + 1) * 32'h2545F491 ^ i * 32'h9E3779B9;
    endfunction

    // SOURCE MODEL SETTINGS
    integer phase_ps [0:5];
    reg     fall_start [0:5];
    integer late [0:5];           // crossings between a frame's label and its capture crossing
    integer label_lag [0:5];      // source bunch count behind the local count
    reg     crc_flip [0:5][0:LABELS-1];
    reg     bunch_flip [0:5][0:LABELS-1];
    reg     always_bad [0:5];
    longint stop_from [0:5];
    longint stop_until [0:5];
    longint start_time [0:5];
    integer drift_from [0:5];     // label of the first frame that moves
    integer drift_until [0:5];
    integer drift_ps [0:5];       // added per crossing

    function automatic longint offset_of(input integer s, input integer label);
        integer moved;
        moved = (label < drift_from[s]) ? 0
              : (label < drift_until[s]) ? label - drift_from[s] : drift_until[s] - drift_from[s];
        offset_of = phase_ps[s] + longint'(moved) * drift_ps[s];
    endfunction

    function automatic integer lanes_of(input integer s);
        lanes_of = (s == 0) ? 8 : (s == 5) ? 2 : 3;
    endfunction

    function automatic integer first_lane(input integer s);
        first_lane = (s == 0) ? 0 : (s == 5) ? 20 : 8 + 3 * (s - 1);
    endfunction

    // FRAMES
    function automatic [7:0] crc8(input [95:0] data, input integer width);
        reg [7:0] c;
        integer i;
        c = 8'hFF;
        for (i = width - 1; i >= 0; i = i - 1)
            c = {c[6:0], 1'b0} ^ ((c[7] ^ data[i]) ? 8'h07 : 8'h00);
        crc8 = c;
    endfunction

    function automatic [83:0] payload_of(input integer s, input integer label);
        reg [31:0] h;
        reg [83:0] p;
        integer i;
        h = seed * 32'h9E3779B9 ^ (s + 1) * 32'h85EBCA6B ^ label * 32'hC2B2AE35;
        p = 84'd0;
        for (i = 0; i < 3; i = i + 1) begin
            h = h ^ (h << 13);
            h = h ^ (h >> 17);
            h = h ^ (h << 5);
            p = {p[51:0], h};
        end
        payload_of = p & ((84'd1 << (12 * (lanes_of(s) - 1))) - 1);
    endfunction

    function automatic [95:0] frame_of(input integer s, input integer label);
        integer    lanes;
        reg [95:0] f;
        reg [3:0]  bunch;
        lanes = lanes_of(s);
        bunch = bunch_of(label - label_lag[s] + orbit_length);
        if (bunch_flip[s][label % LABELS])
            bunch = bunch ^ 4'h5;
        f = {payload_of(s, label), bunch, 8'h00};
        f[7:0] = crc8(f >> 8, 12 * lanes - 8);
        if (crc_flip[s][label % LABELS] || always_bad[s])
            f[0] = !f[0];
        frame_of = f;
    endfunction

    // SOURCE PINS
    // The forwarded clock is edge aligned with the data and rises with bit 11, or falls with it
    // when fall_start is set. The DELAYF of each lane is a half-bit delay on the data.
    reg  [5:0]  clk_pin = 6'd0;
    reg  [21:0] lane_pin = 22'd0;
    wire [21:0] lane_centred;

    genvar gd;
    generate
        for (gd = 0; gd < 22; gd = gd + 1) begin : centre
            assign #(BIT / 2) lane_centred[gd] = lane_pin[gd];
        end
    endgenerate

    task automatic send_source(input integer s);
        integer n;
        integer i;
        integer l;
        longint t0;
        longint t;
        longint now;
        reg [95:0] f;
        #1;
        while (start_time[s] < 0 || $time < start_time[s])
            #100;
        n = 0;
        now = $time;
        while (crossing_time(n) - 7 * TICK + offset_of(s, n) < now + BIT)
            n = n + 1;
        forever begin
            t0 = crossing_time(n) - 7 * TICK + offset_of(s, n);
            f = frame_of(s, n);
            for (i = 0; i < 12; i = i + 1) begin
                t = t0 + i * BIT;
                now = $time;
                if (t > now)
                    #(t - now);
                now = $time;
                if (!(now >= stop_from[s] && now < stop_until[s])) begin
                    clk_pin[s] = (i % 2 == 0) ^ fall_start[s];
                    for (l = 0; l < lanes_of(s); l = l + 1)
                        lane_pin[first_lane(s) + l] = f[12 * l + 11 - i];
                end
            end
            n = n + 1;
        end
    endtask

    genvar gs;
    generate
        for (gs = 0; gs < 6; gs = gs + 1) begin : sources
            initial send_source(gs);
        end
    endgenerate

    // INPUT REGISTERS
    wire [21:0] lane_rise;
    wire [21:0] lane_fall;

    function automatic integer source_of(input integer lane);
        source_of = (lane < 8) ? 0 : (lane >= 20) ? 5 : 1 + (lane - 8) / 3;
    endfunction

    genvar gl;
    generate
        for (gl = 0; gl < 22; gl = gl + 1) begin : input_cell
            IDDRX1F register_pair (
                .D    (lane_centred[gl]),
                .SCLK (clk_pin[source_of(gl)]),
                .RST  (1'b0),
                .Q0   (lane_rise[gl]),
                .Q1   (lane_fall[gl])
            );
        end
    endgenerate

    always @(posedge clk_core)
        if (tick_phase == 2'd1)
            injection_payload <= injection_of(bunch_count);

    // DEVICE UNDER TEST
    wire [83:0]  calo_payload;
    wire [95:0]  muon_payload;
    wire [11:0]  pileup_payload;
    wire [5:0]   source_valid;
    wire [5:0]   source_injected;
    wire         all_sources_ready;
    wire [671:0] source_status;

    receive_path dut (
        .src_clk               (clk_pin),
        .lane_rise             (lane_rise),
        .lane_fall             (lane_fall),
        .clk_core              (clk_core),
        .reset_core            (reset_core),
        .crossing_marker       (crossing_marker),
        .bunch_counted         (bunch_count),
        .bunch_preset          (12'd0),
        .shadow_bcr_preset     (12'd0),
        .bunch_adopt           (1'b0),
        .bunch_count_adopted   (bunch_count_adopted),
        .orbit_start           (orbit_start),
        .shadow_source_enable  (shadow_source_enable),
        .shadow_boundary       (shadow_boundary),
        .shadow_arrival_offset (shadow_arrival_offset),
        .shadow_delay          (shadow_delay),
        .shadow_inject         (shadow_inject),
        .shadow_dead_timeout   (shadow_dead_timeout),
        .commit_apply          (commit_apply),
        .clear_counters        (clear_counters),
        .clear_status          (clear_status),
        .injection_payload     (injection_payload),
        .active_inject         (),
        .calo_payload          (calo_payload),
        .muon_payload          (muon_payload),
        .pileup_payload        (pileup_payload),
        .source_valid          (source_valid),
        .source_injected       (source_injected),
        .all_sources_ready     (all_sources_ready),
        .source_status         (source_status)
    );

    function automatic [15:0] status_word(input integer s, input integer w);
        status_word = source_status[(7 * s + w) * 16 +: 16];
    endfunction

    function automatic [83:0] output_payload(input integer s);
        if (s == 0)
            output_payload = calo_payload;
        else if (s == 5)
            output_payload = {72'd0, pileup_payload};
        else
            output_payload = {60'd0, muon_payload[24 * (s - 1) +: 24]};
    endfunction

    function automatic integer delay_of(input integer s);
        delay_of = dut.delay[8 * s +: 8];
    endfunction

    // CAPTURE RECORD
    // The lock state when each frame is checked, at tick phase 2, is kept so that the valid
    // bit can be predicted.
    reg     locked_at [0:5][0:LABELS-1];
    reg     present_at [0:5][0:LABELS-1];
    reg     enabled_at [0:5][0:LABELS-1];
    integer lock_crossing [0:5];

    always @(posedge clk_core) begin : record
        integer s;
        if (!reset_core && crossing >= 0)
            for (s = 0; s < 6; s = s + 1)
                if (tick_phase == 2'd2) begin
                    locked_at[s][crossing % LABELS] = status_word(s, 0) & 16'h1;
                    present_at[s][crossing % LABELS] = (status_word(s, 0) >> 1) & 16'h1;
                    enabled_at[s][crossing % LABELS] = dut.source_enable[s];
                    if ((status_word(s, 0) & 16'h1) && lock_crossing[s] < 0)
                        lock_crossing[s] = crossing;
                end
    end

    // REGISTERED LINK ACTIVITY
    // Each link keeps enable && clock_present and its lock reset in registers loaded from the
    // next values of their terms, which must equal the direct terms in every tick.
    integer activity_checks = 0;
    integer activity_report = 0;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : activity
            wire term = dut.source[g].link.enable && dut.source[g].link.clock_present;

            always @(negedge clk_core) begin
                activity_checks = activity_checks + 1;
                if (dut.source[g].link.active !== term
                    || dut.source[g].link.hunt !== (dut.source[g].link.reset_core || !term)) begin
                    failures = failures + 1;
                    if (activity_report < 10)
                        $display("[%0t] source %0d: active %b hunt %b, terms give %b %b", $time, g,
                                 dut.source[g].link.active, dut.source[g].link.hunt, term,
                                 dut.source[g].link.reset_core || !term);
                    activity_report = activity_report + 1;
                end
            end
        end
    endgenerate

    // OUTPUT CHECK
    // At phase 1 of crossing m the outputs hold capture crossing m - 1 - D.
    reg     expect_gap [0:5][0:LABELS-1];   // frame not received at all
    reg     unchecked [0:5][0:LABELS-1];    // frame near a clock stop
    integer valid_checks [0:5];
    integer check_from = 1 << 30;
    integer mismatch_report = 0;

    function automatic bit want_locked(input integer s, input integer n, input integer label);
        want_locked = enabled_at[s][n % LABELS] && locked_at[s][n % LABELS]
                   && present_at[s][n % LABELS] && !expect_gap[s][label % LABELS];
    endfunction

    always @(posedge clk_core) begin : output_check
        integer s;
        integer n;
        integer label;
        reg     want_valid;
        reg [83:0] want_payload;
        if (!reset_core && tick_phase == 2'd1 && crossing >= check_from && crossing >= 0)
            for (s = 0; s < 6; s = s + 1) begin
                n = crossing - 1 - delay_of(s);
                label = n - late[s];
                if (n >= 0 && label >= 0 && !unchecked[s][label % LABELS]) begin
                    want_valid = enabled_at[s][n % LABELS] && locked_at[s][n % LABELS]
                              && present_at[s][n % LABELS] && !expect_gap[s][label % LABELS]
                              && !crc_flip[s][label % LABELS] && !bunch_flip[s][label % LABELS]
                              && !always_bad[s];
                    want_payload = expect_gap[s][label % LABELS] ? 84'd0 : payload_of(s, label);
                    checks = checks + 1;
                    if (want_valid)
                        valid_checks[s] = valid_checks[s] + 1;
                    if (source_valid[s] !== want_valid ||
                        (want_locked(s, n, label) && output_payload(s) !== want_payload)) begin
                        failures = failures + 1;
                        if (mismatch_report < 20)
                            $display("[%0t] crossing %0d source %0d: valid %b payload %h, want %b %h",
                                     $time, crossing, s, source_valid[s], output_payload(s),
                                     want_valid, want_payload);
                        mismatch_report = mismatch_report + 1;
                    end
                end
            end
    end

    // TASKS
    task automatic wait_crossing(input integer n);
        while (crossing < n || tick_phase != 2'd0) begin
            @(posedge clk_core);
            #1;
        end
    endtask

    task automatic expect_equal(input string what, input integer got, input integer want);
        checks = checks + 1;
        if (got !== want) begin
            failures = failures + 1;
            $display("[%0t] FAIL %s: got %0d, want %0d", $time, what, got, want);
        end
    endtask

    task automatic expect_true(input string what, input bit condition);
        checks = checks + 1;
        if (!condition) begin
            failures = failures + 1;
            $display("[%0t] FAIL %s", $time, what);
        end
    endtask

    task automatic commit_at_next_orbit;
        commit_wanted <= 1'b1;
        @(posedge clk_core);
        #1;
        while (commit_wanted) begin
            @(posedge clk_core);
            #1;
        end
    endtask

    task automatic pulse_clear;
        @(posedge clk_core);
        clear_counters <= 1'b1;
        clear_status <= 1'b1;
        @(posedge clk_core);
        clear_counters <= 1'b0;
        clear_status <= 1'b0;
    endtask

    // A full hunt, 32 good frames and a few crossings for the clock monitor and the commit.
    function automatic integer lock_limit(input integer commit_crossing);
        lock_limit = commit_crossing + 60 + 1 + 32 + 6;
    endfunction

    // SCENARIOS
    integer s;
    integer n;
    integer commit_crossing;
    integer random_state;
    reg [5:0] quiet_sources = 6'd0;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "window";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (s = 0; s < 6; s = s + 1) begin
            phase_ps[s] = 0;
            fall_start[s] = 1'b0;
            late[s] = 0;
            label_lag[s] = 0;
            always_bad[s] = 1'b0;
            stop_from[s] = -1;
            stop_until[s] = -1;
            start_time[s] = -1;
            drift_from[s] = 1 << 30;
            drift_until[s] = 1 << 30;
            drift_ps[s] = 0;
            lock_crossing[s] = -1;
            valid_checks[s] = 0;
            for (n = 0; n < LABELS; n = n + 1) begin
                crc_flip[s][n] = 1'b0;
                bunch_flip[s][n] = 1'b0;
                expect_gap[s][n] = 1'b0;
                unchecked[s][n] = 1'b0;
                locked_at[s][n] = 1'b0;
                present_at[s][n] = 1'b0;
                enabled_at[s][n] = 1'b0;
            end
        end
        $display("scenario %s seed %0d", scenario, seed);

        if (scenario == "window") begin
            // Arrival phases across the windows, boundaries 0 to 2, delays 0 to 255.
            phase_ps[0] = 0;                         // nominal, arrival phase 0
            phase_ps[1] = -TICK * 6 / 5;             // early, arrival phase 2
            phase_ps[2] = TICK * 6 / 5;              // late, falling-edge start, arrival phase 1
            fall_start[2] = 1'b1;
            phase_ps[3] = -2 * TICK + 700;           // boundary 0, arrival phase 1
            phase_ps[4] = -TICK + TICK * 3 / 10;     // boundary 1, arrival phase 2
            phase_ps[5] = 2 * TICK;                  // one crossing late, offset 1
            late[5] = 1;
            shadow_boundary = {2'd2, 2'd1, 2'd0, 2'd2, 2'd2, 2'd2};
            shadow_arrival_offset = {4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
            shadow_delay = {8'd1, 8'd255, 8'd7, 8'd0, 8'd3, 8'd0};
            run_crossings = 760;
        end else if (scenario == "errors") begin
            // CRC and bunch-ID errors, a missing frame, a lock loss and a clock loss.
            phase_ps[0] = 300;
            phase_ps[1] = -500;
            phase_ps[2] = 900;
            fall_start[3] = 1'b1;
            phase_ps[4] = -1700;
            phase_ps[5] = 1500;
            label_lag[1] = 5;
            shadow_arrival_offset = {4'd0, 4'd0, 4'd0, 4'd0, 4'd5, 4'd0};
            shadow_delay = {8'd0, 8'd4, 8'd0, 8'd2, 8'd0, 8'd9};
            run_crossings = 900;
        end else if (scenario == "inject") begin
            // Muon 0 injects from the second commit on, while its live link carries a wrong
            // bunch ID and a CRC error. The orbits are short to reach that commit early.
            orbit_length = 400;
            shadow_delay = {8'd0, 8'd0, 8'd0, 8'd0, 8'd6, 8'd0};
            run_crossings = 560;
        end else if (scenario == "dead") begin
            // Source 5 never passes its CRC and is marked dead after two orbits. The orbits
            // are short and the muon sources silent and disabled, to keep the run short.
            always_bad[5] = 1'b1;
            quiet_sources = 6'b011110;
            orbit_length = 400;
            shadow_dead_timeout = 16'd2;
            run_crossings = 2 * orbit_length + 200;
        end else begin
            $display("unknown scenario %s", scenario);
            $finish;
        end

        // Sources start at random times, so each deserializer starts at a random word phase.
        random_state = seed;
        for (s = 0; s < 6; s = s + 1)
            start_time[s] = quiet_sources[s] ? longint'(1) << 60
                                             : 1000 + ($urandom(random_state) % (4 * CROSSING));

        repeat (30) @(posedge clk_core);
        while (tick_phase != 2'd2)
            @(posedge clk_core);
        reset_core <= 1'b0;
        wait_crossing(20);
        bunch_count_adopted <= 1'b1;

        shadow_source_enable = ~quiet_sources;
        commit_at_next_orbit();
        commit_crossing = crossing;
        expect_equal("commit crossing", commit_crossing, 40);

        if (scenario == "window") begin
            wait_crossing(lock_limit(commit_crossing) + 2);
            for (s = 0; s < 6; s = s + 1)
                expect_true($sformatf("source %0d locked in time (crossing %0d)", s, lock_crossing[s]),
                            lock_crossing[s] >= 0 && lock_crossing[s] <= lock_limit(commit_crossing));
            pulse_clear();
            check_from = crossing + 2;
            wait_crossing(run_crossings);
            expect_equal("arrival phase 0", (status_word(0, 0) >> 4) & 3, 0);
            expect_equal("arrival phase 1", (status_word(1, 0) >> 4) & 3, 2);
            expect_equal("arrival phase 2", (status_word(2, 0) >> 4) & 3, 1);
            expect_equal("arrival phase 3", (status_word(3, 0) >> 4) & 3, 1);
            expect_equal("arrival phase 4", (status_word(4, 0) >> 4) & 3, 2);
            expect_equal("arrival phase 5", (status_word(5, 0) >> 4) & 3, 2);
            for (s = 0; s < 6; s = s + 1) begin
                expect_equal($sformatf("phases seen %0d", s), (status_word(s, 0) >> 8) & 7,
                             1 << ((status_word(s, 0) >> 4) & 3));
                expect_equal($sformatf("crc errors %0d", s), status_word(s, 1), 0);
                expect_equal($sformatf("bunch errors %0d", s), status_word(s, 2), 0);
                expect_equal($sformatf("lock losses %0d", s), status_word(s, 3), 0);
                expect_equal($sformatf("missing %0d", s), status_word(s, 5), 0);
                expect_true($sformatf("valid %0d", s), source_valid[s]);
            end
            expect_true("all sources ready", all_sources_ready);
            expect_equal("injected", source_injected, 0);
        end

        if (scenario == "errors") begin
            wait_crossing(lock_limit(commit_crossing) + 2);
            for (s = 0; s < 6; s = s + 1)
                expect_true($sformatf("source %0d locked in time (crossing %0d)", s, lock_crossing[s]),
                            lock_crossing[s] >= 0 && lock_crossing[s] <= lock_limit(commit_crossing));
            pulse_clear();
            check_from = crossing + 2;

            // single and double CRC errors on the calorimeter, a wrong bunch ID on muon 0
            crc_flip[0][200] = 1'b1;
            crc_flip[0][210] = 1'b1;
            crc_flip[0][211] = 1'b1;
            bunch_flip[1][220] = 1'b1;
            // muon 1 drifts late by 1.6 ticks and out of its window
            drift_from[2] = 220;
            drift_until[2] = 284;
            drift_ps[2] = 200;
            for (n = 220; n < LABELS; n = n + 1)
                unchecked[2][n] = 1'b1;
            // four bad frames in a row on muon 3: lock loss and relock
            for (n = 300; n < 304; n = n + 1)
                crc_flip[4][n] = 1'b1;
            // the pile-up clock stops for 40 ticks
            stop_from[5] = crossing_time(320) + 1234;
            stop_until[5] = stop_from[5] + 40 * TICK;
            for (n = 318; n < 340; n = n + 1)
                unchecked[5][n] = 1'b1;

            wait_crossing(292);
            expect_equal("calo crc errors", status_word(0, 1), 3);
            expect_equal("calo lock losses", status_word(0, 3), 0);
            expect_equal("muon 0 bunch errors", status_word(1, 2), 1);
            expect_equal("muon 0 crc errors", status_word(1, 1), 0);
            expect_equal("muon 0 last bunch", status_word(1, 6), ((bunch_of(290) + 3564 - 5) % 3564) & 15);
            expect_equal("muon 1 missing", status_word(2, 5), 1);
            expect_equal("muon 1 crc errors", status_word(2, 1), 0);
            expect_equal("muon 1 lock losses", status_word(2, 3), 0);
            expect_true("muon 1 bunch errors", status_word(2, 2) > 0);
            expect_true("muon 1 still locked", status_word(2, 0) & 1);
            expect_equal("muon 1 phases seen", (status_word(2, 0) >> 8) & 7, 7);
            expect_equal("muon 1 arrival phase", (status_word(2, 0) >> 4) & 3, 2);
            expect_true("muon 1 invalid", !source_valid[2]);
            expect_equal("muon 1 frame one crossing late", muon_payload[24 +: 24], payload_of(2, 292 - 2 - delay_of(2)));

            wait_crossing(306);
            expect_equal("muon 3 crc errors", status_word(4, 1), 4);
            expect_equal("muon 3 lock losses", status_word(4, 3), 1);
            expect_true("muon 3 unlocked", !(status_word(4, 0) & 1));

            wait_crossing(323);
            expect_true("pile-up clock lost", !((status_word(5, 0) >> 1) & 1));
            expect_true("pile-up unlocked", !(status_word(5, 0) & 1));
            expect_equal("pile-up clock losses", status_word(5, 4), 1);
            expect_true("not ready while pile-up hunts", !all_sources_ready);

            // Good again from 304: Verify on 304, Locked after 31 more good frames. The state
            // follows a tick after the capture tick (phase 2 here).
            wait_crossing(336);
            expect_true("muon 3 still in Verify", !(status_word(4, 0) & 1));
            wait_crossing(337);
            expect_true("muon 3 relocked", status_word(4, 0) & 1);
            wait_crossing(333 + 110);
            expect_true("pile-up relocked", status_word(5, 0) & 1);
            expect_equal("pile-up lock losses", status_word(5, 3), 0);
            wait_crossing(run_crossings);
            expect_equal("calo crc errors at end", status_word(0, 1), 3);
            expect_equal("muon 3 lock losses at end", status_word(4, 3), 1);
            expect_true("all sources ready at end", all_sources_ready);
            for (s = 0; s < 6; s = s + 1)
                expect_true($sformatf("valid at end %0d", s), source_valid[s] == (s != 2));
            expect_true("muon 1 late frames counted", status_word(2, 2) > 500);
        end

        if (scenario == "inject") begin
            wait_crossing(lock_limit(commit_crossing) + 2);
            pulse_clear();
            check_from = crossing + 2;
            for (n = 430; n < LABELS; n = n + 1)
                unchecked[1][n] = 1'b1;
            for (n = 450; n < 460; n = n + 1)
                bunch_flip[1][n] = 1'b1;
            crc_flip[1][470] = 1'b1;
            shadow_inject = 6'b000010;
            commit_at_next_orbit();
            expect_equal("inject commit crossing", crossing, 440);

            wait_crossing(500);
            expect_equal("muon 0 bunch errors while injecting", status_word(1, 2), 0);
            expect_equal("muon 0 last bunch kept", status_word(1, 6), bunch_of(439) & 15);
            expect_equal("muon 0 crc errors while injecting", status_word(1, 1), 1);
            expect_true("muon 0 still locked", status_word(1, 0) & 1);
            expect_true("muon 0 valid", source_valid[1]);
            expect_equal("injected flags", source_injected, 6'b000010);
            expect_equal("muon 0 injected payload", muon_payload[0 +: 24],
                         (injection_of(bunch_of(500 - 1 - 6)) >> 84) & 24'hFFFFFF);
            shadow_source_enable = 6'b111101;
            commit_at_next_orbit();
            wait_crossing(850);
            expect_true("disabled injecting source invalid", !source_valid[1]);
            expect_equal("injected while disabled", source_injected, 6'b000010);
            expect_equal("muon 0 payload while disabled", muon_payload[0 +: 24],
                         (injection_of(bunch_of(850 - 1 - 6)) >> 84) & 24'hFFFFFF);
            run_crossings = 860;
            wait_crossing(run_crossings);
        end

        if (scenario == "dead") begin
            check_from = lock_limit(commit_crossing) + 2;
            wait_crossing(lock_limit(commit_crossing) + 2);
            expect_true("not ready before the timeout", !all_sources_ready);
            expect_true("not dead before the timeout", !((status_word(5, 0) >> 2) & 1));
            wait_crossing(40 + orbit_length + 2);
            expect_true("not dead after one orbit", !((status_word(5, 0) >> 2) & 1));
            wait_crossing(40 + 2 * orbit_length + 2);
            expect_true("dead after two orbits", (status_word(5, 0) >> 2) & 1);
            expect_true("ready with a dead source", all_sources_ready);
            expect_true("dead source invalid", !source_valid[5]);
            expect_equal("no crc errors counted while hunting", status_word(5, 1), 0);
            always_bad[5] = 1'b0;
            wait_crossing(40 + 2 * orbit_length + 120);
            expect_true("dead source locks", status_word(5, 0) & 1);
            expect_true("no longer dead", !((status_word(5, 0) >> 2) & 1));
            expect_true("still ready", all_sources_ready);
            wait_crossing(run_crossings);
        end

        for (s = 0; s < 6; s = s + 1)
            $display("source %0d: locked at crossing %0d, %0d crossings checked valid", s,
                     lock_crossing[s], valid_checks[s]);
        expect_true("link activity compared", activity_checks > 0);
        $display("%0d checks, %0d link activity checks, %0d failures", checks, activity_checks,
                 failures);
        $display("receive_path_tb %s seed %0d: %0d passed, %0d failed", scenario, seed,
                 failures == 0, failures != 0);
        $finish;
    end

endmodule
