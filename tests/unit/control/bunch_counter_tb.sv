`timescale 1ns/1ps

module bunch_counter_tb;

    localparam LAST_BUNCH = 3563;

    reg        clk_core = 1'b0;
    reg        reset_core = 1'b1;
    reg [1:0]  tick_phase = 2'd0;
    wire       crossing_marker = tick_phase == 2'd1;
    reg        bcr_in = 1'b0;
    reg        accept_in = 1'b0;
    reg [11:0] shadow_bcr_preset = 12'd0;
    reg        commit_apply = 1'b0;
    reg        reloaded = 1'b1;
    reg        bcr_rearm = 1'b0;
    reg        clear_counters = 1'b0;
    reg        clear_status = 1'b0;

    wire [11:0] bunch_count;
    wire [31:0] orbit;
    wire        bunch_count_adopted;
    wire        orbit_start;
    wire        orbit_start_next;
    wire        accept_pulse;
    wire [15:0] bcr_errors;
    wire        bcr_error;

    always #4.1665 clk_core = ~clk_core;

    always @(posedge clk_core)
        tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;

    bunch_counter dut (
        .clk_core            (clk_core),
        .reset_core          (reset_core),
        .crossing_marker     (crossing_marker),
        .bcr_in              (bcr_in),
        .accept_in           (accept_in),
        .shadow_bcr_preset   (shadow_bcr_preset),
        .commit_apply        (commit_apply),
        .reloaded            (reloaded),
        .bcr_rearm           (bcr_rearm),
        .clear_counters      (clear_counters),
        .clear_status        (clear_status),
        .bunch_count         (bunch_count),
        .orbit               (orbit),
        .bunch_count_adopted (bunch_count_adopted),
        .orbit_start         (orbit_start),
        .orbit_start_next    (orbit_start_next),
        .accept_pulse        (accept_pulse),
        .bcr_errors          (bcr_errors),
        .bcr_error           (bcr_error)
    );

    integer passed = 0;
    integer failed = 0;
    integer reported = 0;

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (reported < 20)
                $display("FAIL at %0t: %s", $time, message);
            reported = reported + 1;
        end
    endtask

    // Control pulse for the next crossing
    localparam PULSE_NONE           = 0;
    localparam PULSE_PRESET         = 1;
    localparam PULSE_REARM          = 2;
    localparam PULSE_CLEAR_COUNTERS = 3;
    localparam PULSE_CLEAR_STATUS   = 4;

    integer pulse = PULSE_NONE;

    // REFERENCE STATE FOR THE CURRENT CROSSING
    integer    model_count = 0;
    integer    model_orbit = 0;
    bit        model_adopted = 1'b0;
    bit        model_rearmed = 1'b0;
    bit        model_orbit_start = 1'b0;
    integer    model_errors = 0;
    bit        model_error = 1'b0;
    integer    model_preset = 0;
    integer    accepts_sent = 0;
    integer    accept_pulses = 0;
    bit        adopting = 1'b0;

    // Count, orbit and flags may only move on the edge into phase 0, except in an adopting
    // crossing, which counts the preset from phase 1 and orbit 0 from phase 2
    reg [11:0] held_count;
    reg [31:0] held_orbit;

    always @(posedge clk_core) begin
        #0.1;
        if (!reset_core && tick_phase != 2'd0 && adopting) begin
            check(bunch_count == model_preset[11:0], "adopting crossing counts the preset from phase 1");
            if (tick_phase == 2'd2)
                check(orbit == 0 && bunch_count_adopted, "adopting crossing in orbit 0 and adopted from phase 2");
        end else if (!reset_core && tick_phase != 2'd0) begin
            if (bunch_count !== held_count || orbit !== held_orbit)
                check(1'b0, "count changed inside a crossing");
        end
        held_count = bunch_count;
        held_orbit = orbit;
        if (orbit_start && tick_phase != 2'd0)
            check(1'b0, "orbit_start away from phase 0");
        if (accept_pulse) begin
            accept_pulses = accept_pulses + 1;
            if (tick_phase != 2'd2)
                check(1'b0, "accept_pulse away from phase 2");
        end
    end

    // One crossing from just after its phase 0 edge
    task automatic crossing(input bit bcr, input bit accept);
        begin
            check(bunch_count == model_count[11:0], $sformatf("count %0d, expected %0d", bunch_count, model_count));
            check(orbit == model_orbit, $sformatf("orbit %0d, expected %0d", orbit, model_orbit));
            check(bunch_count_adopted == model_adopted, "adopted flag");
            check(orbit_start == model_orbit_start, "orbit_start");
            check(bcr_errors == model_errors[15:0], $sformatf("errors %0d, expected %0d", bcr_errors, model_errors));
            check(bcr_error == model_error, "bcr_error flag");

            #0.5;
            bcr_in = bcr;
            accept_in = accept;
            if (accept)
                accepts_sent = accepts_sent + 1;

            // Control pulses last the phase 0 tick, ahead of the BCR sample
            case (pulse)
                PULSE_PRESET: commit_apply = 1'b1;
                PULSE_REARM: bcr_rearm = 1'b1;
                PULSE_CLEAR_COUNTERS: clear_counters = 1'b1;
                PULSE_CLEAR_STATUS: clear_status = 1'b1;
                default: ;
            endcase
            case (pulse)
                PULSE_PRESET: model_preset = shadow_bcr_preset;
                PULSE_REARM: model_rearmed = 1'b1;
                PULSE_CLEAR_COUNTERS: model_errors = 0;
                PULSE_CLEAR_STATUS: model_error = 1'b0;
                default: ;
            endcase
            pulse = PULSE_NONE;

            if (bcr && reloaded) begin
                if (!model_adopted || model_rearmed) begin
                    adopting = 1'b1;
                    model_count = model_preset;
                    model_adopted = 1'b1;
                    model_rearmed = 1'b0;
                    model_orbit = 0;
                end else if (model_count != model_preset) begin
                    if (model_errors < 65535)
                        model_errors = model_errors + 1;
                    model_error = 1'b1;
                end
            end
            model_orbit_start = (model_count >= LAST_BUNCH);
            model_count = model_orbit_start ? 0 : model_count + 1;
            if (model_orbit_start)
                model_orbit = model_orbit + 1;

            @(posedge clk_core);
            #0.5;
            commit_apply = 1'b0;
            bcr_rearm = 1'b0;
            clear_counters = 1'b0;
            clear_status = 1'b0;
            repeat (2) @(posedge clk_core);
            #0.5;
            bcr_in = 1'b0;
            accept_in = 1'b0;
            adopting = 1'b0;
        end
    endtask

    task automatic crossings(input integer count);
        repeat (count) crossing(1'b0, 1'b0);
    endtask

    // Moves to the crossing that has the given count
    task automatic run_to(input integer target);
        while (model_count != target)
            crossing(1'b0, 1'b0);
    endtask

    // Control pulse for the next crossing
    task automatic core_pulse(input integer which);
        begin
            pulse = which;
            crossing(1'b0, 1'b0);
        end
    endtask

    task automatic set_preset(input integer preset);
        begin
            shadow_bcr_preset = preset[11:0];
            core_pulse(PULSE_PRESET);
        end
    endtask

    // Leaves reset after a phase 2, as the crossing block does, so the first crossing
    // starts at phase 0 with count 0 and is not flagged as an orbit start.
    task automatic leave_reset;
        begin
            @(posedge clk_core);
            while (tick_phase != 2'd2)
                @(posedge clk_core);
            #0.5 reset_core = 1'b0;
            model_count = 0;
            model_orbit = 0;
            model_adopted = 1'b0;
            model_rearmed = 1'b0;
            model_orbit_start = 1'b0;
            model_errors = 0;
            model_error = 1'b0;
            model_preset = 0;
        end
    endtask

    integer index;

    initial begin
        repeat (10) @(posedge clk_core);
        leave_reset();

        // FREE RUN FROM 0
        crossing(1'b0, 1'b0);
        run_to(LAST_BUNCH);
        crossings(4);
        check(orbit == 1, "orbit counts wraps before adoption");

        // FIRST BCR ADOPTS
        set_preset(100);
        run_to(2000);
        crossing(1'b1, 1'b0);
        crossings(3);
        run_to(100);
        crossing(1'b1, 1'b0);
        check(bcr_errors == 0, "BCR at the preset count accepted");

        // LATE AND EARLY BCR
        run_to(101);
        crossing(1'b1, 1'b0);
        run_to(99);
        crossing(1'b1, 1'b1);
        crossings(2);
        check(bcr_errors == 2 && bcr_error, "late and early BCR counted");

        // CLEARS
        core_pulse(PULSE_CLEAR_STATUS);
        check(!bcr_error && bcr_errors == 2, "clear_status keeps the count");
        core_pulse(PULSE_CLEAR_COUNTERS);
        check(bcr_errors == 0, "clear_counters clears the count");

        // REARM
        core_pulse(PULSE_REARM);
        run_to(1234);
        crossing(1'b1, 1'b0);
        crossings(2);
        check(bcr_errors == 0 && orbit == 0, "re-armed BCR adopted");
        run_to(100);
        crossing(1'b1, 1'b0);
        check(bcr_errors == 0, "BCR checked again after re-adoption");

        // PRESET AT THE LAST BUNCH AND BEYOND
        set_preset(LAST_BUNCH);
        core_pulse(PULSE_REARM);
        run_to(50);
        crossing(1'b1, 1'b0);
        crossings(2);
        check(orbit == 1, "preset 3563 wraps into orbit 1");
        set_preset(4000);
        core_pulse(PULSE_REARM);
        run_to(60);
        crossing(1'b1, 1'b0);
        crossings(2);
        set_preset(0);
        core_pulse(PULSE_REARM);
        run_to(70);
        crossing(1'b1, 1'b1);
        crossings(3);
        run_to(0);
        crossing(1'b1, 1'b0);
        check(bcr_errors == 0, "preset 0 checked at BC 0");

        // SATURATION
        for (index = 0; index < 66000; index = index + 1)
            crossing(1'b1, 1'b0);
        check(bcr_errors == 16'hFFFF, "error count saturates");

        // CORE RESET
        #0.5 reset_core = 1'b1;
        repeat (5) @(posedge clk_core);
        check(!bunch_count_adopted && bcr_errors == 0 && !bcr_error, "reset clears the counter");
        reloaded = 1'b0;
        leave_reset();
        crossings(10);
        crossing(1'b1, 1'b0);
        crossings(5);
        check(!bunch_count_adopted && bcr_errors == 0, "BCR before the reload is ignored");
        reloaded = 1'b1;
        crossings(3);
        crossing(1'b1, 1'b0);
        crossings(5);
        check(bunch_count == 6, "preset back to 0 after reset");

        check(accept_pulses == accepts_sent, "one accept_pulse per accept");
        $display("bunch_counter_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
