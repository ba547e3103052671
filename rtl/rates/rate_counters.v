// Rate counters of the conditions and channels over windows of whole orbits.
module rate_counters #(
    parameter CONDITIONS = 80,
    parameter CHANNELS   = 32
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  crossing_marker,

    // DECISION CROSSING, HELD FROM PHASE 0 TO PHASE 2
    input  wire                  crossing_adopted,
    input  wire                  crossing_adoption,
    input  wire                  crossing_boundary,   // the crossing counts BC 0
    input  wire [CONDITIONS-1:0] condition_value,
    input  wire [CONDITIONS-1:0] condition_valid,
    input  wire [CHANNELS-1:0]   channel_passed,

    // SETTINGS
    input  wire                  commit_apply,
    input  wire [15:0]           shadow_rate_window,

    // REGISTER ACCESS
    input  wire                  access_strobe,
    input  wire                  access_write,
    input  wire [6:0]            access_index,        // counter, address bits 7:1
    output reg                   access_ack = 1'b0,
    output reg                   access_error = 1'b0,
    output reg  [31:0]           access_read_data = 32'd0,

    output reg  [15:0]           window_number = 16'd0
);

    localparam COUNTERS  = CONDITIONS + CHANNELS;
    localparam LANES     = 2;
    localparam SLOTS     = 64;                   // every eighth slot serves a bus read
    localparam LIVE_BITS = 6;
    localparam REST_BITS = 5;
    localparam PUBLISH   = SLOTS + 2;            // ticks from a close to the read-bank switch
    localparam GROUP     = 8;                    // slots per tick counter of the slot strobes

    generate
        if (COUNTERS > LANES * (SLOTS - SLOTS / 8)) begin : size_check
            rate_counters_exceed_sweep_slots overrun ();
        end
    endgenerate

    // SWEEP SLOT
    // Counter i lives in lane i mod 2 and is visited in slot k + k/7, with k = i/2. Both lanes
    // visit the same slot together, so they share one block RAM address.
    reg [5:0]       slot = 6'd0;
    reg [SLOTS-1:0] visit_ring = {{(SLOTS-1){1'b0}}, 1'b1};
    wire            bus_slot = (slot[2:0] == 3'd7);

    always @(posedge clk)
        if (reset) begin
            slot       <= 6'd0;
            visit_ring <= {{(SLOTS-1){1'b0}}, 1'b1};
        end else begin
            slot       <= slot + 6'd1;
            visit_ring <= {visit_ring[SLOTS-2:0], visit_ring[SLOTS-1]};
        end

    // TICK PHASE
    // The window sequence, the hits and each group of slot strobes count the phase themselves.
    wire [1:0] tick_phase;
    wire [1:0] hits_phase;

    tick_counter sequence_tick (
        .clk             (clk),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    tick_counter hits_tick (
        .clk             (clk),
        .crossing_marker (crossing_marker),
        .phase           (hits_phase)
    );

    // CROSSING INPUTS
    // The crossing flags and the commit are registered at the unit, so the window sequence
    // runs one tick behind the decision crossing: its inputs are held from phase 0 to phase 2,
    // and their registered copies from phase 1 to the next phase 0. The hits are sampled
    // directly in phase 0 and are held until the count.
    reg adopted_held = 1'b0;
    reg adoption_held = 1'b0;
    reg boundary_held = 1'b0;
    reg apply_held = 1'b0;

    always @(posedge clk) begin
        adopted_held  <= crossing_adopted;
        adoption_held <= crossing_adoption;
        boundary_held <= crossing_boundary;
        apply_held    <= commit_apply;
    end

    // WINDOW SEQUENCE
    // Decisions are taken in phase 1. A close or an adoption acts in phase 2 and the count in
    // the next phase 0, so a live count only ever clears to 0.
    reg [15:0]         rate_window = 16'd1;
    reg                window_open = 1'b0;
    reg [15:0]         window_orbits = 16'd0;
    reg [15:0]         closed_windows = 16'd0;
    reg                count_tick = 1'b0;
    reg                close_tick = 1'b0;
    reg                adoption_tick = 1'b0;
    reg [COUNTERS-1:0] hits = {COUNTERS{1'b0}};

    wire        open_before = window_open && !adoption_held;
    wire        orbit_edge  = adopted_held && boundary_held;
    wire [16:0] orbits_next = {1'b0, window_orbits} + 17'd1;
    wire        counting    = adopted_held && (open_before || boundary_held);
    wire        phase_decide = (tick_phase == 2'd1);

    // The orbit count and the window length load only at the end of a phase 1 tick or in
    // reset, and the close is only used in phase 1, so their compare is registered in every
    // tick, and a reset of more than one tick leaves it at the value of the reset state.
    reg  window_full = 1'b1;
    wire closing     = orbit_edge && open_before && window_full;

    always @(posedge clk)
        window_full <= orbits_next >= {1'b0, rate_window};

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks the registered compare.
`ifdef TICK_CHECK_SCOPE
    always @(posedge clk)
        if (!reset && phase_decide && window_full != (orbits_next >= {1'b0, rate_window})) begin
            $display("[%0t] FAIL: %m registered window compare is stale in phase 1", $time);
            $fatal(1);
        end
`endif

    // The count after a close is kept ready in a register, so the window compare only
    // selects it. The count changes only at the end of phase 1, so its successor is final
    // from phase 2 on.
    reg [15:0] closed_following = 16'd1;

    always @(posedge clk)
        closed_following <= reset ? 16'd1 : closed_windows + 16'd1;

`ifdef TICK_CHECK_SCOPE
    always @(posedge clk)
        if (!reset && phase_decide && closed_following != closed_windows + 16'd1) begin
            $display("[%0t] FAIL: %m early closed window count is stale in phase 1", $time);
            $fatal(1);
        end
`endif

    always @(posedge clk) begin
        if (reset) begin
            rate_window    <= 16'd1;
            window_open    <= 1'b0;
            window_orbits  <= 16'd0;
            closed_windows <= 16'd0;
            count_tick     <= 1'b0;
            close_tick     <= 1'b0;
            adoption_tick  <= 1'b0;
        end else begin
            if (apply_held)
                rate_window <= shadow_rate_window;

            count_tick    <= (tick_phase == 2'd2) && window_open;
            close_tick    <= phase_decide && closing;
            adoption_tick <= phase_decide && adoption_held;

            if (phase_decide) begin
                window_open <= counting;
                if (orbit_edge)
                    window_orbits <= (open_before && !closing) ? orbits_next[15:0] : 16'd0;
                if (adoption_held)
                    closed_windows <= 16'd0;
                else if (closing)
                    closed_windows <= closed_following;
            end
        end
    end

    always @(posedge clk)
        if (hits_phase == 2'd0)
            hits <= {channel_passed, condition_value & condition_valid};

    // SLOT FLAGS
    // After a close, the first visit of a slot adds its residues to the closed bank, and the
    // next one starts the slot's entries in the open bank from the live counts. An adoption
    // restarts the open bank the same way.
    reg [SLOTS-1:0] residue_pending = {SLOTS{1'b0}};
    reg [SLOTS-1:0] stale = {SLOTS{1'b1}};
    reg             active_bank = 1'b0;

    // Each slot has its own copy of the close and of the close-or-adoption strobe, loaded with
    // close_tick and adoption_tick from the same terms, so that neither strobe drives every
    // counter of the bank from one register. Single-bit copies in their own scope keep
    // synthesis from folding them back into one. Every group of slots has its own tick counter
    // and its own registered copy of the crossing flags, loaded with the unit's copy.
    wire [SLOTS-1:0]           close_copy;
    wire [SLOTS-1:0]           restart_copy;
    wire [2*(SLOTS/GROUP)-1:0] group_phase;
    wire [SLOTS/GROUP-1:0]     group_closing;
    wire [SLOTS/GROUP-1:0]     group_adoption;

    genvar g;
    generate
        for (g = 0; g < SLOTS / GROUP; g = g + 1) begin : strobe_group
            reg adopted_copy = 1'b0;
            reg adoption_copy = 1'b0;
            reg boundary_copy = 1'b0;

            tick_counter group_tick (
                .clk             (clk),
                .crossing_marker (crossing_marker),
                .phase           (group_phase[2*g +: 2])
            );

            (* keep *) always @(posedge clk) begin
                adopted_copy  <= crossing_adopted;
                adoption_copy <= crossing_adoption;
                boundary_copy <= crossing_boundary;
            end

            assign group_adoption[g] = adoption_copy;
            assign group_closing[g]  = adopted_copy && boundary_copy && window_open
                                       && !adoption_copy && window_full;
        end
    endgenerate

    genvar k;
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : slot_strobe
            wire group_decide = group_phase[2*(k/GROUP) +: 2] == 2'd1;
            reg  close_here = 1'b0;
            reg  restart_here = 1'b0;

            // The strobes take no reset: from the second tick of a core reset the window is
            // closed and no adoption is flagged, so they stay low, and the counts they act on
            // are held in reset.
            (* keep *) always @(posedge clk) begin
                close_here   <= group_decide && group_closing[k/GROUP];
                restart_here <= group_decide && (group_closing[k/GROUP] || group_adoption[k/GROUP]);
            end

            assign close_copy[k]   = close_here;
            assign restart_copy[k] = restart_here;
        end
    endgenerate

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks that no strobe is set in the
    // first tick after a reset.
`ifdef TICK_CHECK_SCOPE
    reg reset_before = 1'b1;

    always @(posedge clk) begin
        reset_before <= reset;
        if (reset_before && !reset && (|close_copy || |restart_copy)) begin
            $display("[%0t] FAIL: %m slot strobe set in the first tick after a reset", $time);
            $fatal(1);
        end
    end
`endif

    wire [SLOTS-1:0] take  = visit_ring & ~residue_pending;
    wire [SLOTS-1:0] clear = take | restart_copy;

    // Both flags of the slot visited next are taken one tick ahead, so neither the block
    // RAM address nor the visit selectors wait on a 64-to-1 selection by the slot number.
    // A visit changes only the flags of its own slot, so the next slot's flags are final.
    reg        rest_now = 1'b0;
    reg        stale_now = 1'b1;

    // The selection by slot number is itself registered a tick earlier, for the slot after
    // next. Between the two ticks only a close, an adoption or a reset can change that slot's
    // flags, and each sets them to a known value, so the early copies take that value instead.
    reg        rest_ahead = 1'b0;
    reg        stale_ahead = 1'b1;
    reg  [5:0] slot_after_next = 6'd2;       // slot + 2

    always @(posedge clk) begin
        if (reset) begin
            rest_ahead      <= 1'b0;
            stale_ahead     <= 1'b1;
            slot_after_next <= 6'd2;
        end else begin
            slot_after_next <= slot_after_next + 6'd1;
            rest_ahead  <= close_tick || residue_pending[slot_after_next];
            stale_ahead <= close_tick || adoption_tick || stale[slot_after_next];
        end
    end

`ifdef TICK_CHECK_SCOPE
    wire [5:0] slot_next = slot + 6'd1;

    always @(posedge clk)
        if (slot_after_next != slot + 6'd2) begin
            $display("[%0t] FAIL: %m slot counter ahead differs from the slot", $time);
            $fatal(1);
        end else if (!reset && (rest_ahead != residue_pending[slot_next]
                       || stale_ahead != stale[slot_next])) begin
            $display("[%0t] FAIL: %m early slot flags differ from the flags of the next slot", $time);
            $fatal(1);
        end
`endif

    always @(posedge clk) begin
        if (reset) begin
            residue_pending <= {SLOTS{1'b0}};
            stale           <= {SLOTS{1'b1}};
            active_bank     <= 1'b0;
            rest_now        <= 1'b0;
            stale_now       <= 1'b1;
        end else if (close_tick) begin
            residue_pending <= {SLOTS{1'b1}};
            stale           <= {SLOTS{1'b1}};
            active_bank     <= !active_bank;
            rest_now        <= 1'b1;
            stale_now       <= 1'b1;
        end else begin
            residue_pending <= residue_pending & ~visit_ring;
            stale           <= adoption_tick ? {SLOTS{1'b1}} : stale & ~take;
            rest_now        <= rest_ahead;
            stale_now       <= adoption_tick || stale_ahead;
        end
    end

    // LIVE COUNTS AND RESIDUES
    // A live count is at most 43, reached when a close leaves it unswept for two sweeps. A
    // residue holds what one sweep gathered, at most 22. A visit takes the count and the
    // step of its own tick apart, and they are added in the tick after.
    wire [LANES*SLOTS*LIVE_BITS-1:0] lane_live;
    wire [LANES*SLOTS*REST_BITS-1:0] lane_rest;
    wire [LANES*SLOTS-1:0]           lane_hit;

    genvar i;
    generate
        for (i = 0; i < LANES * SLOTS; i = i + 1) begin : counter
            localparam LANE  = i / SLOTS;
            localparam SLOT  = i % SLOTS;
            localparam INDEX = SLOT - SLOT / 8;
            localparam ID    = LANES * INDEX + LANE;

            if (SLOT % 8 != 7 && ID < COUNTERS) begin : used
                reg  [LIVE_BITS-1:0] live = {LIVE_BITS{1'b0}};
                reg  [REST_BITS-1:0] rest = {REST_BITS{1'b0}};
                wire [LIVE_BITS-1:0] live_next = live + {{(LIVE_BITS-1){1'b0}}, count_tick & hits[ID]};

                always @(posedge clk)
                    if (reset || clear[SLOT])
                        live <= {LIVE_BITS{1'b0}};
                    else
                        live <= live_next;

                always @(posedge clk)
                    if (reset)
                        rest <= {REST_BITS{1'b0}};
                    else if (close_copy[SLOT])
                        rest <= live[REST_BITS-1:0];

                assign lane_live[i*LIVE_BITS +: LIVE_BITS] = live;
                assign lane_rest[i*REST_BITS +: REST_BITS] = rest;
                assign lane_hit[i] = hits[ID];
            end else begin : unused
                assign lane_live[i*LIVE_BITS +: LIVE_BITS] = {LIVE_BITS{1'b0}};
                assign lane_rest[i*REST_BITS +: REST_BITS] = {REST_BITS{1'b0}};
                assign lane_hit[i] = 1'b0;
            end
        end
    endgenerate

    // REGISTER READ REQUEST
    reg       read_waiting = 1'b0;
    reg [5:0] read_slot = 6'd0;
    reg       read_lane = 1'b0;
    reg       read_bank = 1'b1;
    reg       loaded = 1'b0;                     // a window has closed since reset
    reg       write_refused = 1'b0;

    // The request is registered at the unit first, as the bus address comes from the port.
    reg       request_strobe = 1'b0;
    reg       request_write = 1'b0;
    reg [6:0] request_index = 7'd0;

    always @(posedge clk) begin
        request_strobe <= access_strobe && !reset;
        request_write  <= access_write;
        request_index  <= access_index;
    end

    wire [5:0] access_group = request_index[6:1];
    wire [2:0] access_skip  = (access_group >= 6'd49) ? 3'd7 : (access_group >= 6'd42) ? 3'd6
                            : (access_group >= 6'd35) ? 3'd5 : (access_group >= 6'd28) ? 3'd4
                            : (access_group >= 6'd21) ? 3'd3 : (access_group >= 6'd14) ? 3'd2
                            : (access_group >= 6'd7)  ? 3'd1 : 3'd0;
    wire [5:0] access_slot  = access_group + {3'd0, access_skip};

    // SWEEP PIPELINE
    // Visit tick: select and address. Next tick: block RAM output. Third tick: add and write.
    // A slot is visited every 64 ticks, so no read meets a write of its own address.
    localparam WORD = 32 * LANES;

    reg                       visit_valid = 1'b0;
    reg                       visit_load = 1'b0;
    reg                       visit_read = 1'b0;
    reg                       visit_loaded = 1'b0;
    reg [6:0]                 visit_address = 7'd0;
    reg [LANES*LIVE_BITS-1:0] visit_value = {LANES*LIVE_BITS{1'b0}};
    reg [LANES-1:0]           visit_step = {LANES{1'b0}};
    reg                       sum_valid = 1'b0;
    reg                       sum_load = 1'b0;
    reg                       sum_read = 1'b0;
    reg                       sum_loaded = 1'b0;
    reg [6:0]                 sum_address = 7'd0;
    reg [LANES*LIVE_BITS-1:0] sum_value = {LANES*LIVE_BITS{1'b0}};
    reg [WORD-1:0]            total_hold = {WORD{1'b0}};

    wire       reading = bus_slot && read_waiting;
    wire       bank_now = reading ? read_bank : (rest_now ? !active_bank : active_bank);
    wire [6:0] read_address = {bank_now, reading ? read_slot : slot};

    always @(posedge clk) begin
        if (reset) begin
            visit_valid <= 1'b0;
            visit_read  <= 1'b0;
            sum_valid   <= 1'b0;
            sum_read    <= 1'b0;
        end else begin
            visit_valid <= !bus_slot && !close_tick;
            visit_read  <= reading;
            sum_valid   <= visit_valid;
            sum_read    <= visit_read;
        end
        visit_load    <= stale_now && !rest_now;
        visit_loaded  <= loaded;
        visit_address <= read_address;
        sum_load      <= visit_load;
        sum_loaded    <= visit_loaded;
        sum_address   <= visit_address;
    end

    // LANES
    // Each total is kept in two 16-bit halves, so every block RAM runs 18 bits wide.
    wire [WORD-1:0] total_read;
    genvar l, h;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            wire [SLOTS*LIVE_BITS-1:0] live = lane_live[l*SLOTS*LIVE_BITS +: SLOTS*LIVE_BITS];
            wire [SLOTS*REST_BITS-1:0] rest = lane_rest[l*SLOTS*REST_BITS +: SLOTS*REST_BITS];
            wire [SLOTS-1:0]           hit = lane_hit[l*SLOTS +: SLOTS];
            wire [31:0]                total = (sum_load ? 32'd0 : total_hold[32*l +: 32])
                + {{(32-LIVE_BITS){1'b0}}, sum_value[l*LIVE_BITS +: LIVE_BITS]};

            always @(posedge clk) begin
                visit_value[l*LIVE_BITS +: LIVE_BITS] <= rest_now
                    ? {{(LIVE_BITS-REST_BITS){1'b0}}, rest[slot*REST_BITS +: REST_BITS]}
                    : live[slot*LIVE_BITS +: LIVE_BITS];
                visit_step[l] <= !rest_now && count_tick && hit[slot];
                sum_value[l*LIVE_BITS +: LIVE_BITS] <= visit_value[l*LIVE_BITS +: LIVE_BITS]
                    + {{(LIVE_BITS-1){1'b0}}, visit_step[l]};
            end

            for (h = 0; h < 2; h = h + 1) begin : half
                (* ram_style = "block", no_rw_check *)
                reg [15:0] totals [0:2*SLOTS-1];
                reg [15:0] total_out = 16'd0;

                always @(posedge clk) begin
                    total_out <= totals[read_address];
                    if (sum_valid)
                        totals[sum_address] <= total[16*h +: 16];
                end

                assign total_read[32*l + 16*h +: 16] = total_out;
            end
        end
    endgenerate

    always @(posedge clk)
        total_hold <= total_read;

    // PUBLISH
    // The closed bank becomes readable once the last residue is written and before the
    // first restart write reaches the other bank, so every read is of one whole window.
    reg [6:0] publish_timer = 7'd0;

    always @(posedge clk) begin
        if (reset) begin
            publish_timer <= 7'd0;
            read_bank     <= 1'b1;
            loaded        <= 1'b0;
            window_number <= 16'd0;
        end else begin
            if (close_tick)
                publish_timer <= PUBLISH[6:0];
            else if (publish_timer != 7'd0)
                publish_timer <= publish_timer - 7'd1;

            if (publish_timer == 7'd1) begin
                read_bank     <= !active_bank;
                loaded        <= 1'b1;
                window_number <= closed_windows;
            end else if (adoption_tick) begin
                window_number <= 16'd0;
            end
        end
    end

    // REGISTER ACCESS
    // RATE is read-only, so a write that reaches the unit is refused.
    always @(posedge clk) begin
        if (reset) begin
            read_waiting     <= 1'b0;
            write_refused    <= 1'b0;
            access_ack       <= 1'b0;
            access_error     <= 1'b0;
            access_read_data <= 32'd0;
        end else begin
            write_refused <= request_strobe && request_write;
            if (request_strobe && !request_write) begin
                read_waiting <= 1'b1;
                read_slot    <= access_slot;
                read_lane    <= request_index[0];
            end else if (reading) begin
                read_waiting <= 1'b0;
            end

            access_ack       <= sum_read || write_refused;
            access_error     <= write_refused;
            access_read_data <= (sum_read && sum_loaded) ? total_hold[32*read_lane +: 32] : 32'd0;
        end
    end

endmodule
