// Receive path, decision path, control and frame builder joined on the core clock.
module l0du_core #(
    parameter CONDITIONS = 80,
    parameter CHANNELS   = 32
) (
    // CLOCKS
    input  wire        clk_core,
    input  wire        clk_edge,
    input  wire        reset_core,
    input  wire        pll_locked,
    input  wire        crossing_marker, // high in tick phase 1, for the unit tick counters
    output wire        core_reset_request,

    // SOURCE LANES
    input  wire [5:0]  src_clk,
    input  wire [21:0] lane_rise,
    input  wire [21:0] lane_fall,

    // DECISION OUTPUT
    output wire [1:0]  dec_lane,
    output wire        dec_clk,

    // TIMING LINES
    input  wire        bcr_in,
    input  wire        accept_in,
    input  wire        throttle,        // memory domain level, for STATUS

    // DERANDOMIZER READ SIDE
    input  wire         clk_mem,
    input  wire         mem_run,
    output wire [7:0]   derandomizer_level_mem,
    input  wire [1:0]   derandomizer_read_row,
    output wire [191:0] derandomizer_read_data,
    input  wire         derandomizer_fetched,
    input  wire         derandomizer_release,

    // ACTIVE READOUT SETTINGS
    output wire [245:0] readout_settings,

    // REGISTER BUS
    input  wire        bus_clk,
    input  wire        bus_reset_n,
    input  wire        bus_cs_n,
    input  wire        bus_ale,
    input  wire        bus_we_n,
    input  wire [15:0] bus_ad_in,
    output wire [15:0] bus_ad_out,
    output wire        bus_ad_oe,
    output wire        bus_rdy,
    output wire        bus_err
);

    localparam DECISION_CROSSINGS = 5;
    localparam ORBIT_LENGTH       = 3564;
    localparam COMMIT_SETTLE      = 24;   // ticks the shadow stays frozen after an apply
    localparam [15:0] RECORD_CROSSINGS = 16'd7;   // decision crossing to record

    // CONTROL
    wire [11:0]                    bunch_count;
    wire [11:0]                    bunch_counted;
    wire [11:0]                    bunch_preset;
    wire                           bunch_adopt;
    wire [31:0]                    orbit;
    wire                           bunch_count_adopted;
    wire                           orbit_start;
    wire                           crossing_adoption;
    wire                           crossing_boundary;
    wire                           accept_pulse;
    wire                           bcr_error;
    wire                           commit_apply;
    wire                           commit_prescaler_reset;
    wire                           clear_counters;
    wire                           clear_status;
    wire                           bus_reset;
    wire                           control_core_reset;
    wire                           window_strobe;
    wire                           window_write;
    wire [15:0]                    window_address;
    wire [15:0]                    window_write_data;
    wire                           window_ack;
    wire                           window_error;
    wire [31:0]                    window_read_data;
    wire [15:0]                    rate_window_number;

    wire [11:0]                    shadow_bcr_preset;
    wire [11:0]                    shadow_label_offset;
    wire [5:0]                     shadow_source_enable;
    wire [15:0]                    shadow_dead_timeout;
    wire [7:0]                     shadow_accept_latency;
    wire [15:0]                    shadow_rate_window;
    wire [15:0]                    shadow_throttle_high;
    wire [15:0]                    shadow_throttle_low;
    wire [11:0]                    shadow_boundary;
    wire [23:0]                    shadow_arrival_offset;
    wire [47:0]                    shadow_delay;
    wire [5:0]                     shadow_inject;
    wire [16*15-1:0]               compound_config;
    wire [CONDITIONS*6-1:0]        condition_select;
    wire [CONDITIONS*2-1:0]        condition_compare;
    wire [CONDITIONS*16-1:0]       condition_threshold;
    wire [CHANNELS*3-1:0]          channel_control;
    wire [CHANNELS*CONDITIONS-1:0] channel_enable;
    wire [CHANNELS*CONDITIONS-1:0] channel_invert;
    wire [CHANNELS*32-1:0]         channel_ratio;

    wire [15:0]                    shadow_eth_timeout;
    wire [15:0]                    shadow_eth_source_port;
    wire [15:0]                    shadow_eth_destination_port;
    wire [31:0]                    shadow_eth_source_ip;
    wire [31:0]                    shadow_eth_destination_ip;
    wire [47:0]                    shadow_eth_source_mac;
    wire [47:0]                    shadow_eth_destination_mac;
    wire                           shadow_eth_enable;
    wire [4:0]                     shadow_eth_phy_address;

    wire [6*7*16-1:0]              source_status;
    wire [15:0]                    frames_empty;
    wire [7:0]                     derandomizer_level;
    wire [5:0]                     source_locked;
    wire                           decision_valid_status;

    genvar source;
    generate
        for (source = 0; source < 6; source = source + 1) begin : locked_bits
            assign source_locked[source] = source_status[16*7*source];
        end
    endgenerate

    control_block #(
        .CONDITIONS    (CONDITIONS),
        .CHANNELS      (CHANNELS),
        .COMMIT_SETTLE (COMMIT_SETTLE)
    ) control (
        .bus_clk                     (bus_clk),
        .bus_reset_n                 (bus_reset_n),
        .bus_cs_n                    (bus_cs_n),
        .bus_ale                     (bus_ale),
        .bus_we_n                    (bus_we_n),
        .bus_ad_in                   (bus_ad_in),
        .bus_ad_out                  (bus_ad_out),
        .bus_ad_oe                   (bus_ad_oe),
        .bus_rdy                     (bus_rdy),
        .bus_err                     (bus_err),
        .bus_reset                   (bus_reset),
        .control_core_reset          (control_core_reset),
        .pll_locked                  (pll_locked),
        .clk_core                    (clk_core),
        .reset_core                  (reset_core),
        .crossing_marker             (crossing_marker),
        .bcr_in                      (bcr_in),
        .accept_in                   (accept_in),
        .decision_valid              (decision_valid_status),
        .throttle                    (throttle),
        .source_locked               (source_locked),
        .core_status_words           ({source_status, 8'd0, derandomizer_level, frames_empty,
                                       rate_window_number}),
        .window_strobe               (window_strobe),
        .window_write                (window_write),
        .window_address              (window_address),
        .window_write_data           (window_write_data),
        .window_ack                  (window_ack),
        .window_error                (window_error),
        .window_read_data            (window_read_data),
        .bunch_count                 (bunch_count),
        .bunch_counted               (bunch_counted),
        .bunch_preset                (bunch_preset),
        .bunch_adopt                 (bunch_adopt),
        .orbit                       (orbit),
        .bunch_count_adopted         (bunch_count_adopted),
        .orbit_start                 (orbit_start),
        .crossing_adoption           (crossing_adoption),
        .crossing_boundary           (crossing_boundary),
        .accept_pulse                (accept_pulse),
        .bcr_error                   (bcr_error),
        .commit_apply                (commit_apply),
        .commit_prescaler_reset      (commit_prescaler_reset),
        .clear_counters              (clear_counters),
        .clear_status                (clear_status),
        .shadow_bcr_preset           (shadow_bcr_preset),
        .shadow_label_offset         (shadow_label_offset),
        .shadow_source_enable        (shadow_source_enable),
        .shadow_dead_timeout         (shadow_dead_timeout),
        .shadow_accept_latency       (shadow_accept_latency),
        .shadow_rate_window          (shadow_rate_window),
        .shadow_throttle_high        (shadow_throttle_high),
        .shadow_throttle_low         (shadow_throttle_low),
        .shadow_boundary             (shadow_boundary),
        .shadow_arrival_offset       (shadow_arrival_offset),
        .shadow_delay                (shadow_delay),
        .shadow_inject               (shadow_inject),
        .compound_config             (compound_config),
        .condition_select            (condition_select),
        .condition_compare           (condition_compare),
        .condition_threshold         (condition_threshold),
        .channel_control             (channel_control),
        .channel_enable              (channel_enable),
        .channel_invert              (channel_invert),
        .channel_ratio               (channel_ratio),
        .shadow_eth_destination_mac  (shadow_eth_destination_mac),
        .shadow_eth_source_mac       (shadow_eth_source_mac),
        .shadow_eth_destination_ip   (shadow_eth_destination_ip),
        .shadow_eth_source_ip        (shadow_eth_source_ip),
        .shadow_eth_destination_port (shadow_eth_destination_port),
        .shadow_eth_source_port      (shadow_eth_source_port),
        .shadow_eth_timeout          (shadow_eth_timeout),
        .shadow_eth_enable           (shadow_eth_enable),
        .shadow_eth_phy_address      (shadow_eth_phy_address)
    );

    assign core_reset_request = control_core_reset;

    // RUN ENABLE
    wire core_run;

    synchronizer core_lock (
        .clk      (clk_core),
        .async_in (pll_locked),
        .sync_out (core_run)
    );

    // ACTIVE READOUT SETTINGS
    // {eth_phy_address[4:0], eth_enable, eth_timeout[15:0], eth_source_port[15:0],
    //  eth_destination_port[15:0], eth_source_ip[31:0], eth_destination_ip[31:0],
    //  eth_source_mac[47:0], eth_destination_mac[47:0], throttle_low[15:0], throttle_high[15:0]}
    // Loaded at every apply and never reset, so the readout domains keep the settings of the
    // last commit through a core reset until the reload brings the same values again.
    reg [245:0] readout_active = {214'd0, 16'd16, 16'd32};

    always @(posedge clk_core)
        if (core_run && commit_apply)
            readout_active <= {shadow_eth_phy_address, shadow_eth_enable, shadow_eth_timeout,
                               shadow_eth_source_port, shadow_eth_destination_port,
                               shadow_eth_source_ip, shadow_eth_destination_ip,
                               shadow_eth_source_mac, shadow_eth_destination_mac,
                               shadow_throttle_low, shadow_throttle_high};

    assign readout_settings = readout_active;

    // RECEIVE PATH
    wire [83:0]  calo_payload;
    wire [95:0]  muon_payload;
    wire [11:0]  pileup_payload;
    wire [5:0]   source_valid;
    wire [5:0]   source_injected;
    wire         all_sources_ready;
    wire [191:0] injection_payload;
    wire [5:0]   active_inject;

    receive_path receive (
        .src_clk               (src_clk),
        .lane_rise             (lane_rise),
        .lane_fall             (lane_fall),
        .clk_core              (clk_core),
        .reset_core            (reset_core),
        .crossing_marker       (crossing_marker),
        .bunch_counted         (bunch_counted),
        .bunch_preset          (bunch_preset),
        .shadow_bcr_preset     (shadow_bcr_preset),
        .bunch_adopt           (bunch_adopt),
        .bunch_count_adopted   (bunch_count_adopted),
        .orbit_start           (orbit_start),
        .shadow_source_enable  (shadow_source_enable),
        .shadow_boundary       (shadow_boundary),
        .shadow_arrival_offset (shadow_arrival_offset),
        .shadow_delay          (shadow_delay),
        .shadow_inject         (shadow_inject),
        .shadow_dead_timeout   (shadow_dead_timeout),
        .commit_apply          (commit_apply),
        .clear_counters        (clear_counters),
        .clear_status          (clear_status),
        .injection_payload     (injection_payload),
        .active_inject         (active_inject),
        .calo_payload          (calo_payload),
        .muon_payload          (muon_payload),
        .pileup_payload        (pileup_payload),
        .source_valid          (source_valid),
        .source_injected       (source_injected),
        .all_sources_ready     (all_sources_ready),
        .source_status         (source_status)
    );

    // WINDOW UNITS
    // Each unit answers only the strobes of its own addresses and drives its read data and
    // error only with its acknowledge, so the answers are joined by OR.
    wire        memory_hit = window_address[15:2] == 14'h0C00;     // 0x3000 to 0x3003
    wire        memory_ack;
    wire        memory_error;
    wire [15:0] memory_read_data;

    memory_window memories (
        .clk_core          (clk_core),
        .reset_core        (reset_core),
        .crossing_marker   (crossing_marker),
        .bunch_count       (bunch_counted),     // read in phase 0 and compared in phase 2
        .window_strobe     (window_strobe && memory_hit),
        .window_write      (window_write),
        .window_register   (window_address[1:0]),
        .window_write_data (window_write_data),
        .window_ack        (memory_ack),
        .window_error      (memory_error),
        .window_read_data  (memory_read_data),
        .active_inject     (active_inject),
        .injection_payload (injection_payload),
        .decision_payload  ({pileup_payload, muon_payload, calo_payload}),
        .decision_valid    (source_valid),
        .decision_injected (source_injected)
    );

    // RATE is 0x2000 to 0x20DF. Other window addresses inside the core's range are unmapped
    // and read 0 without an error, as before the units were built.
    wire        rate_hit = (window_address[15:8] == 8'h20) && (window_address[7:5] != 3'b111);
    wire        rate_ack;
    wire        rate_error;
    wire [31:0] rate_read_data;
    reg  [1:0]  other_answer = 2'd0;

    always @(posedge clk_core)
        other_answer <= reset_core ? 2'd0
                                   : {other_answer[0], window_strobe && !memory_hit && !rate_hit};

    assign window_ack = memory_ack || rate_ack || other_answer[1];
    assign window_error = memory_error || rate_error;
    assign window_read_data = {16'd0, memory_read_data} | rate_read_data;

    // TAG TICK PHASE
    wire [1:0] tick_phase;

    tick_counter tag_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    // DECISION CROSSING LABEL
    // The decision path reads decision crossing d during local crossing d + 1, so its commit
    // pulse and the label come one crossing after the capture-side commit at BC = 0.
    reg [2:0]  commit_delay = 3'd0;
    reg [2:0]  prescaler_delay = 3'd0;
    reg [11:0] label_offset = 12'd0;
    reg        reloaded = 1'b0;
    reg [1:0]  crossings_since_reset = 2'd0;
    reg [15:0] tag = 16'd0;
    reg [3:0]  tag_flags = 4'd0;
    reg [11:0] tag_count = 12'd0;
    reg [11:0] tag_offset = 12'd0;

    // The tag delay takes the tag at the end of crossing d + 1, so the label is formed in
    // the tick after the count is taken, away from the bunch counter's adoption logic.
    wire [12:0] label_difference = {1'b0, tag_count} - {1'b0, tag_offset};
    wire [11:0] label = label_difference[12] ? label_difference[11:0] + ORBIT_LENGTH[11:0]
                                             : label_difference[11:0];

    always @(posedge clk_core) begin
        if (reset_core) begin
            commit_delay          <= 3'd0;
            prescaler_delay       <= 3'd0;
            label_offset          <= 12'd0;
            reloaded              <= 1'b0;
            crossings_since_reset <= 2'd0;
            tag                   <= 16'd0;
            tag_flags             <= 4'd0;
            tag_count             <= 12'd0;
            tag_offset            <= 12'd0;
        end else begin
            commit_delay    <= {commit_delay[1:0], commit_apply};
            prescaler_delay <= {prescaler_delay[1:0], commit_prescaler_reset};

            if (commit_delay[0]) begin
                label_offset <= shadow_label_offset;
                reloaded     <= 1'b1;
            end

            // Last tick of crossing d: the count and flags are taken, and the tag holds from
            // the next tick to the end of crossing d + 1. Bits 15:13 carry the counter state
            // of crossing d to the rate counters.
            if (tick_phase == 2'd2) begin
                tag_flags <= {bunch_count_adopted || crossing_adoption,
                              crossing_adoption,
                              crossing_boundary,
                              bunch_count_adopted && reloaded && crossings_since_reset == 2'd3};
                tag_count <= bunch_count;
                tag_offset <= label_offset;
                if (crossings_since_reset != 2'd3)
                    crossings_since_reset <= crossings_since_reset + 2'd1;
            end

            // The alignment memories load the frames of crossing d at the end of phase 2,
            // so their readiness is taken with the label, a tick after the other flags.
            if (tick_phase == 2'd0)
                tag <= {tag_flags[3:1], tag_flags[0] && all_sources_ready, label};
        end
    end

    // TAG DELAY
    // The tag stays on the core clock on both grades and reaches crossing d + 6 through
    // registers that load at crossing edges.
    reg [2:0] core_ring = 3'd0;         // one-hot phase of the current tick
    integer   n;

    (* keep *) always @(posedge clk_core)
        for (n = 0; n < 3; n = n + 1)
            core_ring[n] <= {30'd0, tick_phase} == (n + 2) % 3;

    wire [15:0] tag_out;

    crossing_delay #(.WIDTH(16), .SLICES(3), .DEPTH(DECISION_CROSSINGS)) tag_delay (
        .clk (clk_core), .tick_ring (core_ring), .data_in (tag), .data_out (tag_out));

    // DECISION PATH
    wire [2:0]            decision_bits;
    wire [CONDITIONS-1:0] path_condition_value;
    wire [CONDITIONS-1:0] path_condition_valid;
    wire [CHANNELS-1:0]   path_channel_fired;
    wire [CHANNELS-1:0]   path_channel_passed;
    wire [383:0]          path_base_fields;

    // The apply reaches the decision path three ticks after the commit controller.
    decision_path #(
        .CONDITIONS      (CONDITIONS),
        .CHANNELS        (CHANNELS),
        .CROSSINGS       (DECISION_CROSSINGS),
        .COMMIT_SETTLE   (COMMIT_SETTLE)
    ) decision (
        .clk                 (clk_core),
        .reset               (reset_core),
        .crossing_marker     (crossing_marker),
        .calo_payload        (calo_payload),
        .muon_payload        (muon_payload),
        .pileup_payload      (pileup_payload),
        .source_valid        (source_valid),
        .commit_apply        (commit_delay[2]),
        .prescaler_reset     (prescaler_delay[2]),
        .compound_config     (compound_config),
        .condition_select    (condition_select),
        .condition_compare   (condition_compare),
        .condition_threshold (condition_threshold),
        .channel_control     (channel_control),
        .channel_enable      (channel_enable),
        .channel_invert      (channel_invert),
        .channel_ratio       (channel_ratio),
        .decision_bits       (decision_bits),
        .condition_value     (path_condition_value),
        .condition_valid     (path_condition_valid),
        .channel_fired       (path_channel_fired),
        .channel_passed      (path_channel_passed),
        .base_fields         (path_base_fields)
    );

    // DECISION WORD
    wire        word_valid = tag_out[12];
    wire [15:0] word = {tag_out[11:0], word_valid, word_valid ? decision_bits : 3'b000};

    assign decision_valid_status = word_valid;

    // CROSSING RECORD
    // The record registers take the held results at the end of tick phase 1 of crossing d + 6,
    // where the lanes take the word, and hold them through crossing d + 7 for the frame builder
    // and the rate counters.
    localparam RECORD_BITS = 16 + 16 + 2*CONDITIONS + 2*CHANNELS + 384;

    wire [RECORD_BITS-1:0] record_now = {tag_out, word, path_condition_value, path_condition_valid,
                                         path_channel_fired, path_channel_passed, path_base_fields};
    localparam RECORD_CHUNKS = (RECORD_BITS + 31) / 32;

    wire [RECORD_BITS-1:0] record;
    genvar chunk;

    // Each chunk has its own pair of strobes, so no phase register drives the whole record.
    generate
        for (chunk = 0; chunk < RECORD_CHUNKS; chunk = chunk + 1) begin : record_part
            localparam LOW  = 32*chunk;
            localparam SIZE = (RECORD_BITS - LOW < 32) ? RECORD_BITS - LOW : 32;
            reg            take, pass;
            reg [SIZE-1:0] taken, held;
            wire [1:0]     record_phase;

            tick_counter record_tick (
                .clk             (clk_core),
                .crossing_marker (crossing_marker),
                .phase           (record_phase)
            );

            (* keep *) always @(posedge clk_core) begin
                take <= record_phase == 2'd0;
                pass <= record_phase == 2'd1;
            end

            always @(posedge clk_core) begin
                if (take)
                    taken <= record_now[LOW +: SIZE];
                if (pass)
                    held <= taken;
            end

            assign record[LOW +: SIZE] = held;
        end
    endgenerate

    wire [15:0]           record_tag;
    wire [15:0]           record_word;
    wire [CONDITIONS-1:0] condition_value;
    wire [CONDITIONS-1:0] condition_valid;
    wire [CHANNELS-1:0]   channel_fired;
    wire [CHANNELS-1:0]   channel_passed;
    wire [383:0]          base_fields;

    assign {record_tag, record_word, condition_value, condition_valid, channel_fired,
            channel_passed, base_fields} = record;

    // FRAME BUILDER
    wire         row_write;
    wire [8:0]   row_address;
    wire [191:0] row_data;
    wire         frame_commit;
    wire [7:0]   derandomizer_read_frame;

    frame_builder #(
        .RECORD_CROSSINGS (RECORD_CROSSINGS)
    ) frames (
        .clk_core                (clk_core),
        .core_run                (core_run),
        .reset_core              (reset_core),
        .crossing_marker         (crossing_marker),
        .orbit                   (orbit),
        .source_valid            (source_valid),
        .source_injected         (source_injected),
        .tag                     (record_tag),
        .decision_word           (record_word),
        .condition_value         (condition_value),
        .condition_valid         (condition_valid),
        .channel_fired           (channel_fired),
        .channel_passed          (channel_passed),
        .base_fields             (base_fields),
        .accept_pulse            (accept_pulse),
        .shadow_accept_latency   (shadow_accept_latency),
        .commit_apply            (commit_apply),
        .clear_counters          (clear_counters),
        .derandomizer_read_frame (derandomizer_read_frame),
        .row_write               (row_write),
        .row_address             (row_address),
        .row_data                (row_data),
        .frame_commit            (frame_commit),
        .frames_empty            (frames_empty)
    );

    // DERANDOMIZER
    derandomizer derandomizer (
        .clk_core        (clk_core),
        .core_run        (core_run),
        .row_write       (row_write),
        .row_address     (row_address),
        .row_data        (row_data),
        .frame_commit    (frame_commit),
        .read_frame_core (derandomizer_read_frame),
        .level_core      (derandomizer_level),
        .clk_mem         (clk_mem),
        .mem_run         (mem_run),
        .level_mem       (derandomizer_level_mem),
        .read_row        (derandomizer_read_row),
        .read_data       (derandomizer_read_data),
        .fetched_frame   (derandomizer_fetched),
        .release_frame   (derandomizer_release)
    );

    // RATE COUNTERS
    rate_counters #(
        .CONDITIONS (CONDITIONS),
        .CHANNELS   (CHANNELS)
    ) rates (
        .clk                (clk_core),
        .reset              (reset_core),
        .crossing_marker    (crossing_marker),
        .crossing_adopted   (record_tag[15]),
        .crossing_adoption  (record_tag[14]),
        .crossing_boundary  (record_tag[13]),
        .condition_value    (condition_value),
        .condition_valid    (condition_valid),
        .channel_passed     (channel_passed),
        .commit_apply       (commit_apply),
        .shadow_rate_window (shadow_rate_window),
        .access_strobe      (window_strobe && rate_hit),
        .access_write       (window_write),
        .access_index       (window_address[7:1]),
        .access_ack         (rate_ack),
        .access_error       (rate_error),
        .access_read_data   (rate_read_data),
        .window_number      (rate_window_number)
    );

    decision_output output_lanes (
        .clk_core       (clk_core),
        .reset_core     (reset_core),
        .crossing_marker (crossing_marker),
        .word           (word),
        .eclk           (clk_edge),
        .pll_locked     (pll_locked),
        .dec_lane_p     (dec_lane),
        .dec_clk_p      (dec_clk),
        .output_aligned ()
    );

endmodule
