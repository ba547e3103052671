// Grade-7 crossing clock with small stand-ins for the registers on either side of every crossing.
module ooc_crossing (
    input  wire xing_clk_p,
    input  wire bus_clk,
    input  wire serial,
    output wire folded
);

    wire       clk_core;
    wire       clk_edge;
    wire       pll_locked;
    wire       reset_core;
    wire [1:0] tick_phase;
    wire       core_reset_request;
    wire       clk_decision;
    wire       decision_tick;
    wire       reset_decision;

    crossing_clock #(
        .GRADE              (7)
    ) crossing (
        .xing_clk           (xing_clk_p),
        .core_reset_request (core_reset_request),
        .pll_reset          (1'b0),
        .clk_core           (clk_core),
        .clk_edge           (clk_edge),
        .pll_locked         (pll_locked),
        .reset_core         (reset_core),
        .tick_phase         (tick_phase),
        .phase_error        (),
        .clk_decision       (clk_decision),
        .decision_tick      (decision_tick),
        .reset_decision     (reset_decision)
    );

    ooc_crossing_core core (
        .clk_core           (clk_core),
        .reset_core         (reset_core),
        .pll_locked         (pll_locked),
        .tick_phase         (tick_phase),
        .core_reset_request (core_reset_request),
        .clk_decision       (clk_decision),
        .decision_tick      (decision_tick),
        .reset_decision     (reset_decision),
        .bus_clk            (bus_clk),
        .serial             (serial),
        .folded             (folded)
    );

endmodule


module ooc_crossing_core (
    input  wire       clk_core,
    input  wire       reset_core,
    input  wire       pll_locked,
    input  wire [1:0] tick_phase,
    output wire       core_reset_request,
    input  wire       clk_decision,
    input  wire       decision_tick,
    input  wire       reset_decision,
    input  wire       bus_clk,
    input  wire       serial,
    output reg        folded = 1'b0
);

    // CONTROL
    wire [7:0] shadow_settings;
    wire       apply_crossing;
    wire       prescaler_crossing;

    ooc_crossing_control control (
        .bus_clk            (bus_clk),
        .serial             (serial),
        .clk_core           (clk_core),
        .tick_phase         (tick_phase),
        .shadow_settings    (shadow_settings),
        .core_reset_request (core_reset_request),
        .apply_crossing     (apply_crossing),
        .prescaler_crossing (prescaler_crossing)
    );

    wire core_run;

    synchronizer core_lock (
        .clk      (clk_core),
        .async_in (pll_locked),
        .sync_out (core_run)
    );

    // RECEIVE
    wire [15:0] payload;
    wire [1:0]  source_valid;

    ooc_crossing_receive receive (
        .clk_core     (clk_core),
        .reset_core   (reset_core),
        .tick_phase   (tick_phase),
        .seed         (shadow_settings),
        .payload      (payload),
        .source_valid (source_valid)
    );

    // DECISION CLOCK AND APPLY
    wire path_apply_out;

    generate
        if (1) begin : decision_clock
            reg apply_sample = 1'b0;
            reg prescaler_sample = 1'b0;
            reg path_apply = 1'b0;
            reg path_prescaler = 1'b0;

            always @(posedge clk_decision) begin
                if (!decision_tick) begin
                    apply_sample     <= apply_crossing;
                    prescaler_sample <= prescaler_crossing;
                end
                path_apply     <= apply_sample && decision_tick;
                path_prescaler <= prescaler_sample && decision_tick;
            end

            assign path_apply_out = path_apply || path_prescaler;
        end
    endgenerate

    // DECISION PATH
    wire [2:0]  decision_bits;
    wire [11:0] base_fields;

    ooc_crossing_path decision (
        .clk           (clk_decision),
        .reset         (reset_decision),
        .tick          (decision_tick),
        .commit_apply  (path_apply_out),
        .settings      (shadow_settings),
        .payload       (payload),
        .source_valid  (source_valid),
        .decision_bits (decision_bits),
        .base_fields   (base_fields)
    );

    // CROSSING RECORD
    wire [14:0] record_now = {decision_bits, base_fields};
    wire [14:0] record;

    generate
        if (1) begin : record_registers
            reg [14:0] record_taken = 15'd0;
            reg [14:0] record_held = 15'd0;

            always @(posedge clk_core) begin
                if (tick_phase == 2'd1)
                    record_taken <= record_now;
                if (tick_phase == 2'd2)
                    record_held <= record_taken;
            end

            assign record = record_held;
        end
    endgenerate

    // LANES
    wire [3:0] lane_bits;

    ooc_crossing_lanes output_lanes (
        .clk_core   (clk_core),
        .reset_core (reset_core),
        .tick_phase (tick_phase),
        .word       ({12'd0, core_run, decision_bits}),
        .lane_bits  (lane_bits)
    );

    always @(posedge clk_core)
        folded <= ^{record, lane_bits};

endmodule


module ooc_crossing_control (
    input  wire       bus_clk,
    input  wire       serial,
    input  wire       clk_core,
    input  wire [1:0] tick_phase,
    output wire [7:0] shadow_settings,
    output reg        core_reset_request = 1'b0,
    output wire       apply_crossing,
    output wire       prescaler_crossing
);

    ooc_crossing_shadow shadow (
        .bus_clk  (bus_clk),
        .serial   (serial),
        .settings (shadow_settings)
    );

    reg commit_request = 1'b0;

    always @(posedge bus_clk) begin
        core_reset_request <= shadow_settings[7] & shadow_settings[0];
        commit_request     <= shadow_settings[3] ^ shadow_settings[4];
    end

    ooc_crossing_commit commit (
        .clk_core           (clk_core),
        .tick_phase         (tick_phase),
        .request            (commit_request),
        .apply_crossing     (apply_crossing),
        .prescaler_crossing (prescaler_crossing)
    );

endmodule


module ooc_crossing_shadow (
    input  wire       bus_clk,
    input  wire       serial,
    output reg  [7:0] settings = 8'd0
);

    always @(posedge bus_clk)
        settings <= {settings[6:0], serial};

endmodule


module ooc_crossing_commit (
    input  wire       clk_core,
    input  wire [1:0] tick_phase,
    input  wire       request,
    output reg        apply_crossing = 1'b0,
    output reg        prescaler_crossing = 1'b0
);

    wire request_core;

    synchronizer request_synchronizer (
        .clk      (clk_core),
        .async_in (request),
        .sync_out (request_core)
    );

    always @(posedge clk_core)
        if (tick_phase == 2'd0) begin
            apply_crossing     <= request_core;
            prescaler_crossing <= request_core & ~apply_crossing;
        end

endmodule


module ooc_crossing_receive (
    input  wire        clk_core,
    input  wire        reset_core,
    input  wire [1:0]  tick_phase,
    input  wire [7:0]  seed,
    output wire [15:0] payload,
    output wire [1:0]  source_valid
);

    genvar s;

    generate
        for (s = 0; s < 2; s = s + 1) begin : source
            ooc_crossing_alignment memory (
                .clk_core   (clk_core),
                .reset_core (reset_core),
                .tick_phase (tick_phase),
                .seed       (seed ^ s[7:0]),
                .payload    (payload[8*s +: 8]),
                .valid      (source_valid[s])
            );
        end
    endgenerate

endmodule


module ooc_crossing_alignment (
    input  wire       clk_core,
    input  wire       reset_core,
    input  wire [1:0] tick_phase,
    input  wire [7:0] seed,
    output reg  [7:0] payload = 8'd0,
    output reg        valid = 1'b0
);

    reg [7:0] ring_word = 8'd1;

    always @(posedge clk_core)
        ring_word <= {ring_word[6:0], ring_word[7] ^ ring_word[5] ^ ring_word[4] ^ ring_word[3]};

    always @(posedge clk_core)
        if (reset_core) begin
            payload <= 8'd0;
            valid   <= 1'b0;
        end else if (tick_phase == 2'd2) begin
            payload <= ring_word ^ seed;
            valid   <= ring_word[0];
        end

endmodule


module ooc_crossing_path (
    input  wire        clk,
    input  wire        reset,
    input  wire        tick,
    input  wire        commit_apply,
    input  wire [7:0]  settings,
    input  wire [15:0] payload,
    input  wire [1:0]  source_valid,
    output wire [2:0]  decision_bits,
    output wire [11:0] base_fields
);

    reg take = 1'b0;

    always @(posedge clk)
        take <= tick;

    wire [11:0] base_value;

    ooc_crossing_preparation preparation (
        .clk          (clk),
        .take         (take),
        .payload      (payload),
        .source_valid (source_valid),
        .base_fields  (base_value)
    );

    ooc_crossing_stage #(.WIDTH(12)) base_out (
        .clk      (clk),
        .load     (!tick),
        .data_in  (base_value),
        .data_out (base_fields)
    );

    // SETTINGS AND RESULTS
    wire more;

    ooc_crossing_condition conditions (
        .clk          (clk),
        .commit_apply (commit_apply),
        .settings     (settings),
        .value        (base_value[7:0]),
        .more         (more)
    );

    ooc_crossing_decision decision (
        .clk           (clk),
        .reset         (reset),
        .load          (!tick),
        .terms         ({more, base_value[8], ^base_value}),
        .decision_bits (decision_bits)
    );

endmodule


module ooc_crossing_stage #(
    parameter WIDTH = 12
) (
    input  wire             clk,
    input  wire             load,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data_out = {WIDTH{1'b0}}
);

    always @(posedge clk)
        if (load)
            data_out <= data_in;

endmodule


module ooc_crossing_condition (
    input  wire       clk,
    input  wire       commit_apply,
    input  wire [7:0] settings,
    input  wire [7:0] value,
    output wire       more
);

    reg [7:0] threshold = 8'd0;

    always @(posedge clk)
        if (commit_apply)
            threshold <= settings;

    assign more = value > threshold;

endmodule


module ooc_crossing_decision (
    input  wire       clk,
    input  wire       reset,
    input  wire       load,
    input  wire [2:0] terms,
    output reg  [2:0] decision_bits = 3'd0
);

    always @(posedge clk)
        if (reset)
            decision_bits <= 3'd0;
        else if (load)
            decision_bits <= terms;

endmodule


module ooc_crossing_preparation (
    input  wire        clk,
    input  wire        take,
    input  wire [15:0] payload,
    input  wire [1:0]  source_valid,
    output reg  [11:0] base_fields = 12'd0
);

    always @(posedge clk)
        if (take) begin
            base_fields[7:0]  <= payload[7:0] > payload[15:8] ? payload[7:0] : payload[15:8];
            base_fields[8]    <= &source_valid;
            base_fields[11:9] <= payload[2:0] + payload[10:8];
        end

endmodule


module ooc_crossing_lanes (
    input  wire        clk_core,
    input  wire        reset_core,
    input  wire [1:0]  tick_phase,
    input  wire [15:0] word,
    output reg  [3:0]  lane_bits = 4'd0
);

    wire [7:0] word_crc;

    frame_crc #(.WIDTH(16)) crc_unit (
        .data (word),
        .crc  (word_crc)
    );

    reg [11:0] lane_rest = 12'd0;

    always @(posedge clk_core)
        if (reset_core) begin
            lane_rest <= 12'd0;
            lane_bits <= 4'd0;
        end else if (tick_phase == 2'd1) begin
            lane_rest <= {word_crc, word[3:0]};
            lane_bits <= lane_rest[3:0];
        end else begin
            lane_bits <= lane_rest[7:4] ^ lane_rest[11:8];
        end

endmodule
