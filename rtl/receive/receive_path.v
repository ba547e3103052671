// Link receivers of the six sources, from the input registers to the decision path.
module receive_path (
    // SOURCE SIDE
    input  wire [5:0]          src_clk,
    input  wire [21:0]         lane_rise,
    input  wire [21:0]         lane_fall,

    // CORE
    input  wire                clk_core,
    input  wire                reset_core,
    input  wire                crossing_marker,
    input  wire [11:0]         bunch_counted,
    input  wire [11:0]         bunch_preset,
    input  wire [11:0]         shadow_bcr_preset,
    input  wire                bunch_adopt,
    input  wire                bunch_count_adopted,
    input  wire                orbit_start,

    // SETTINGS
    input  wire [5:0]          shadow_source_enable,
    input  wire [11:0]         shadow_boundary,
    input  wire [23:0]         shadow_arrival_offset,
    input  wire [47:0]         shadow_delay,
    input  wire [5:0]          shadow_inject,
    input  wire [15:0]         shadow_dead_timeout,
    input  wire                commit_apply,
    input  wire                clear_counters,
    input  wire                clear_status,

    // INJECTION MEMORIES
    input  wire [191:0]        injection_payload,      // frames for this crossing, payload layout
    output wire [5:0]          active_inject,

    // DECISION PATH
    output wire [83:0]         calo_payload,
    output wire [95:0]         muon_payload,
    output wire [11:0]         pileup_payload,
    output wire [5:0]          source_valid,
    output wire [5:0]          source_injected,
    output wire                all_sources_ready,

    // STATUS
    output wire [6*7*16-1:0]   source_status
);

    // ACTIVE SETTINGS
    // The boundary phase has no shared register. Each source keeps its own below.
    reg [5:0]  source_enable = 6'd0;
    reg [23:0] arrival_offset = 24'd0;
    reg [47:0] delay = 48'd0;
    reg [5:0]  inject = 6'd0;
    reg [15:0] dead_timeout = 16'd16;

    always @(posedge clk_core) begin
        if (reset_core) begin
            source_enable <= 6'd0;
            arrival_offset <= 24'd0;
            delay <= 48'd0;
            inject <= 6'd0;
            dead_timeout <= 16'd16;
        end else if (commit_apply) begin
            source_enable <= shadow_source_enable;
            arrival_offset <= shadow_arrival_offset;
            delay <= shadow_delay;
            inject <= shadow_inject;
            dead_timeout <= shadow_dead_timeout;
        end
    end

    assign active_inject = inject;

    // LOCAL CROSSING NUMBER
    wire [1:0] tick_phase;
    reg  [7:0] crossing_index = 8'd0;

    tick_counter index_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    always @(posedge clk_core)
        if (reset_core)
            crossing_index <= 8'd0;
        else if (tick_phase == 2'd2)
            crossing_index <= crossing_index + 8'd1;

    // SOURCES
    // Source 0 is the calorimeter, 1 to 4 the muon quadrants and 5 the pile-up.
    wire [191:0] payload_all;
    wire [5:0]   ready;

    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : source
            localparam LANES = (s == 0) ? 8 : (s == 5) ? 2 : 3;
            localparam FIRST_LANE = (s == 0) ? 0 : (s == 5) ? 20 : 8 + 3 * (s - 1);
            localparam PAYLOAD_BITS = 12 * (LANES - 1);
            localparam PAYLOAD_FIRST = (s == 0) ? 0 : (s == 5) ? 180 : 84 + 24 * (s - 1);

            wire [12*LANES-1:0] holding_zero;
            wire [12*LANES-1:0] holding_one;
            wire                frame_toggle;
            wire                presence_toggle;
            wire                source_reset_request;
            wire                slip_request;

            wire                    capture;
            wire [PAYLOAD_BITS-1:0] capture_payload;
            wire                    capture_valid;
            wire                    capture_injected;
            wire                    capture_ready;
            wire [PAYLOAD_BITS-1:0] arrival_payload;
            wire [PAYLOAD_BITS-1:0] capture_live_next;
            wire                    capture_newest_next;

            // LOCAL COPIES
            // Local copies of the core reset and the crossing index keep those nets off the
            // link logic paths, and the source counts its own tick phase. The index copy lags
            // by one tick, which the alignment memory never sees, because it uses the index
            // only in tick phase 2 and the index moves only at the end of that phase.
            reg       reset_link = 1'b1;
            reg [7:0] index_link = 8'd0;     // crossing_index, one tick late

            (* keep *) always @(posedge clk_core) begin
                reset_link <= reset_core;
                index_link <= crossing_index;
            end

            wire [1:0] phase_link;

            tick_counter link_tick (
                .clk             (clk_core),
                .crossing_marker (crossing_marker),
                .phase           (phase_link)
            );

            // SETTINGS OF THIS SOURCE
            // The boundary and the inject flag fan out to every payload bit of the capture, so
            // each source keeps its own copy near its capture logic. The copies load from the
            // terms of the active settings and equal them in every tick.
            reg [1:0] boundary_link = 2'd2;
            reg       inject_link = 1'b0;

            (* keep *) always @(posedge clk_core) begin
                boundary_link <= reset_core ? 2'd2 : commit_apply ? shadow_boundary[2*s +: 2]
                                                                  : boundary_link;
                inject_link <= reset_core ? 1'b0 : commit_apply ? shadow_inject[s]
                                                                : inject_link;
            end

            source_deserializer #(.LANES(LANES)) deserializer (
                .src_clk         (src_clk[s]),
                .reset_request   (source_reset_request),
                .lane_rise       (lane_rise[FIRST_LANE +: LANES]),
                .lane_fall       (lane_fall[FIRST_LANE +: LANES]),
                .slip_request    (slip_request),
                .holding_zero    (holding_zero),
                .holding_one     (holding_one),
                .frame_toggle    (frame_toggle),
                .presence_toggle (presence_toggle)
            );

            link_checker #(.LANES(LANES)) link (
                .clk_core             (clk_core),
                .reset_core           (reset_link),
                .tick_phase           (phase_link),
                .bunch_counted        (bunch_counted),
                .bunch_preset         (bunch_preset),
                .shadow_bcr_preset    (shadow_bcr_preset),
                .bunch_adopt          (bunch_adopt),
                .bunch_count_adopted  (bunch_count_adopted),
                .orbit_start          (orbit_start),
                .enable               (source_enable[s]),
                .enable_next          (reset_core ? 1'b0 : commit_apply ? shadow_source_enable[s]
                                                         : source_enable[s]),
                .reset_next           (reset_core),
                .boundary             (boundary_link),
                .arrival_offset       (arrival_offset[4*s +: 4]),
                .shadow_arrival_offset (shadow_arrival_offset[4*s +: 4]),
                .commit_apply         (commit_apply),
                .inject               (inject_link),
                .injection_payload    (injection_payload[PAYLOAD_FIRST +: PAYLOAD_BITS]),
                .dead_timeout         (dead_timeout),
                .clear_counters       (clear_counters),
                .clear_status         (clear_status),
                .holding_zero         (holding_zero),
                .holding_one          (holding_one),
                .frame_toggle         (frame_toggle),
                .presence_toggle      (presence_toggle),
                .source_reset_request (source_reset_request),
                .slip_request         (slip_request),
                .capture              (capture),
                .capture_payload      (capture_payload),
                .capture_valid        (capture_valid),
                .capture_injected     (capture_injected),
                .capture_ready        (capture_ready),
                .arrival_payload      (arrival_payload),
                .capture_live_next    (capture_live_next),
                .capture_newest_next  (capture_newest_next),
                .status               (source_status[7*16*s +: 7*16])
            );

            alignment_memory #(.WIDTH(PAYLOAD_BITS)) memory (
                .clk_core        (clk_core),
                .reset_core      (reset_link),
                .tick_phase      (phase_link),
                .crossing_index  (index_link),
                .delay           (delay[8*s +: 8]),
                .capture         (capture),
                .capture_payload (capture_payload),
                .capture_valid    (capture_valid),
                .capture_injected (capture_injected),
                .capture_ready    (capture_ready),
                .injection_payload   (injection_payload[PAYLOAD_FIRST +: PAYLOAD_BITS]),
                .arrival_payload     (arrival_payload),
                .capture_live_next   (capture_live_next),
                .capture_newest_next (capture_newest_next),
                .payload          (payload_all[PAYLOAD_FIRST +: PAYLOAD_BITS]),
                .valid            (source_valid[s]),
                .injected         (source_injected[s]),
                .ready            (ready[s])
            );
        end
    endgenerate

    assign calo_payload = payload_all[83:0];
    assign muon_payload = payload_all[179:84];
    assign pileup_payload = payload_all[191:180];

    // Readiness travels with the frames, so it belongs to the same capture crossings.
    assign all_sources_ready = &ready;

endmodule
