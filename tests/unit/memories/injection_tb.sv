`timescale 1ps/1ps

module injection_tb;

    localparam TICK = 8333;
    localparam [1:0] MEM_CONTROL = 2'd0, MEM_SELECT = 2'd1, MEM_ADDRESS = 2'd2, MEM_DATA = 2'd3;
    localparam FILLED = 64;                    // injection crossings 0 to 63 are written

    integer seed = 1;
    integer random_state = 1;
    integer failures = 0;
    integer checks = 0;

    task automatic expect_equal(input string what, input [95:0] got, input [95:0] want);
        checks = checks + 1;
        if (got !== want) begin
            failures = failures + 1;
            if (failures <= 20)
                $display("FAIL %0t %s: got %0h, expected %0h", $time, what, got, want);
        end
    endtask

    // CROSSING GRID
    // Crossing n has BC (n + 3,564 - 3,000) mod 3,564, so crossing 3,000 is the first BC = 0.
    reg        clk_core = 1'b0;
    reg        reset_core = 1'b1;
    reg [1:0]  tick_phase = 2'd2;
    wire       crossing_marker = tick_phase == 2'd1;
    integer    crossing = -1;
    reg [11:0] bunch_count = 12'd0;
    reg        orbit_start = 1'b0;
    reg        commit_apply = 1'b0;
    reg        commit_wanted = 1'b0;

    always #(TICK / 2) clk_core = !clk_core;

    function automatic integer bunch_of(input integer n);
        bunch_of = (n + 3564 - 3000) % 3564;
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
    // Sources 0, 1 and 5 inject, with alignment delays of 0, 3 and 17. Source 2 is enabled
    // without injection and sources 3 and 4 inject while disabled. No source has a clock.
    localparam [5:0]  ENABLE = 6'b100111;
    localparam [5:0]  INJECT = 6'b111011;
    localparam [47:0] DELAY = {8'd17, 8'd0, 8'd0, 8'd5, 8'd3, 8'd0};

    reg [5:0]  shadow_inject = 6'd0;
    reg [5:0]  shadow_enable = 6'd0;
    reg [47:0] shadow_delay = 48'd0;
    integer    applied = -1;                   // crossing of the commit

    always @(posedge clk_core)
        if (commit_apply)
            applied = crossing;

    // DEVICE UNDER TEST
    wire [83:0]  calo_payload;
    wire [95:0]  muon_payload;
    wire [11:0]  pileup_payload;
    wire [5:0]   source_valid;
    wire [5:0]   source_injected;
    wire [191:0] injection_payload;
    wire [5:0]   active_inject;

    receive_path receive (
        .src_clk               (6'd0),
        .lane_rise             (22'd0),
        .lane_fall             (22'd0),
        .clk_core              (clk_core),
        .reset_core            (reset_core),
        .crossing_marker       (crossing_marker),
        .bunch_counted         (bunch_count),
        .bunch_preset          (12'd0),
        .shadow_bcr_preset     (12'd0),
        .bunch_adopt           (1'b0),
        .bunch_count_adopted   (1'b0),
        .orbit_start           (orbit_start),
        .shadow_source_enable  (shadow_enable),
        .shadow_boundary       ({6{2'd2}}),
        .shadow_arrival_offset (24'd0),
        .shadow_delay          (shadow_delay),
        .shadow_inject         (shadow_inject),
        .shadow_dead_timeout   (16'd16),
        .commit_apply          (commit_apply),
        .clear_counters        (1'b0),
        .clear_status          (1'b0),
        .injection_payload     (injection_payload),
        .active_inject         (active_inject),
        .calo_payload          (calo_payload),
        .muon_payload          (muon_payload),
        .pileup_payload        (pileup_payload),
        .source_valid          (source_valid),
        .source_injected       (source_injected),
        .all_sources_ready     (),
        .source_status         ()
    );

    reg         window_strobe = 1'b0;
    reg         window_write = 1'b0;
    reg  [1:0]  window_register = 2'd0;
    reg  [15:0] window_write_data = 16'd0;
    wire        window_ack;
    wire        window_error;
    wire [15:0] window_read_data;

    memory_window memories (
        .clk_core          (clk_core),
        .reset_core        (reset_core),
        .crossing_marker   (crossing_marker),
        .bunch_count       (bunch_count),
        .window_strobe     (window_strobe),
        .window_write      (window_write),
        .window_register   (window_register),
        .window_write_data (window_write_data),
        .window_ack        (window_ack),
        .window_error      (window_error),
        .window_read_data  (window_read_data),
        .active_inject     (active_inject),
        .injection_payload (injection_payload),
        .decision_payload  ({pileup_payload, muon_payload, calo_payload}),
        .decision_valid    (source_valid),
        .decision_injected (source_injected)
    );

    // WINDOW ACCESS
    task automatic access(input write, input [1:0] register, input [15:0] data,
                          output [15:0] read_data, output error);
        integer ticks;
        @(negedge clk_core);
        window_strobe = 1'b1;
        window_write = write;
        window_register = register;
        window_write_data = data;
        @(negedge clk_core);
        window_strobe = 1'b0;
        ticks = 1;
        while (!window_ack && ticks < 32) begin
            @(negedge clk_core);
            ticks = ticks + 1;
        end
        if (!window_ack) begin
            failures = failures + 1;
            $display("FAIL %0t no acknowledge", $time);
        end
        read_data = window_read_data;
        error = window_error;
        repeat (4) @(negedge clk_core);
    endtask

    task automatic write_expect(input [1:0] register, input [15:0] data, input want_error);
        reg [15:0] unused;
        reg error;
        access(1'b1, register, data, unused, error);
        expect_equal($sformatf("error of write %0d <= %0h", register, data), error, want_error);
    endtask

    task automatic read_expect(input string what, input [1:0] register, input [15:0] want);
        reg [15:0] value;
        reg error;
        access(1'b0, register, 16'd0, value, error);
        expect_equal({what, " error"}, error, 0);
        expect_equal(what, value, want);
    endtask

    // REFERENCE
    function automatic integer frame_bits(input integer s);
        frame_bits = (s == 0) ? 96 : (s == 5) ? 24 : 36;
    endfunction

    function automatic integer payload_first(input integer s);
        payload_first = (s == 0) ? 0 : (s == 5) ? 180 : 84 + 24 * (s - 1);
    endfunction

    reg [95:0] injection [0:5][0:FILLED-1];

    // Payload, valid and injected flag of capture crossing c, or X where not known
    function automatic [97:0] capture_of(input integer s, input integer c);
        integer address;
        address = bunch_of(c) % 2048;
        if (applied < 0 || c < applied)
            capture_of = {2'b00, 96'd0};
        else if (!INJECT[s])
            capture_of = {2'b00, 96'd0};
        else if (address < FILLED)
            capture_of = {1'b1, ENABLE[s], injection[s][address] >> 12};
        else
            capture_of = {98{1'bx}};
    endfunction

    // ALIGNMENT MEMORY OUTPUTS
    // In crossing m the decision path reads capture crossing m - 1 - D.
    integer output_checks = 0;

    always @(negedge clk_core)
        if (tick_phase == 2'd0 && applied >= 0 && crossing > applied + 40) begin : outputs
            integer s, c;
            reg [97:0] want;
            reg [191:0] payload;
            payload = {pileup_payload, muon_payload, calo_payload};
            for (s = 0; s < 6; s = s + 1) begin
                c = crossing - 1 - DELAY[8*s +: 8];
                want = capture_of(s, c);
                if (want[0] !== 1'bx) begin
                    expect_equal($sformatf("source %0d payload for capture %0d", s, c),
                                 (payload >> payload_first(s))
                                     & ((192'd1 << (frame_bits(s) - 12)) - 192'd1),
                                 want[95:0]);
                    expect_equal($sformatf("source %0d valid for capture %0d", s, c),
                                 source_valid[s], want[96]);
                    expect_equal($sformatf("source %0d injected for capture %0d", s, c),
                                 source_injected[s], want[97]);
                    output_checks = output_checks + 1;
                end
            end
        end

    // SPY START
    integer spy_first = -1;
    reg     spy_armed = 1'b0;

    always @(posedge clk_core)
        if (spy_armed && tick_phase == 2'd2 && bunch_count == 12'd0 && spy_first < 0)
            spy_first = crossing;

    // SCENARIO
    integer s, c, w;
    reg [95:0]  frame;
    reg [127:0] words;
    reg [97:0]  want;
    reg [15:0]  value;
    reg         error;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = seed;
        repeat (10) @(negedge clk_core);
        reset_core = 1'b0;

        // FILL
        for (s = 0; s < 6; s = s + 1) begin
            write_expect(MEM_SELECT, s, 1'b0);
            write_expect(MEM_ADDRESS, 16'd0, 1'b0);
            for (c = 0; c < FILLED; c = c + 1) begin
                frame = {$random(random_state), $random(random_state), $random(random_state)};
                frame = frame & ((96'd1 << frame_bits(s)) - 96'd1);
                injection[s][c] = frame;
                words = {32'd0, frame};
                for (w = 0; w < 8; w = w + 1)
                    write_expect(MEM_DATA, words[16*w +: 16], 1'b0);
            end
        end

        // COMMIT AT THE NEXT BC = 0
        @(negedge clk_core);
        shadow_enable = ENABLE;
        shadow_inject = INJECT;
        shadow_delay = DELAY;
        commit_wanted = 1'b1;
        while (applied < 0)
            @(negedge clk_core);
        repeat (3 * 4) @(negedge clk_core);

        // The window refuses the injection memory of a source that injects, and only that one
        write_expect(MEM_SELECT, 16'd1, 1'b0);
        write_expect(MEM_DATA, 16'h0000, 1'b1);
        write_expect(MEM_SELECT, 16'd2, 1'b0);
        write_expect(MEM_ADDRESS, 16'd5, 1'b0);
        read_expect("source 2, not injecting", MEM_DATA, injection[2][5][15:0]);

        // SPY ROUND TRIP
        // Arm well before the next BC = 0, one orbit after the commit.
        while (bunch_of(crossing) != 3000)
            @(negedge clk_core);
        write_expect(MEM_CONTROL, 16'h0001, 1'b0);
        spy_armed = 1'b1;
        while (spy_first < 0)
            @(negedge clk_core);
        value = 16'd0;
        while (value != 16'h0002) begin
            repeat (60) @(negedge clk_core);
            access(1'b0, MEM_CONTROL, 16'd0, value, error);
        end
        for (s = 0; s < 6; s = s + 1) begin
            write_expect(MEM_SELECT, 16'h0010 | s, 1'b0);
            write_expect(MEM_ADDRESS, 16'd0, 1'b0);
            for (c = 0; c < FILLED; c = c + 1) begin
                want = capture_of(s, spy_first + c - DELAY[8*s +: 8]);
                words = 128'd0;
                words[95:0] = want[95:0] << 12;
                words[113:112] = want[97:96];
                for (w = 0; w < 8; w = w + 1)
                    if (want[0] !== 1'bx)
                        read_expect($sformatf("spy %0d crossing %0d word %0d", s, c, w),
                                    MEM_DATA, words[16*w +: 16]);
                    else
                        access(1'b0, MEM_DATA, 16'd0, value, error);
            end
        end

        checks = checks + 1;
        if (output_checks < 6 * 500) begin
            failures = failures + 1;
            $display("FAIL only %0d alignment output checks", output_checks);
        end
        $display("injection seed %0d: %0d passed, %0d failed", seed, checks - failures,
                 failures);
        $finish;
    end

    initial begin
        #(64'd200_000_000_000);
        $display("injection seed %0d: 0 passed, 1 failed (time-out)", seed);
        $finish;
    end

endmodule
