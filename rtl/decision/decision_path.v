// Decision path from the aligned source payloads to the decision bits, 17 ticks deep.
module decision_path #(
    parameter CONDITIONS = 80,
    parameter CHANNELS   = 32,
    parameter SLICES     = 3,
    parameter CROSSINGS  = 5,
    parameter COMMIT_SETTLE   = 24       // ticks from the core's apply to the end of the freeze
) (
    input  wire                           clk,
    input  wire                           reset,
    input  wire                           crossing_marker, // high in tick phase 1

    // SOURCE PAYLOADS
    input  wire [83:0]                    calo_payload,
    input  wire [95:0]                    muon_payload,
    input  wire [11:0]                    pileup_payload,
    input  wire [5:0]                     source_valid,

    // COMMIT
    input  wire                           commit_apply,
    input  wire                           prescaler_reset,

    // SHADOW SETTINGS
    input  wire [16*15-1:0]               compound_config,
    input  wire [CONDITIONS*6-1:0]        condition_select,
    input  wire [CONDITIONS*2-1:0]        condition_compare,
    input  wire [CONDITIONS*16-1:0]       condition_threshold,
    input  wire [CHANNELS*3-1:0]          channel_control,
    input  wire [CHANNELS*CONDITIONS-1:0] channel_enable,
    input  wire [CHANNELS*CONDITIONS-1:0] channel_invert,
    input  wire [CHANNELS*32-1:0]         channel_ratio,

    // RESULTS
    output wire [2:0]                     decision_bits,
    output wire [CONDITIONS-1:0]          condition_value,
    output wire [CONDITIONS-1:0]          condition_valid,
    output wire [CHANNELS-1:0]            channel_fired,
    output wire [CHANNELS-1:0]            channel_passed,
    output wire [24*16-1:0]               base_fields
);

    // STAGE EDGES
    // Edge e is the clock edge e ticks after the input crossing starts. The prescalers
    // register the decision bits at PASSED_EDGE, and the lane and record registers take
    // them at RECORD_EDGE, the end of tick phase 1 of the last crossing.
    localparam PREP_STAGES     = 4;
    localparam COMPOUND_STAGES = 2;
    localparam MATRIX_STAGES   = 4;

    localparam BASE_EDGE      = PREP_STAGES;
    localparam SLICE_EDGE     = BASE_EDGE + COMPOUND_STAGES + 1;
    localparam CONDITION_EDGE = SLICE_EDGE + SLICES + 1;
    localparam FIRED_EDGE     = CONDITION_EDGE + MATRIX_STAGES;
    localparam PASSED_EDGE    = FIRED_EDGE + 1;
    localparam OUTPUT_EDGE    = CROSSINGS * SLICES;
    localparam RECORD_EDGE    = OUTPUT_EDGE + 2;

    generate
        if (PASSED_EDGE + 1 != RECORD_EDGE) begin : latency_check
            decision_path_misses_record_edge overrun ();
        end
    endgenerate

    // TICK PHASE
    reg [SLICES-1:0] tick_ring;          // one-hot phase of the current tick
    wire [1:0]       tick_phase;
    integer n, s;

    tick_counter path_tick (
        .clk             (clk),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    // keep stops synthesis from merging this ring with the crossbar's copies.
    (* keep *) always @(posedge clk)
        for (n = 0; n < SLICES; n = n + 1)
            tick_ring[n] <= {30'd0, tick_phase} == (n + SLICES - 1) % SLICES;

    // COMMIT TIMING
    // A stage whose first register is at edge e gets commit_apply delayed to tick
    // e-2 and loads on a local copy of it. The prescalers load a tick early, so
    // their fire terms can be formed from the active settings a tick ahead. Each stage has its own delay chain,
    // so no flag register has to reach stages on both sides of the die.
    wire [3:0] settings_early;           // compound, conditions, matrix, prescalers
    genvar u;

    generate
        for (u = 0; u < 4; u = u + 1) begin : commit_chain
            localparam EDGE = (u == 0) ? BASE_EDGE : (u == 1) ? SLICE_EDGE
                            : (u == 2) ? CONDITION_EDGE : FIRED_EDGE - 1;
            localparam DEPTH = EDGE - 2;

            if (DEPTH == 0) begin : direct
                assign settings_early[u] = commit_apply;
            end else if (DEPTH == 1) begin : single
                reg delay;

                (* keep *) always @(posedge clk)
                    if (reset)
                        delay <= 1'b0;
                    else
                        delay <= commit_apply;

                assign settings_early[u] = delay;
            end else begin : delayed
                reg [DEPTH-1:0] delay;

                (* keep *) always @(posedge clk)
                    if (reset)
                        delay <= {DEPTH{1'b0}};
                    else
                        delay <= {delay[DEPTH-2:0], commit_apply};

                assign settings_early[u] = delay[DEPTH-1];
            end
        end
    endgenerate

    // SETTINGS
    // The shadow inputs come from the bus clock without synchronizers. Each stage
    // loads them when the commit crossing reaches it, no later than edge
    // OUTPUT_EDGE + 1 of the path's apply, which comes one crossing and the clock
    // offset after the core's apply. The core ends the freeze COMMIT_SETTLE + 1
    // core ticks after the start of the apply crossing, and the last load must come
    // at least one path tick before that. The check is in picoseconds because the
    // two clocks differ on grade 7.
    localparam CORE_TICK_PS  = 8333;
    localparam PATH_TICK_PS  = 25000 / SLICES;
    localparam FREEZE_END_PS = (COMMIT_SETTLE + 1) * CORE_TICK_PS;
    localparam LAST_LOAD_PS  = 25000 + RECORD_EDGE * PATH_TICK_PS;

    generate
        if (FREEZE_END_PS - LAST_LOAD_PS < PATH_TICK_PS) begin : settle_check
            decision_settings_outlive_freeze overrun ();
        end
    endgenerate

    wire [CHANNELS-1:0] channel_on, channel_forced, channel_timing;
    reg                 staged_clear;
    genvar k;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : channel_flags
            assign channel_on[k]     = channel_control[3*k];
            assign channel_forced[k] = channel_control[3*k + 1];
            assign channel_timing[k] = channel_control[3*k + 2];
        end
    endgenerate

    always @(posedge clk)
        if (commit_apply)
            staged_clear <= prescaler_reset;

    // PREPARATION
    // Eight copies of the base fields each feed two compound generators, and copy 0
    // feeds only the crossbar and the frame record, which keeps the others beside their
    // generators. More copies load the muon sort's pair sum beyond its tick.
    localparam BASE_COPIES = 8;

    wire [(BASE_COPIES+1)*384-1:0] base_copies;
    wire [(BASE_COPIES+1)*24-1:0]  valid_copies;
    wire [383:0]                   base_value = base_copies[383:0];
    wire [23:0]                    base_valid = valid_copies[23:0];

    field_preparation #(
        .STAGES         (PREP_STAGES),
        .COPIES         (BASE_COPIES + 1)
    ) preparation (
        .clk            (clk),
        .calo_payload   (calo_payload),
        .muon_payload   (muon_payload),
        .pileup_payload (pileup_payload),
        .source_valid   (source_valid),
        .base_value     (base_copies),
        .base_valid     (valid_copies)
    );

    // COMPOUND FIELDS
    wire [16*16-1:0] compound_value;
    wire [15:0]      compound_valid;

    compound_fields #(
        .STAGES         (COMPOUND_STAGES),
        .COPIES         (BASE_COPIES)
    ) compound (
        .clk            (clk),
        .reset          (reset),
        .base_value     (base_copies[384 +: BASE_COPIES*384]),
        .base_valid     (valid_copies[24 +: BASE_COPIES*24]),
        .settings       (compound_config),
        .settings_early (settings_early[0]),
        .compound_value (compound_value),
        .compound_valid (compound_valid)
    );

    // Base fields wait for the compound results.
    reg [COMPOUND_STAGES*408-1:0] base_late;
    wire [407:0]                  base_aligned = base_late[(COMPOUND_STAGES-1)*408 +: 408];

    always @(posedge clk) begin
        base_late[407:0] <= {base_valid, base_value};
        for (s = 1; s < COMPOUND_STAGES; s = s + 1)
            base_late[s*408 +: 408] <= base_late[(s-1)*408 +: 408];
    end

    // CONDITIONS
    wire [CONDITIONS-1:0] value_now, valid_now;

    condition_array #(
        .CONDITIONS      (CONDITIONS),
        .FIELDS          (40),
        .SLICES          (SLICES),
        .SLICE_EDGE      (SLICE_EDGE),
        .COPIES          (8),
        .SELECT_SHARE    (1)
    ) conditions (
        .clk             (clk),
        .reset           (reset),
        .crossing_marker (crossing_marker),
        .field_value     ({compound_value, base_aligned[383:0]}),
        .field_valid     ({compound_valid, base_aligned[407:384]}),
        .select          (condition_select),
        .compare         (condition_compare),
        .threshold       (condition_threshold),
        .settings_early  (settings_early[1]),
        .condition_value (value_now),
        .condition_valid (valid_now)
    );

    // CHANNELS
    wire [CHANNELS-1:0] fired_now, decision_fired, passed_now;
    wire [2:0]          decision_now;

    channel_matrix #(
        .CONDITIONS       (CONDITIONS),
        .CHANNELS         (CHANNELS),
        .STAGES           (MATRIX_STAGES)
    ) matrix (
        .clk              (clk),
        .reset            (reset),
        .condition_value  (value_now),
        .condition_valid  (valid_now),
        .enable           (channel_on),
        .condition_enable (channel_enable),
        .condition_invert (channel_invert),
        .settings_early   (settings_early[2]),
        .fired            (fired_now),
        .decision_fired   (decision_fired)
    );

    prescaler_bank #(
        .CHANNELS       (CHANNELS),
        .SLICES         (SLICES),
        .FIRED_EDGE     (FIRED_EDGE)
    ) prescalers (
        .clk            (clk),
        .reset          (reset),
        .tick_ring      (tick_ring),
        .fired          (fired_now),
        .decision_fired (decision_fired),
        .ratio          (channel_ratio),
        .forced         (channel_forced),
        .timing         (channel_timing),
        .clear          (staged_clear),
        .settings_early (settings_early[3]),
        .passed         (passed_now),
        .decision_bits  (decision_now)
    );

    // OUTPUT ALIGNMENT
    // A result held for a crossing from edge e is still there at RECORD_EDGE when e is one of
    // the three edges before it. Earlier results pass through registers that load at crossing
    // starts, the last of them at OUTPUT_EDGE.
    assign decision_bits  = decision_now;
    assign channel_passed = passed_now;
    assign channel_fired  = fired_now;

    crossing_delay #(.WIDTH(2*CONDITIONS), .SLICES(SLICES),
        .DEPTH((OUTPUT_EDGE - CONDITION_EDGE - 1) / SLICES + 1)
    ) condition_out (
        .clk (clk), .tick_ring (tick_ring),
        .data_in ({valid_now, value_now}), .data_out ({condition_valid, condition_value}));

    crossing_delay #(.WIDTH(24*16), .SLICES(SLICES),
        .DEPTH((OUTPUT_EDGE - BASE_EDGE - 1) / SLICES + 1)
    ) base_out (
        .clk (clk), .tick_ring (tick_ring), .data_in (base_value), .data_out (base_fields));

    generate
        if (FIRED_EDGE < RECORD_EDGE - SLICES || CONDITION_EDGE >= OUTPUT_EDGE
                || BASE_EDGE >= OUTPUT_EDGE) begin : hold_check
            decision_path_result_not_held overrun ();
        end
    endgenerate

endmodule
