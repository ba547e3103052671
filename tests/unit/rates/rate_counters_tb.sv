// Rate counters against a crossing-level reference of the windows, with random reads.
`timescale 1ns / 1ps

module rate_counters_tb;

    localparam CONDITIONS = 80;
    localparam CHANNELS   = 32;
    localparam COUNTERS   = CONDITIONS + CHANNELS;
    localparam ORBIT      = 3564;
    localparam VISIBLE    = 69;      // ticks from the phase 0 of a closing crossing to its readout, one more than
                                     // the publish delay because the unit registers its crossing inputs
    localparam ACK_LIMIT  = 32;

    // Counters 0 to 3 are true on every crossing, counter 4 is true but never valid, and
    // counter 80 passes on every crossing.
    localparam ALWAYS = 4;

    // DUT
    reg                   clk = 1'b0;
    reg                   reset = 1'b1;
    reg  [1:0]            tick_phase = 2'd0;
    wire                  crossing_marker = tick_phase == 2'd1;
    reg                   crossing_adopted = 1'b0;
    reg                   crossing_adoption = 1'b0;
    reg                   crossing_boundary = 1'b0;
    reg  [CONDITIONS-1:0] condition_value = 0;
    reg  [CONDITIONS-1:0] condition_valid = 0;
    reg  [CHANNELS-1:0]   channel_passed = 0;
    reg                   commit_apply = 1'b0;
    reg  [15:0]           shadow_rate_window = 16'd1;
    reg                   access_strobe = 1'b0;
    reg                   access_write = 1'b0;
    reg  [6:0]            access_index = 7'd0;
    wire                  access_ack;
    wire                  access_error;
    wire [31:0]           access_read_data;
    wire [15:0]           window_number;

    // CHECK SCOPE
    // The runs define TICK_CHECK_SCOPE as this module, so the unit checks its early terms in
    // every tick. The tick counters are not compared here.
    integer    tick_copies = 0;
    wire [1:0] tick_reference = 2'd0;
    wire       tick_compare = 1'b0;

    rate_counters #(
        .CONDITIONS (CONDITIONS),
        .CHANNELS   (CHANNELS)
    ) dut (
        .clk               (clk),
        .reset             (reset),
        .crossing_marker   (crossing_marker),
        .crossing_adopted  (crossing_adopted),
        .crossing_adoption (crossing_adoption),
        .crossing_boundary (crossing_boundary),
        .condition_value   (condition_value),
        .condition_valid   (condition_valid),
        .channel_passed    (channel_passed),
        .commit_apply      (commit_apply),
        .shadow_rate_window(shadow_rate_window),
        .access_strobe     (access_strobe),
        .access_write      (access_write),
        .access_index      (access_index),
        .access_ack        (access_ack),
        .access_error      (access_error),
        .access_read_data  (access_read_data),
        .window_number     (window_number)
    );

    always #4.1665 clk = !clk;

    // TICK COUNT
    integer tick = 0;

    always @(posedge clk)
        tick <= tick + 1;

    // CHECKS
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed <= 20)
                $display("FAIL at tick %0d: %s", tick, message);
        end
    endtask

    // REFERENCE
    // Follows the crossing-level description: an adoption closes the window without a
    // snapshot, an orbit boundary opens or counts a window, and a close copies every count.
    integer counts [0:COUNTERS-1];
    integer snapshot [0:COUNTERS-1];
    integer window_open = 0;
    integer window_orbits = 0;
    integer number = 0;
    integer closed_length = 0;
    integer rate_window = 1;
    integer adopted = 0;
    integer bunch = 0;
    integer closes = 0;

    // Published view, as the bus must see it
    integer visible [0:COUNTERS-1];
    integer visible_number = 0;
    integer visible_length = 0;
    integer visible_loaded = 0;
    integer publish_at = -1;
    integer clear_number_at = -1;

    task automatic reference_reset;
        integer index;
        begin
            for (index = 0; index < COUNTERS; index = index + 1) begin
                counts[index] = 0;
                snapshot[index] = 0;
                visible[index] = 0;
            end
            window_open = 0;
            window_orbits = 0;
            number = 0;
            rate_window = 1;
            adopted = 0;
            bunch = 0;
            visible_number = 0;
            visible_loaded = 0;
            publish_at = -1;
            clear_number_at = -1;
        end
    endtask

    function automatic bit hit(input integer index);
        if (index < CONDITIONS)
            hit = condition_value[index] && condition_valid[index];
        else
            hit = channel_passed[index - CONDITIONS];
    endfunction

    // One decision crossing, presented in phase 0 of tick now
    task automatic reference_crossing(input integer now, input bit adoption);
        integer index;
        begin
            if (adoption) begin
                window_open = 0;
                number = 0;
                for (index = 0; index < COUNTERS; index = index + 1)
                    counts[index] = 0;
                clear_number_at = now + 3;   // the unit acts on its registered copy of the crossing
            end
            if (adopted && bunch == 0) begin
                if (window_open) begin
                    window_orbits = window_orbits + 1;
                    if (window_orbits >= rate_window) begin
                        number = (number + 1) % 65536;
                        for (index = 0; index < COUNTERS; index = index + 1) begin
                            snapshot[index] = counts[index];
                            counts[index] = 0;
                        end
                        closed_length = window_orbits;
                        window_orbits = 0;
                        publish_at = now + VISIBLE;
                        closes = closes + 1;
                    end
                end else begin
                    window_open = 1;
                    window_orbits = 0;
                    for (index = 0; index < COUNTERS; index = index + 1)
                        counts[index] = 0;
                end
            end
            if (adopted && window_open)
                for (index = 0; index < COUNTERS; index = index + 1)
                    counts[index] = counts[index] + hit(index);
        end
    endtask

    task automatic reference_publish(input integer now);
        integer index;
        begin
            if (now == publish_at) begin
                for (index = 0; index < COUNTERS; index = index + 1)
                    visible[index] = snapshot[index];
                visible_number = number;
                visible_length = closed_length;
                visible_loaded = 1;
                publish_at = -1;
            end
            if (now == clear_number_at) begin
                visible_number = 0;
                clear_number_at = -1;
            end
        end
    endtask

    function automatic integer visible_value(input integer index);
        visible_value = visible_loaded ? visible[index] : 0;
    endfunction

    // CROSSING STIMULUS
    // Scheduled events by crossing: adoptions with their preset, commits of RATE_WINDOW,
    // core resets and bursts where every counter fires.
    integer crossing = 0;
    integer adopt_at [0:15];
    integer adopt_preset [0:15];
    integer commit_at [0:7];
    integer commit_value [0:7];
    integer reset_at = -1;
    integer full_from = -1;
    integer full_to = -1;
    integer stop_at = 0;
    integer hit_density = 4;
    bit     pause_reads = 0;
    bit     reader_idle = 1;

    task automatic scheduled_adoption(input integer at, output bit found, output integer preset);
        integer index;
        begin
            found = 0;
            preset = 0;
            for (index = 0; index < 16; index = index + 1)
                if (adopt_at[index] == at) begin
                    found = 1;
                    preset = adopt_preset[index];
                end
        end
    endtask

    task automatic random_hits(input bit full);
        integer index;
        begin
            for (index = 0; index < CONDITIONS; index = index + 1) begin
                condition_value[index] = full || ($urandom % hit_density == 0);
                condition_valid[index] = full || ($urandom % 8 != 0);
            end
            for (index = 0; index < CHANNELS; index = index + 1)
                channel_passed[index] = full || ($urandom % hit_density == 0);
            for (index = 0; index < 4; index = index + 1) begin
                condition_value[index] = 1'b1;
                condition_valid[index] = 1'b1;
            end
            condition_value[4] = 1'b1;
            condition_valid[4] = 1'b0;
            channel_passed[0] = 1'b1;
        end
    endtask

    // Runs the crossings until stop_at, with the tick phase, in the driver's own time
    task automatic run_crossings;
        integer preset;
        integer index;
        bit     adoption;
        begin
            while (crossing < stop_at) begin
                // phase 0: present the crossing
                @(posedge clk);
                #1;
                if (crossing + 600 == reset_at)
                    pause_reads = 1;
                if (crossing == reset_at) begin
                    check(reader_idle, "reads paused before the reset");
                    @(posedge clk);
                    #1 reset = 1'b1;
                    reference_reset();
                    repeat (5) @(posedge clk);
                    #1 reset = 1'b0;
                    pause_reads = 0;
                    @(posedge clk);
                    #1;
                end
                reference_publish(tick);
                tick_phase = 2'd0;
                commit_apply = 1'b0;
                for (index = 0; index < 8; index = index + 1)
                    if (commit_at[index] == crossing) begin
                        commit_apply = 1'b1;
                        shadow_rate_window = commit_value[index][15:0];
                        rate_window = commit_value[index];
                    end
                scheduled_adoption(crossing, adoption, preset);
                if (adoption) begin
                    bunch = preset;
                    adopted = 1;
                end
                random_hits(crossing >= full_from && crossing < full_to);
                crossing_adopted = adopted != 0;
                crossing_adoption = adoption;
                crossing_boundary = (bunch == 0);
                reference_crossing(tick, adoption);
                check(window_number == visible_number[15:0],
                      $sformatf("window number %0d, expected %0d", window_number, visible_number));

                // phases 1 and 2: the inputs stay, as they do at the decision path output
                @(posedge clk);
                #1;
                reference_publish(tick);
                tick_phase = 2'd1;
                commit_apply = 1'b0;
                check(window_number == visible_number[15:0], "window number in phase 1");
                @(posedge clk);
                #1;
                reference_publish(tick);
                tick_phase = 2'd2;
                check(window_number == visible_number[15:0], "window number in phase 2");

                bunch = (bunch + 1) % ORBIT;
                crossing = crossing + 1;
            end
        end
    endtask

    // REGISTER READS
    integer reads = 0;
    integer full_reads = 0;
    integer scan_request = 0;
    bit     reading_done = 0;
    bit     reader_finished = 0;

    task automatic read_counter(input integer index, input bit write_instead);
        integer value_before;
        integer length_before;
        integer waited;
        begin
            @(posedge clk);
            #1;
            access_strobe = 1'b1;
            access_write = write_instead;
            access_index = index[6:0];
            value_before = visible_value(index);
            length_before = visible_length;
            @(posedge clk);
            #1;
            access_strobe = 1'b0;
            waited = 1;
            while (!access_ack && waited < ACK_LIMIT) begin
                @(posedge clk);
                #1;
                waited = waited + 1;
            end
            check(access_ack, $sformatf("no ack for counter %0d", index));
            if (write_instead) begin
                check(access_error, "write to a rate counter accepted");
            end else begin
                check(!access_error, "read refused");
                check(access_read_data == value_before[31:0]
                      || access_read_data == visible_value(index),
                      $sformatf("counter %0d reads %0d, expected %0d or %0d", index,
                                access_read_data, value_before, visible_value(index)));
                if ((index < ALWAYS || index == CONDITIONS) && visible_loaded && length_before == visible_length)
                    check(access_read_data == ORBIT * visible_length,
                          $sformatf("counter %0d true on every crossing reads %0d in %0d orbits",
                                    index, access_read_data, visible_length));
            end
            @(posedge clk);
            #1;
            check(!access_ack, "ack longer than one tick");
            reads = reads + 1;
        end
    endtask

    task automatic scan_all;
        integer index;
        begin
            for (index = 0; index < COUNTERS; index = index + 1)
                read_counter(index, 1'b0);
            full_reads = full_reads + 1;
        end
    endtask

    // Random reads, a write now and then, and a full scan when asked
    initial begin : reader
        integer gap;
        @(negedge reset);
        while (!reading_done) begin
            if (scan_request && !pause_reads) begin
                scan_request = 0;
                reader_idle = 0;
                scan_all();
                reader_idle = 1;
            end else begin
                gap = $urandom % 24;
                repeat (gap) @(posedge clk);
                if (pause_reads) begin
                    reader_idle = 1;
                    wait (!pause_reads);
                end
                reader_idle = 0;
                read_counter($urandom % COUNTERS, ($urandom % 50) == 0);
                reader_idle = 1;
            end
        end
        reader_finished = 1;
    end

    // A full scan 60 crossings after every close that is not cut by a reset
    always @(posedge clk)
        if (publish_at == tick + 1)
            fork
                begin
                    repeat (60) @(posedge clk);
                    scan_request = 1;
                end
            join_none

    // An ack must answer a strobe
    integer strobes = 0;
    integer acks = 0;

    always @(posedge clk) begin
        if (access_strobe && !reset)
            strobes <= strobes + 1;
        if (access_ack)
            acks <= acks + 1;
    end

    // SCENARIO
    initial begin : scenario
        integer index;
        for (index = 0; index < 16; index = index + 1) begin
            adopt_at[index] = -1;
            adopt_preset[index] = 0;
        end
        for (index = 0; index < 8; index = index + 1)
            commit_at[index] = -1;
        reference_reset();

        // First adoption mid-orbit, then windows of two orbits
        commit_at[0] = 50;            commit_value[0] = 2;
        adopt_at[0] = 100;            adopt_preset[0] = 3000;
        // Shorten to one orbit inside a window of two, so the next boundary closes it
        commit_at[1] = 100 + 564 + 3 * ORBIT + 1000;   commit_value[1] = 1;
        // Every counter fires through one whole window, the worst case for the sweep
        full_from = 100 + 564 + 4 * ORBIT;
        full_to = full_from + ORBIT;
        // Adoption with preset 0 a few crossings after a close, inside the publish delay
        adopt_at[1] = 100 + 564 + 5 * ORBIT + 4;  adopt_preset[1] = 0;
        // Adoption with preset 3563 right after the next close, so the window reopens at once
        adopt_at[2] = 100 + 564 + 6 * ORBIT + 4 + 2; adopt_preset[2] = 3563;
        // RATE_WINDOW of 0 acts as 1, then 3
        commit_at[2] = adopt_at[2] + 2000;  commit_value[2] = 0;
        commit_at[3] = adopt_at[2] + ORBIT + 2000; commit_value[3] = 3;
        // Adoption in the middle of a window discards it and keeps the last snapshot
        adopt_at[3] = adopt_at[2] + 3 * ORBIT + 1234;  adopt_preset[3] = 17;
        // Windows of 20 orbits carry counts into the high halves of the totals
        commit_at[5] = adopt_at[3] + 5 * ORBIT;  commit_value[5] = 20;
        stop_at = adopt_at[3] + 49 * ORBIT;

        // Core reset, then a fresh adoption
        reset_at = stop_at + 100;
        adopt_at[4] = reset_at + 50;   adopt_preset[4] = 3500;
        commit_at[4] = reset_at + 10;  commit_value[4] = 1;

        repeat (4) @(posedge clk);
        #1 reset = 1'b0;
        stop_at = reset_at + 50 + 64 + 3 * ORBIT + 200;
        run_crossings();
        reading_done = 1;
        wait (reader_finished);
        check(strobes == acks, $sformatf("%0d strobes and %0d acks", strobes, acks));

        check(closes >= 11, $sformatf("only %0d windows closed", closes));
        check(full_reads >= 10, $sformatf("only %0d full scans", full_reads));
        $display("rate counters: %0d windows, %0d reads, %0d full scans, %0d strobes, %0d acks",
                 closes, reads, full_reads, strobes, acks);
        $display("rate_counters_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
