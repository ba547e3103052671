`timescale 1ps/1ps

module decision_output_tb;

    localparam longint CROSSING = 25000;

    integer seed;
    integer failures = 0;
    integer checks = 0;
    integer words_checked = 0;
    integer zero_checks = 0;

    // CROSSING CLOCK
    reg  xing_clk = 1'b0;
    reg  xing_run = 1'b1;
    reg  core_reset_request = 1'b0;
    wire clk_core;
    wire clk_edge;
    wire pll_locked;
    wire reset_core;
    wire [1:0] tick_phase;
    wire crossing_marker;
    wire phase_error;

    initial begin
        #(CROSSING / 2);
        forever begin
            if (xing_run)
                xing_clk = !xing_clk;
            #(CROSSING / 2);
        end
    end

    crossing_clock clocks (
        .xing_clk           (xing_clk),
        .core_reset_request (core_reset_request),
        .pll_reset          (1'b0),
        .clk_core           (clk_core),
        .clk_edge           (clk_edge),
        .pll_locked         (pll_locked),
        .reset_core         (reset_core),
        .tick_phase         (tick_phase),
        .crossing_marker    (crossing_marker),
        .phase_error        (phase_error)
    );

    // CROSSING GRID AND WORDS
    // The word for decision crossing d is driven through crossing d + 6.
    integer crossing = -1;
    reg [15:0] word = 16'd0;

    function automatic [15:0] word_of(input integer d);
        reg [31:0] h;
        h = (seed + 1) * 32'h9E3779B9 ^ d * 32'h85EBCA6B;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        word_of = h[31:16] ^ h[15:0];
    endfunction

    always @(posedge clk_core) begin
        if (reset_core) begin
            crossing <= -1;
        end else if (tick_phase == 2'd2) begin
            crossing <= crossing + 1;
            word <= word_of(crossing + 1 - 6);
        end
    end

    // DEVICE UNDER TEST
    wire [1:0] dec_lane_p;
    wire       dec_clk_p;
    wire       output_aligned;

    reg lock_lost = 1'b0;          // lock seen by the output low while the PLL runs

    decision_output dut (
        .clk_core       (clk_core),
        .reset_core     (reset_core),
        .crossing_marker (crossing_marker),
        .word           (word),
        .eclk           (clk_edge),
        .pll_locked     (pll_locked && !lock_lost),
        .dec_lane_p     (dec_lane_p),
        .dec_clk_p      (dec_clk_p),
        .output_aligned (output_aligned)
    );

    function automatic [7:0] crc8(input [15:0] data);
        reg [7:0] c;
        integer i;
        c = 8'hFF;
        for (i = 15; i >= 0; i = i - 1)
            c = {c[6:0], 1'b0} ^ ((c[7] ^ data[i]) ? 8'h07 : 8'h00);
        crc8 = c;
    endfunction

    // RECEIVER
    // Once crossing d + 7 has started, the twelve bits of word d are taken at their centres,
    // bit 11 first at T(d + 7) + 2 ticks, with the forwarded clock.
    integer check_from = 1 << 30;
    integer reports = 0;
    longint reset_seen = 0;

    always @(posedge reset_core)
        reset_seen = $time;

    task automatic receive_word(input integer d, input longint start);
        longint bit_ps;
        longint t;
        integer i;
        reg [11:0] lane0;
        reg [11:0] lane1;
        reg [11:0] clock;
        reg [15:0] w;
        bit_ps = CROSSING / 12;
        for (i = 0; i < 12; i = i + 1) begin
            t = start + (CROSSING * 2) / 3 + (CROSSING * i) / 12 + bit_ps / 2;
            if (t > $time)
                #(t - $time);
            lane0[11 - i] = dec_lane_p[0];
            lane1[11 - i] = dec_lane_p[1];
            clock[11 - i] = dec_clk_p;
        end
        w = word_of(d);
        checks = checks + 1;
        if (reset_seen >= start)
            ;
        else if (lane0 !== w[11:0] || lane1 !== {crc8(w), w[15:12]} || clock !== 12'b101010101010) begin
            failures = failures + 1;
            if (reports < 10)
                $display("[%0t] word %0d: lanes %h %h clock %b, want %h %h", $time, d, lane1, lane0,
                         clock, {crc8(w), w[15:12]}, w[11:0]);
            reports = reports + 1;
        end else begin
            words_checked = words_checked + 1;
        end
    endtask

    always @(posedge clk_core)
        if (!reset_core && tick_phase == 2'd2 && crossing + 1 >= check_from)
            fork
                receive_word(crossing + 1 - 7, $time);
            join_none

    // Lanes stay at zero while the core is in reset.
    always @(negedge clk_core)
        if (reset_core && pll_locked && $time > 2000000) begin
            zero_checks = zero_checks + 1;
            if (dec_lane_p !== 2'b00) begin
                failures = failures + 1;
                if (reports < 10)
                    $display("[%0t] lanes %b in reset", $time, dec_lane_p);
                reports = reports + 1;
            end
        end

    // CLOCK GATING
    // lock_lost drops the lock seen by the output while the PLL outputs keep running, as a
    // PLL that loses lock without a reset can. dec_clk_p must then stay low.
    integer gate_samples = 0;

    task automatic check_gated(input integer crossings);
        lock_lost = 1'b1;
        #(2 * CROSSING);
        repeat (crossings * 48) begin
            #(CROSSING / 48);
            gate_samples = gate_samples + 1;
            if (dec_clk_p !== 1'b0) begin
                failures = failures + 1;
                if (reports < 10)
                    $display("[%0t] dec_clk_p %b while the lock is low", $time, dec_clk_p);
                reports = reports + 1;
            end
        end
        lock_lost = 1'b0;
    endtask

    // SCENARIO
    // Lock, run, lose the crossing clock so that the PLL and the divider relock in a new
    // phase (the models draw it from +seed), run again, then a core reset alone.
    integer lock;
    integer pulses;
    reg     aligned_seen;

    always @(posedge dut.align_word)
        pulses = pulses + 1;

    task automatic run_checked(input integer crossings);
        wait (!reset_core);
        wait (output_aligned);
        @(posedge clk_core);
        while (tick_phase != 2'd2)
            @(posedge clk_core);
        #1;
        check_from = crossing + 10;
        repeat (3 * crossings) @(posedge clk_core);
        check_from = 1 << 30;
        #(CROSSING);
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        pulses = 0;
        $display("seed %0d", seed);

        for (lock = 0; lock < 3; lock = lock + 1) begin
            run_checked(120);
            $display("lock %0d: sclk %s, %0d ALIGNWD pulses so far, %0d words checked", lock,
                     dut.output_aligned ? "aligned" : "not aligned", pulses, words_checked);
            if (lock < 2) begin
                xing_run = 1'b0;
                #(40 * CROSSING);
                xing_run = 1'b1;
                #(10 * CROSSING);
            end
        end

        core_reset_request = 1'b1;
        #(5 * CROSSING);
        core_reset_request = 1'b0;
        run_checked(60);

        check_gated(20);
        #(4 * CROSSING);
        run_checked(30);
        if (gate_samples < 20 * 48) begin
            failures = failures + 1;
            $display("only %0d gated samples", gate_samples);
        end

        if (words_checked < 3 * 100 + 40) begin
            failures = failures + 1;
            $display("only %0d words checked", words_checked);
        end
        if (zero_checks < 10) begin
            failures = failures + 1;
            $display("only %0d reset samples", zero_checks);
        end
        $display("%0d words checked, %0d reset samples, %0d failures", words_checked, zero_checks,
                 failures);
        $display("decision_output_tb seed %0d: %0d passed, %0d failed", seed, failures == 0,
                 failures != 0);
        $finish;
    end

endmodule
