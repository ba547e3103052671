// Commit handshake between the shadow registers and the core.
module commit_controller #(
    parameter SETTLE = 24                      // ticks from the apply to the last stage load
) (
    // BUS SIDE
    input  wire        bus_clk,
    input  wire        core_available,         // synchronized, STATUS bit 1
    input  wire        commit_request,         // ignored while pending
    input  wire        commit_request_prescaler_reset,
    output wire        commit_pending,

    // CORE SIDE
    input  wire        clk_core,
    input  wire        reset_core,
    input  wire        crossing_marker,
    input  wire        orbit_start_next,
    input  wire [31:0] orbit,
    output reg         commit_apply = 1'b0,
    output reg         commit_prescaler_reset = 1'b0,
    output reg  [31:0] commit_orbit = 32'd0,
    output reg         apply_crossing = 1'b0,     // the whole apply crossing, for grade 7
    output reg         prescaler_crossing = 1'b0
);

    // Neither toggle is reset. A bus reset therefore keeps a pending commit
    // alive, and a core reset only postpones it: the core applies it with the
    // reload at the first orbit boundary after it leaves reset, which is its
    // first crossing.

    // QUASI-STATIC CROSSING
    // The shadow vectors and prescaler_flag reach the core without
    // synchronizers. They are frozen from the bus edge that flips
    // request_toggle until acknowledge_sync has followed, because shadow
    // writes and new requests are refused while commit_pending is high. Each
    // decision stage loads them when the commit crossing reaches it, between
    // the edge that ends the commit_apply tick and SETTLE ticks later. The
    // first of those edges comes at least three core clocks after the first
    // synchronizer flop took the new request_toggle, and acknowledge_toggle
    // moves only SETTLE ticks after the apply, so every load falls inside the
    // frozen interval.

    reg  request_toggle = 1'b0;
    reg  prescaler_flag = 1'b0;
    wire acknowledge_sync;
    wire request_sync;
    reg  acknowledge_toggle = 1'b0;

    // BUS SIDE
    // The reload after a core reset freezes the shadow like a commit, from the first bus
    // cycle that sees the core in reset until the reload has settled.
    wire reload_sync;
    reg  reloading = 1'b1;

    synchronizer reload_synchronizer (
        .clk      (bus_clk),
        .async_in (reloading),
        .sync_out (reload_sync)
    );

    assign commit_pending = (request_toggle ^ acknowledge_sync) || reload_sync || !core_available;

    always @(posedge bus_clk) begin
        if (commit_request && !commit_pending) begin
            request_toggle <= ~request_toggle;
            prescaler_flag <= commit_request_prescaler_reset;
        end
    end

    synchronizer acknowledge_synchronizer (
        .clk      (bus_clk),
        .async_in (acknowledge_toggle),
        .sync_out (acknowledge_sync)
    );

    // CORE SIDE
    synchronizer request_synchronizer (
        .clk      (clk_core),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    // RELOAD AFTER RESET
    // Every core reset owes one apply of the whole shadow with a prescaler reset, so a
    // relock resumes with the last committed settings and without software.
    reg reload_owed = 1'b1;
    reg [5:0] settle = 6'd0;                   // ticks until the acknowledge
    reg       served = 1'b0;                   // request state taken at the apply

    // The core compares with served, not with the late acknowledge, so an orbit
    // start inside the settle window cannot apply the same request twice.
    wire waiting = request_sync ^ served;
    wire apply_next = !reset_core && (waiting || reload_owed) && orbit_start_next;
    wire prescaler_next = !reset_core && orbit_start_next
                          && (reload_owed || (waiting && prescaler_flag));

    always @(posedge clk_core) begin
        if (reset_core) begin
            commit_apply <= 1'b0;
            commit_prescaler_reset <= 1'b0;
            commit_orbit <= 32'd0;
            reload_owed <= 1'b1;
            reloading <= 1'b1;
            settle <= 6'd0;

            // The reload redoes any loads that the reset cut short
            if (settle != 6'd0)
                acknowledge_toggle <= served;
        end else begin
            commit_apply <= apply_next;
            commit_prescaler_reset <= prescaler_next;

            // A request that arrives after the apply waits for the next boundary
            if (settle == 6'd1) begin
                acknowledge_toggle <= served;
                reloading <= 1'b0;
            end
            if (settle != 6'd0)
                settle <= settle - 6'd1;

            // Orbit already holds the new orbit during the apply tick
            if (commit_apply) begin
                commit_orbit <= orbit;
                reload_owed <= 1'b0;
                served <= request_sync;
                settle <= SETTLE[5:0];
            end
        end
    end

    // STRETCHED APPLY
    // The decision clock of grade 7 cannot take the one-tick apply at every offset, so these
    // copies load only at crossing edges and stay high for the whole apply crossing.
    wire [1:0] tick_phase;

    tick_counter apply_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    always @(posedge clk_core)
        if (tick_phase == 2'd2) begin
            apply_crossing     <= apply_next;
            prescaler_crossing <= prescaler_next;
        end

endmodule
