// Commit handshake between the bus and the core, and the timing of every apply.
module commit_controller #(
    parameter SETTLE = 24,                    // last tick of the freeze after the apply tick
    parameter SERVE  = 19                     // tick after the apply whose end is edge A + 20
) (
    // BUS SIDE
    input  wire        bus_clk,
    input  wire        core_available,        // synchronized, STATUS bit 1
    input  wire        commit_request,        // ignored while pending
    input  wire        commit_request_prescaler_reset,
    output wire        commit_pending,
    output wire        commit_toggle,         // COMMIT bit 1
    output reg         commit_served = 1'b0,  // one bus cycle after served changes

    // CORE SIDE
    input  wire        clk_core,
    input  wire        reset_core,
    input  wire        crossing_marker,
    input  wire        orbit_start_next,
    input  wire [31:0] orbit,
    input  wire        loaded,
    output wire        load_start,
    output wire        copy_first,
    output reg         use_committed = 1'b1,  // a reload without a commit samples the committed copy
    output reg         reloaded = 1'b0,       // the reload after the last core reset has applied
    output reg         commit_apply = 1'b0,
    output reg         commit_prescaler_reset = 1'b0,
    output reg  [31:0] commit_orbit = 32'd0
);

    // BUS SIDE
    // Neither toggle takes a reset. At the release of either side's reset the two sides
    // compare them, so a reset never creates or loses a commit.
    reg  request_toggle = 1'b0;
    reg  prescaler_flag = 1'b0;
    reg  served_seen = 1'b0;
    wire served_sync;
    wire freeze_sync;
    reg  served = 1'b0;
    reg  freeze = 1'b1;

    synchronizer #(.WIDTH(2)) core_state_synchronizer (
        .clk      (bus_clk),
        .async_in ({served, freeze}),
        .sync_out ({served_sync, freeze_sync})
    );

    assign commit_pending = (request_toggle ^ served_sync) || freeze_sync || !core_available;
    assign commit_toggle = request_toggle;

    always @(posedge bus_clk) begin
        if (commit_request && !commit_pending) begin
            request_toggle <= ~request_toggle;
            prescaler_flag <= commit_request_prescaler_reset;
        end

        commit_served <= served_sync != served_seen;
        served_seen <= served_sync;
    end

    // CORE SIDE
    wire request_sync;

    synchronizer request_synchronizer (
        .clk      (clk_core),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    wire waiting = request_sync ^ served;

    reg        reloading = 1'b1;          // apply at a crossing start, with a prescaler reset
    reg        serves = 1'b0;             // the apply completes a request
    reg        taken = 1'b0;              // request toggle when the load was taken
    reg        armed = 1'b0;              // a load is under way and has not applied
    reg        settling = 1'b0;
    reg [4:0]  settle = 5'd0;
    reg [31:0] apply_orbit = 32'd0;

    assign load_start = !reset_core && !freeze && waiting;
    assign copy_first = waiting;

    wire [1:0] tick_phase;

    tick_counter apply_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    // The apply is decided in the last tick of the crossing before it, after the bunch-counter
    // reset of that crossing has been sampled.
    wire apply_next = armed && loaded && (tick_phase == 2'd2) && (reloading || orbit_start_next);

    always @(posedge clk_core)
        if (reset_core) begin
            freeze <= 1'b1;
            reloading <= 1'b1;
            serves <= waiting;
            taken <= request_sync;
            use_committed <= !waiting;
            armed <= 1'b1;
            reloaded <= 1'b0;
            settling <= 1'b0;
            settle <= 5'd0;
            commit_apply <= 1'b0;
            commit_prescaler_reset <= 1'b0;
            commit_orbit <= 32'd0;
        end else begin
            commit_apply <= apply_next;
            commit_prescaler_reset <= apply_next && (reloading || prescaler_flag);

            if (load_start) begin
                freeze <= 1'b1;
                serves <= 1'b1;
                taken <= request_sync;
                armed <= 1'b1;
            end

            // Orbit already holds the count of the apply crossing in the apply tick
            if (commit_apply) begin
                armed <= 1'b0;
                reloaded <= 1'b1;
                apply_orbit <= orbit;
                settling <= 1'b1;
                settle <= 5'd1;
            end else if (settling) begin
                settle <= settle + 5'd1;
            end

            // Edge A + 20: every stage has copied its chain and every other setting has been sampled
            if (settling && settle == SERVE[4:0]) begin
                if (serves)
                    served <= taken;
                commit_orbit <= apply_orbit;
            end

            if (settling && settle == SETTLE[4:0]) begin
                freeze <= 1'b0;
                reloading <= 1'b0;
                use_committed <= 1'b0;
                serves <= 1'b0;
                settling <= 1'b0;
            end
        end

endmodule
