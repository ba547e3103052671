// Local bunch and orbit counter with bunch-counter reset checks.
module bunch_counter (
    input  wire        clk_core,
    input  wire        reset_core,
    input  wire        crossing_marker,

    input  wire        bcr_in,
    input  wire        accept_in,

    input  wire [11:0] shadow_bcr_preset,
    input  wire        commit_apply,
    input  wire        reloaded,             // the settings reload after the reset has applied
    input  wire        bcr_rearm,
    input  wire        clear_counters,
    input  wire        clear_status,

    output wire [11:0] bunch_count,        // BCR_PRESET from phase 1 of an adopting crossing
    output wire [11:0] bunch_counted,      // the count before an adoption, bunch_count in phases 0 and 2
    output wire [11:0] bunch_preset,
    output wire        bunch_adopt,        // phase 1: bunch_count is bunch_preset
    output reg  [31:0] orbit = 32'd0,
    output reg         bunch_count_adopted = 1'b0,
    output reg         orbit_start = 1'b0,
    output wire        orbit_start_next,     // next tick is phase 0 of BC = 0
    output wire        crossing_adoption,    // phase 2: this crossing is adopted now
    output wire        crossing_boundary,    // phase 2: this crossing counts BC = 0
    output reg         accept_pulse = 1'b0,  // tick phase 2 of the accepted crossing
    output reg  [15:0] bcr_errors = 16'd0,
    output reg         bcr_error = 1'b0
);

    localparam [11:0] LAST_BUNCH = 12'd3563;

    wire [1:0] tick_phase;

    tick_counter counter_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    // TIMING LINE INPUT REGISTERS
    // Both lines change with the crossing clock, which is phase locked to
    // clk_core, so they need no synchronizer. These flops sit in the I/O cells,
    // take the pin every tick, and only the value taken at the start of phase 1
    // is used, a third of a crossing away from either edge of the line.
    (* syn_useioff *) reg bcr_sample = 1'b0;
    (* syn_useioff *) reg accept_sample = 1'b0;

    always @(posedge clk_core) begin
        bcr_sample <= bcr_in;
        accept_sample <= accept_in;
    end

    // Accepts are passed on in reset too, so the frame path can count them
    always @(posedge clk_core)
        accept_pulse <= (tick_phase == 2'd1) && accept_sample;

    // ACTIVE PRESET
    reg [11:0] bcr_preset = 12'd0;

    always @(posedge clk_core) begin
        if (reset_core)
            bcr_preset <= 12'd0;
        else if (commit_apply)
            bcr_preset <= shadow_bcr_preset;
    end

    // CHECK AND ADOPT
    // An adopting reset renumbers its own crossing from the tick in which it is sampled, so
    // the expected bunch IDs loaded at the end of phase 1 already take the preset. The phase
    // flag is a local register to keep the crossing block's tick phase off that path.
    reg        running = 1'b0;        // a phase 0 has passed since reset
    reg        adopt_pending = 1'b0;  // current crossing is re-counted from the preset
    reg        rearmed = 1'b0;
    reg        phase_one = 1'b0;
    reg [11:0] counted = 12'd0;       // count of the current crossing before an adoption

    always @(posedge clk_core)
        phase_one <= tick_phase == 2'd0;

    // The I/O register of the line sits at the pad, far from this logic, so every term of the
    // adoption except the line and the reload is registered in phase 0 from the next state of
    // running, bunch_count_adopted and rearmed. The line then enters a single LUT, and the
    // armed register itself takes the adoption in the last LUT before its input.
    reg  adopt_armed = 1'b0;      // phase 1: running && (!bunch_count_adopted || rearmed)
    wire adopt;
    (* keep *) wire armed_next = (tick_phase == 2'd0) && !reset_core && running
                                 && (!bunch_count_adopted || rearmed || bcr_rearm);

    always @(posedge clk_core)
        adopt_armed <= armed_next && !adopt;

    // A reset before the reload has applied is ignored, so no decision crossing decided on
    // the reset values of the settings is adopted.
    wire bcr_seen = running && phase_one && bcr_sample;
    assign adopt = adopt_armed && bcr_sample && reloaded;

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks the armed term in every tick.
`ifdef TICK_CHECK_SCOPE
    always @(posedge clk_core)
        if (adopt_armed != (running && phase_one && (!bunch_count_adopted || rearmed))) begin
            $display("[%0t] FAIL: %m adoption term differs from the counter state", $time);
            $fatal(1);
        end
`endif

    wire bcr_wrong = bcr_seen && bunch_count_adopted && !adopt && (counted != bcr_preset);

    assign bunch_count   = adopt ? bcr_preset : counted;
    assign bunch_counted = counted;
    assign bunch_preset  = bcr_preset;
    assign bunch_adopt   = adopt;

    always @(posedge clk_core) begin
        if (reset_core) begin
            adopt_pending <= 1'b0;
            rearmed <= 1'b0;
        end else begin
            if (adopt)
                adopt_pending <= 1'b1;
            else if (tick_phase == 2'd2)
                adopt_pending <= 1'b0;

            if (adopt)
                rearmed <= 1'b0;
            else if (bcr_rearm)
                rearmed <= 1'b1;
        end
    end

    // ADVANCE AT PHASE 0
    // A preset above the last bunch wraps like the last bunch.
    wire wrap = counted >= LAST_BUNCH;
    wire advance = (tick_phase == 2'd2);

    assign orbit_start_next = advance && wrap;
    assign crossing_adoption = adopt_pending;
    assign crossing_boundary = (counted == 12'd0);

    always @(posedge clk_core) begin
        if (reset_core) begin
            running <= 1'b0;
            counted <= 12'd0;
            orbit <= 32'd0;
            bunch_count_adopted <= 1'b0;
            orbit_start <= 1'b0;
        end else begin
            orbit_start <= orbit_start_next;

            if (adopt) begin
                counted <= bcr_preset;
                orbit <= 32'd0;
                bunch_count_adopted <= 1'b1;
            end

            if (advance) begin
                running <= 1'b1;
                counted <= wrap ? 12'd0 : counted + 12'd1;

                if (!running)
                    orbit <= 32'd0;
                else if (wrap)
                    orbit <= orbit + 32'd1;
            end
        end
    end

    // ERROR COUNT AND FLAG
    always @(posedge clk_core) begin
        if (reset_core) begin
            bcr_errors <= 16'd0;
            bcr_error <= 1'b0;
        end else begin
            if (clear_counters)
                bcr_errors <= {15'd0, bcr_wrong};
            else if (bcr_wrong && (bcr_errors != 16'hFFFF))
                bcr_errors <= bcr_errors + 16'd1;

            if (clear_status)
                bcr_error <= bcr_wrong;
            else if (bcr_wrong)
                bcr_error <= 1'b1;
        end
    end

endmodule
