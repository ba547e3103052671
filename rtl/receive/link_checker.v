// Core side of one source: frame events, capture window, checks, lock and counters.
module link_checker #(
    parameter LANES = 8
) (
    input  wire                  clk_core,
    input  wire                  reset_core,
    input  wire [1:0]            tick_phase,
    input  wire [11:0]           bunch_counted,     // bunch count before an adoption
    input  wire [11:0]           bunch_preset,
    input  wire [11:0]           shadow_bcr_preset,
    input  wire                  bunch_adopt,       // the count of this tick is the preset
    input  wire                  bunch_count_adopted,
    input  wire                  orbit_start,

    input  wire                  enable,
    input  wire                  enable_next,       // enable after this tick
    input  wire                  reset_next,        // reset_core after this tick
    input  wire [1:0]            boundary,
    input  wire [3:0]            arrival_offset,
    input  wire [3:0]            shadow_arrival_offset,
    input  wire                  commit_apply,
    input  wire                  inject,
    input  wire [12*LANES-13:0]  injection_payload, // injection memory, stable in tick phase 2
    input  wire [15:0]           dead_timeout,
    input  wire                  clear_counters,
    input  wire                  clear_status,

    // source domain
    input  wire [12*LANES-1:0]   holding_zero,      // CRC residue, frame above its CRC
    input  wire [12*LANES-1:0]   holding_one,
    input  wire                  frame_toggle,
    input  wire                  presence_toggle,
    output reg                   source_reset_request = 1'b1,
    output reg                   slip_request = 1'b0,

    // capture
    output wire                  capture,           // tick phase 2, frame of this crossing
    output wire [12*LANES-13:0]  capture_payload,
    output wire                  capture_valid,
    output wire                  capture_injected,
    output wire                  capture_ready,     // not enabled, Locked or dead
    output wire [12*LANES-13:0]  arrival_payload,
    output wire [12*LANES-13:0]  capture_live_next, // next tick, no frame event in this one
    output wire                  capture_newest_next, // next tick takes the arrival frame
    output wire [7*16-1:0]       status
);

    localparam FRAME_BITS = 12 * LANES;

    // FRAME EVENTS
    wire toggle_sync;
    reg  toggle_seen = 1'b0;

    synchronizer frame_synchronizer (
        .clk      (clk_core),
        .async_in (frame_toggle),
        .sync_out (toggle_sync)
    );

    wire frame_event = toggle_sync ^ toggle_seen;

    // ARRIVAL REGISTER
    // Holding-register crossing: the register named by the toggle was written two to four
    // ticks before this copy and is not written again for at least two ticks after it.
    reg [FRAME_BITS-1:8] arrival_frame = {(FRAME_BITS-8){1'b0}};
    reg                  arrival_crc_good = 1'b0;
    reg [2:0]            event_history = 3'd0;
    reg [1:0]            arrival_phase = 2'd0;
    reg [2:0]            phases_seen = 3'd0;

    always @(posedge clk_core) begin
        toggle_seen <= toggle_sync;
        // The residue is compared with zero on its way in, which keeps the compare off the
        // capture path of a boundary of 2.
        if (frame_event) begin
            arrival_frame <= toggle_sync ? holding_one[12*LANES-9:0] : holding_zero[12*LANES-9:0];
            arrival_crc_good <= toggle_sync ? holding_one[12*LANES-1 -: 8] == 8'd0
                                            : holding_zero[12*LANES-1 -: 8] == 8'd0;
        end

        if (reset_core) begin
            event_history <= 3'd0;
            arrival_phase <= 2'd0;
            phases_seen <= 3'd0;
        end else begin
            event_history <= {event_history[1:0], frame_event};
            if (frame_event)
                arrival_phase <= tick_phase;
            phases_seen <= (clear_status ? 3'd0 : phases_seen)
                         | ({2'd0, frame_event} << tick_phase);
        end
    end

    // CAPTURE
    // At the boundary tick the frame of the window is taken, and it is checked and handed on
    // at tick phase 2 of the same crossing, when the expected bunch ID is a register. With a
    // boundary of 2 the two ticks are the same and the arrival register is used directly.
    // A boundary of 3 acts as 2.
    wire [1:0] capture_phase = (boundary == 2'd3) ? 2'd2 : boundary;
    wire       capture_tick = tick_phase == capture_phase;
    wire       late_boundary = capture_phase == 2'd2;

    reg [FRAME_BITS-1:8] held_frame = {(FRAME_BITS-8){1'b0}};
    reg                  held_crc_good = 1'b0;
    reg                  held_present = 1'b0;

    always @(posedge clk_core)
        if (capture_tick) begin
            held_frame <= arrival_frame;
            held_crc_good <= arrival_crc_good;
            held_present <= |event_history;
        end

    wire [FRAME_BITS-1:8] frame = late_boundary ? arrival_frame : held_frame;
    wire                  frame_present = late_boundary ? |event_history : held_present;
    wire                  crc_good = late_boundary ? arrival_crc_good : held_crc_good;

    // CAPTURE LOOK-AHEAD
    // The live payload of the next tick is prepared for the case that no frame event arrives
    // in this tick. With a late boundary an event in this tick still replaces it, so the
    // newest event bit goes out beside it and chooses in the capture tick itself. Both selects
    // are kept as nets, so each payload bit is a single LUT behind them.
    wire                   next_older_present = !reset_core && |event_history[1:0];
    (* keep *) wire        live_arrival = !inject && (late_boundary ? next_older_present
                                                                    : capture_tick && |event_history);
    (* keep *) wire        live_held = !inject && !late_boundary && !capture_tick && held_present;

    assign arrival_payload = arrival_frame[FRAME_BITS-1:12];
    assign capture_newest_next = late_boundary && !inject && !reset_core && frame_event;
    assign capture_live_next = ({(FRAME_BITS-12){live_arrival}} & arrival_frame[FRAME_BITS-1:12])
                             | ({(FRAME_BITS-12){live_held}} & held_frame[FRAME_BITS-1:12]);

    // EXPECTED BUNCH ID
    // Only the low four bits are compared, and 3564 is 12 modulo 16. A count is below the
    // offset only when its upper bits are zero, which keeps a 13-bit carry off this path. Both
    // the count and the preset are taken here and the adoption picks one, so the bunch
    // counter's adoption logic drives a single multiplexer level in each source.
    function [3:0] expected_id(input [11:0] count, input [3:0] offset);
        expected_id = count[3:0] - offset + ((count[11:4] == 8'd0 && count[3:0] < offset) ? 4'd12 : 4'd0);
    endfunction

    reg  [3:0] bunch_expected = 4'd0;

    always @(posedge clk_core)
        bunch_expected <= bunch_adopt ? expected_id(bunch_preset, arrival_offset)
                                      : expected_id(bunch_counted, arrival_offset);

    wire bunch_good = frame[11:8] == bunch_expected;

    // EXPECTED BUNCH ID, TWO CANDIDATES
    // The frame check look-ahead below is loaded in tick phase 1 for the capture in phase 2,
    // and in phase 1 the expected ID of the capture is that of the preset with an adoption and
    // that of the count without one. Both candidates are registers of this source, so the bunch
    // counter's adoption term reaches the check only as a registered flag that chooses in
    // phase 2. The preset and the offset change only at an apply, to their shadow values, and
    // in a core reset, to 0, which gives an expected ID of 0. The count changes only at the end
    // of phase 2, at an adoption in phase 1 and in a core reset. reset_next is the core reset
    // itself, one tick ahead of this checker's copy, and it and the apply choose last.
    reg [3:0] expected_shadow = 4'd0;    // expected_id(shadow_bcr_preset, shadow_arrival_offset)
    reg [3:0] expected_counted = 4'd0;   // in phase 1: expected_id(bunch_counted, arrival_offset)
    reg [3:0] expected_preset = 4'd0;    // in every tick: expected_id(bunch_preset, arrival_offset)
    reg       adopt_seen = 1'b0;         // bunch_adopt in the tick before

    always @(posedge clk_core) begin
        expected_shadow <= expected_id(shadow_bcr_preset, shadow_arrival_offset);
        expected_counted <= reset_next ? 4'd0
                          : commit_apply ? expected_id(bunch_counted, shadow_arrival_offset)
                                         : expected_id(bunch_counted, arrival_offset);
        expected_preset <= reset_next ? 4'd0 : commit_apply ? expected_shadow : expected_preset;
        adopt_seen <= bunch_adopt;
    end

    // FRAME CHECK LOOK-AHEAD
    // The frame and bunch checks of the capture are formed in phase 1, against both candidates,
    // from the next values of their registers. With a late boundary a frame event in phase 1
    // still replaces the frame, so the bunch check of the event's own frame is registered beside
    // the check without it, from the holding register that the event names, and the event bit
    // chooses in phase 2, with the residue check that the event loads into arrival_crc_good. The
    // event's bunch checks load only with an event, while that register is still, and their path
    // from the holding register is no deeper than the residue check's.
    wire [3:0] holding_bunch = toggle_sync ? holding_one[3:0] : holding_zero[3:0];   // frame bits 11:8
    wire       late_present = !reset_core && |event_history[1:0] && arrival_crc_good;
    wire       held_next_present = capture_tick ? |event_history && arrival_crc_good
                                                : held_present && held_crc_good;
    wire [3:0] held_next_bunch = capture_tick ? arrival_frame[11:8] : held_frame[11:8];
    reg        check_event = 1'b0;          // frame event in the tick before
    reg  [1:0] check_event_bunch = 2'd0;    // bunch checks of the frame of the last event
    reg  [1:0] check_late_good = 2'd0;      // late boundary, no event in the tick before
    reg  [1:0] check_held_good = 2'd0;      // early boundary
    // bit 0 against the count, bit 1 against the preset

    always @(posedge clk_core) begin
        check_event <= frame_event && !reset_core;
        if (frame_event)
            check_event_bunch <= {holding_bunch == expected_preset, holding_bunch == expected_counted};
        check_late_good <= {late_present && arrival_frame[11:8] == expected_preset,
                            late_present && arrival_frame[11:8] == expected_counted};
        check_held_good <= {held_next_present && held_next_bunch == expected_preset,
                            held_next_present && held_next_bunch == expected_counted};
    end

    wire frame_checked = !late_boundary ? check_held_good[adopt_seen]
                       : check_event ? arrival_crc_good && check_event_bunch[adopt_seen]
                                     : check_late_good[adopt_seen];

`ifdef TICK_CHECK_SCOPE
    always @(posedge clk_core)
        if (capture && frame_checked !== (frame_present && crc_good && bunch_good)) begin
            $display("[%0t] FAIL: %m frame check formed a tick ahead is %b, the capture gives %b", $time,
                     frame_checked, frame_present && crc_good && bunch_good);
            $fatal(1);
        end

    always @(posedge clk_core)
        if (expected_preset !== expected_id(bunch_preset, arrival_offset)
            || (tick_phase == 2'd1 && expected_counted !== expected_id(bunch_counted, arrival_offset))) begin
            $display("[%0t] FAIL: %m bunch ID candidates %h and %h, the count and preset give %h and %h",
                     $time, expected_counted, expected_preset,
                     expected_id(bunch_counted, arrival_offset), expected_id(bunch_preset, arrival_offset));
            $fatal(1);
        end
`endif

    // CLOCK PRESENCE
    wire clock_present;
    wire clock_present_next;
    reg  clock_present_last = 1'b0;

    clock_monitor clock_watch (
        .clk_core        (clk_core),
        .reset_core      (reset_core),
        .presence_toggle (presence_toggle),
        .present         (clock_present),
        .present_next    (clock_present_next)
    );

    always @(posedge clk_core) begin
        clock_present_last <= clock_present;
        source_reset_request <= reset_core || !clock_present;
    end

    // CHECK RESULTS A TICK LATER
    // The lock machine and the counters work on registered results, in the tick after the
    // capture, to keep them off the capture path. The next capture is three ticks away.
    reg       checked = 1'b0;
    reg       checked_present = 1'b0;
    reg       checked_crc_good = 1'b0;
    reg       checked_bunch_good = 1'b0;
    reg       checked_injected = 1'b0;
    reg [3:0] checked_bunch = 4'd0;

    always @(posedge clk_core) begin
        checked <= capture;
        checked_present <= frame_present;
        checked_crc_good <= crc_good;
        checked_bunch_good <= bunch_good;
        checked_injected <= inject;
        checked_bunch <= frame[11:8];
    end

    wire checked_good = checked_present && checked_crc_good;

    // LINK ACTIVITY
    // Both flags are registered from the next values of their inputs, so they equal
    // enable && clock_present and its use in the lock reset in every tick, without the long
    // nets from the shared enable and the clock monitor into the lock state.
    reg active = 1'b0;
    reg hunt = 1'b1;

    always @(posedge clk_core) begin
        active <= enable_next && clock_present_next;
        hunt   <= reset_next || !(enable_next && clock_present_next);
    end

    // LOCK
    wire locked;
    wire slip_step;
    wire lock_loss;

    link_lock lock_control (
        .clk_core   (clk_core),
        .hunt       (hunt),
        .capture    (checked),
        .frame_good (checked_good),
        .locked     (locked),
        .slip_step  (slip_step),
        .lock_loss  (lock_loss)
    );

    // The slip clear is registered from the next values of the reset and the clock presence,
    // so the source's reset copy drives no LUT into the count's set/reset input.
    reg [3:0] slip = 4'd0;
    reg       slip_clear = 1'b1;

    always @(posedge clk_core) begin
        slip_clear <= reset_next || !clock_present_next;
        if (slip_step)
            slip_request <= !slip_request;
        if (slip_clear)
            slip <= 4'd0;
        else if (slip_step)
            slip <= (slip == 4'd11) ? 4'd0 : slip + 4'd1;
    end

`ifdef TICK_CHECK_SCOPE
    integer checked_ticks = 0;
    integer cleared_ticks = 0;

    always @(posedge clk_core) begin
        if (slip_clear !== (reset_core || !clock_present)) begin
            $display("[%0t] FAIL: %m slip_clear is %b, the reset and clock presence give %b", $time,
                     slip_clear, reset_core || !clock_present);
            $fatal(1);
        end
        checked_ticks <= checked_ticks + 1;
        if (slip_clear)
            cleared_ticks <= cleared_ticks + 1;
    end

    final
        if ($test$plusargs("lookahead_counts"))
            $display("%m: slip clear compared in %0d ticks, %0d of them clearing", checked_ticks, cleared_ticks);
`endif

    // An injected frame replaces the payload and is valid whenever the source is enabled. The
    // lock keeps following the live link, and the bunch ID of the live frame is neither
    // checked nor kept.
    assign capture = tick_phase == 2'd2 && !reset_core;
    assign capture_valid = inject ? enable : active && locked && frame_checked;
    assign capture_injected = inject;
    assign capture_payload = inject        ? injection_payload
                           : frame_present ? frame[FRAME_BITS-1:12]
                           : {(FRAME_BITS-12){1'b0}};

    // DEAD SOURCE
    reg        dead = 1'b0;
    reg [15:0] unlocked_orbits = 16'd0;

    always @(posedge clk_core) begin
        if (reset_core || !enable || !bunch_count_adopted || locked)
            unlocked_orbits <= 16'd0;
        else if (orbit_start && unlocked_orbits != 16'hFFFF)
            unlocked_orbits <= unlocked_orbits + 16'd1;
        dead <= !reset_core && enable && bunch_count_adopted && !locked
             && unlocked_orbits >= dead_timeout;
    end

    assign capture_ready = !enable || locked || dead;

    // COUNTERS
    // Errors of the frame itself count while Locked, missing frames whenever the clock runs.
    wire counted = checked && enable && clock_present;
    wire clear = reset_core || clear_counters;

    wire [15:0] crc_errors;
    wire [15:0] bunch_errors;
    wire [15:0] lock_losses;
    wire [15:0] clock_losses;
    wire [15:0] missing_frames;
    reg  [3:0]  last_bunch = 4'd0;

    saturating_counter crc_count (
        .clk       (clk_core),
        .clear     (clear),
        .increment (counted && locked && checked_present && !checked_crc_good),
        .count     (crc_errors)
    );

    saturating_counter bunch_count_errors (
        .clk       (clk_core),
        .clear     (clear),
        .increment (counted && locked && checked_good && !checked_bunch_good && !checked_injected),
        .count     (bunch_errors)
    );

    saturating_counter lock_loss_count (
        .clk       (clk_core),
        .clear     (clear),
        .increment (lock_loss),
        .count     (lock_losses)
    );

    saturating_counter clock_loss_count (
        .clk       (clk_core),
        .clear     (clear),
        .increment (enable && clock_present_last && !clock_present),
        .count     (clock_losses)
    );

    saturating_counter missing_count (
        .clk       (clk_core),
        .clear     (clear),
        .increment (counted && !checked_present),
        .count     (missing_frames)
    );

    always @(posedge clk_core)
        if (reset_core)
            last_bunch <= 4'd0;
        else if (checked && checked_present && !checked_injected)
            last_bunch <= checked_bunch;

    // STATUS WORDS
    assign status[0*16 +: 16] = {slip, 1'b0, phases_seen, 2'b00, arrival_phase,
                                 1'b0, dead, clock_present, locked};
    assign status[1*16 +: 16] = crc_errors;
    assign status[2*16 +: 16] = bunch_errors;
    assign status[3*16 +: 16] = lock_losses;
    assign status[4*16 +: 16] = clock_losses;
    assign status[5*16 +: 16] = missing_frames;
    assign status[6*16 +: 16] = {12'd0, last_bunch};

endmodule
