// Register bus, settings, commit and bunch counting.
module control_block #(
    parameter CONDITIONS        = 80,
    parameter CHANNELS          = 32,
    parameter CORE_STATUS_WORDS = 45,  // 3 global words and 7 per source
    parameter COMMIT_SETTLE     = 24   // ticks from an apply to the end of the freeze
) (
    // REGISTER BUS PINS
    input  wire                           bus_clk,
    input  wire                           bus_reset_n,
    input  wire                           bus_cs_n,
    input  wire                           bus_ale,
    input  wire                           bus_we_n,
    input  wire [15:0]                    bus_ad_in,
    output wire [15:0]                    bus_ad_out,
    output wire                           bus_ad_oe,
    output wire                           bus_rdy,
    output wire                           bus_err,

    // BUS DOMAIN
    output wire                           bus_reset,
    output wire                           control_core_reset,   // one bus_clk cycle

    // CORE CLOCKING
    input  wire                           pll_locked,
    input  wire                           clk_core,
    input  wire                           reset_core,
    input  wire                           crossing_marker,

    // TIMING LINES
    input  wire                           bcr_in,
    input  wire                           accept_in,

    // CORE STATUS
    input  wire                           decision_valid,
    input  wire                           throttle,
    input  wire [5:0]                     source_locked,
    input  wire [CORE_STATUS_WORDS*16-1:0] core_status_words,

    // CORE WINDOW (RATE and MEM_*)
    output wire                           window_strobe,
    output wire                           window_write,
    output wire [15:0]                    window_address,
    output wire [15:0]                    window_write_data,
    input  wire                           window_ack,           // one tick, answers a strobe
    input  wire                           window_error,
    input  wire [31:0]                    window_read_data,

    // CORE TIMING
    output wire [11:0]                    bunch_count,
    output wire [11:0]                    bunch_counted,
    output wire [11:0]                    bunch_preset,
    output wire                           bunch_adopt,
    output wire [31:0]                    orbit,
    output wire                           bunch_count_adopted,
    output wire                           orbit_start,
    output wire                           crossing_adoption,    // phase 2 of the crossing
    output wire                           crossing_boundary,
    output wire                           accept_pulse,
    output wire                           bcr_error,

    // CORE CONTROL
    output wire                           commit_apply,
    output wire                           commit_prescaler_reset,
    output wire                           clear_counters,
    output wire                           clear_status,

    // SETTINGS
    output wire [11:0]                    shadow_bcr_preset,
    output wire [11:0]                    shadow_label_offset,
    output wire [5:0]                     shadow_source_enable,
    output wire [15:0]                    shadow_dead_timeout,
    output wire [7:0]                     shadow_accept_latency,
    output wire [15:0]                    shadow_rate_window,
    output wire [15:0]                    shadow_throttle_high,
    output wire [15:0]                    shadow_throttle_low,
    output wire [11:0]                    shadow_boundary,
    output wire [23:0]                    shadow_arrival_offset,
    output wire [47:0]                    shadow_delay,
    output wire [5:0]                     shadow_inject,
    output wire [16*15-1:0]               compound_config,
    output wire [CONDITIONS*6-1:0]        condition_select,
    output wire [CONDITIONS*2-1:0]        condition_compare,
    output wire [CONDITIONS*16-1:0]       condition_threshold,
    output wire [CHANNELS*3-1:0]          channel_control,
    output wire [CHANNELS*CONDITIONS-1:0] channel_enable,
    output wire [CHANNELS*CONDITIONS-1:0] channel_invert,
    output wire [CHANNELS*32-1:0]         channel_ratio,
    output wire [47:0]                    shadow_eth_destination_mac,
    output wire [47:0]                    shadow_eth_source_mac,
    output wire [31:0]                    shadow_eth_destination_ip,
    output wire [31:0]                    shadow_eth_source_ip,
    output wire [15:0]                    shadow_eth_destination_port,
    output wire [15:0]                    shadow_eth_source_port,
    output wire [15:0]                    shadow_eth_timeout,
    output wire                           shadow_eth_enable,
    output wire [4:0]                     shadow_eth_phy_address
);

    localparam SOURCES      = 6;
    localparam STATUS_WORDS = 8 + 8 * SOURCES;

    // BUS-SIDE NETS
    wire        pll_locked_sync;
    wire        reset_core_sync;
    wire        adopted_sync;
    wire        decision_valid_sync;
    wire        bcr_error_sync;
    wire        throttle_sync;
    wire [5:0]  source_locked_sync;
    wire        core_available = pll_locked_sync && !reset_core_sync;

    wire        control_bcr_rearm;
    wire        control_clear_counters;
    wire        control_clear_status;
    wire        commit_request;
    wire        commit_request_prescaler_reset;
    wire        commit_pending;
    wire        commit_toggle;
    wire        commit_served;

    wire [15:0] shadow_address;
    wire        shadow_mapped;
    wire        shadow_wide_low;
    wire        shadow_wide_high;
    wire        shadow_write;
    wire [31:0] shadow_write_data;
    wire        shadow_read;
    wire        shadow_busy;
    wire        shadow_done;
    wire [31:0] shadow_read_data;

    wire        core_access_start;
    wire        core_access_abort;
    wire        core_access_write;
    wire        core_access_window;
    wire [5:0]  core_access_index;
    wire [15:0] core_access_address;
    wire [15:0] core_access_write_data;
    wire        core_access_done;
    wire        core_access_error;
    wire [31:0] core_access_read_data;

    // CORE-SIDE NETS
    wire        bcr_rearm;
    wire        orbit_start_next;
    wire [15:0] bcr_errors;
    wire [31:0] commit_orbit;
    wire        use_committed;
    wire        reloaded;
    wire        load_start;
    wire        copy_first;
    wire        loaded;
    wire [9:0]  stage_address;
    wire [15:0] stage_data;
    wire        shift_root;
    wire [15:0] shift_word;
    wire [STATUS_WORDS*16-1:0] status_words;

    // STATUS SYNCHRONIZERS
    // Each STATUS bit is read on its own, so per-bit synchronizers suffice.
    synchronizer #(.WIDTH(12)) status_synchronizer (
        .clk      (bus_clk),
        .async_in ({pll_locked, reset_core, bunch_count_adopted, decision_valid,
                    bcr_error, throttle, source_locked}),
        .sync_out ({pll_locked_sync, reset_core_sync, adopted_sync, decision_valid_sync,
                    bcr_error_sync, throttle_sync, source_locked_sync})
    );

    // REGISTER BUS
    register_bus #(
        .CONDITIONS (CONDITIONS),
        .CHANNELS   (CHANNELS)
    ) bus (
        .bus_clk                        (bus_clk),
        .bus_reset_n                    (bus_reset_n),
        .bus_cs_n                       (bus_cs_n),
        .bus_ale                        (bus_ale),
        .bus_we_n                       (bus_we_n),
        .bus_ad_in                      (bus_ad_in),
        .bus_ad_out                     (bus_ad_out),
        .bus_ad_oe                      (bus_ad_oe),
        .bus_rdy                        (bus_rdy),
        .bus_err                        (bus_err),
        .bus_reset                      (bus_reset),
        .pll_locked                     (pll_locked_sync),
        .core_available                 (core_available),
        .counter_adopted                (adopted_sync),
        .decision_valid                 (decision_valid_sync),
        .bcr_error                      (bcr_error_sync),
        .throttle                       (throttle_sync),
        .source_locked                  (source_locked_sync),
        .control_core_reset             (control_core_reset),
        .control_bcr_rearm              (control_bcr_rearm),
        .control_clear_counters         (control_clear_counters),
        .control_clear_status           (control_clear_status),
        .commit_request                 (commit_request),
        .commit_request_prescaler_reset (commit_request_prescaler_reset),
        .commit_pending                 (commit_pending),
        .commit_toggle                  (commit_toggle),
        .shadow_address                 (shadow_address),
        .shadow_mapped                  (shadow_mapped),
        .shadow_wide_low                (shadow_wide_low),
        .shadow_wide_high               (shadow_wide_high),
        .shadow_write                   (shadow_write),
        .shadow_write_data              (shadow_write_data),
        .shadow_read                    (shadow_read),
        .shadow_busy                    (shadow_busy),
        .shadow_done                    (shadow_done),
        .shadow_read_data               (shadow_read_data),
        .core_access_start              (core_access_start),
        .core_access_abort              (core_access_abort),
        .core_access_write              (core_access_write),
        .core_access_window             (core_access_window),
        .core_access_index              (core_access_index),
        .core_access_address            (core_access_address),
        .core_access_write_data         (core_access_write_data),
        .core_access_done               (core_access_done),
        .core_access_error              (core_access_error),
        .core_access_read_data          (core_access_read_data)
    );

    // SETTINGS
    settings_registers #(
        .CONDITIONS (CONDITIONS),
        .CHANNELS   (CHANNELS)
    ) settings (
        .bus_clk                     (bus_clk),
        .address                     (shadow_address),
        .address_mapped              (shadow_mapped),
        .address_wide_low            (shadow_wide_low),
        .address_wide_high           (shadow_wide_high),
        .write                       (shadow_write),
        .write_data                  (shadow_write_data),
        .read                        (shadow_read),
        .busy                        (shadow_busy),
        .done                        (shadow_done),
        .read_data                   (shadow_read_data),
        .commit_served               (commit_served),
        .use_committed               (use_committed),
        .clk_core                    (clk_core),
        .stage_address               (stage_address),
        .stage_data                  (stage_data),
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

    // COMMIT
    commit_controller #(
        .SETTLE (COMMIT_SETTLE)
    ) commit (
        .bus_clk                        (bus_clk),
        .core_available                 (core_available),
        .commit_request                 (commit_request),
        .commit_request_prescaler_reset (commit_request_prescaler_reset),
        .commit_pending                 (commit_pending),
        .commit_toggle                  (commit_toggle),
        .commit_served                  (commit_served),
        .clk_core                       (clk_core),
        .reset_core                     (reset_core),
        .crossing_marker                (crossing_marker),
        .orbit_start_next               (orbit_start_next),
        .orbit                          (orbit),
        .loaded                         (loaded),
        .load_start                     (load_start),
        .copy_first                     (copy_first),
        .use_committed                  (use_committed),
        .reloaded                       (reloaded),
        .commit_apply                   (commit_apply),
        .commit_prescaler_reset         (commit_prescaler_reset),
        .commit_orbit                   (commit_orbit)
    );

    // LOADER AND SHADOW CHAINS
    settings_loader #(
        .WORDS (16 + 3 * (CONDITIONS / 2) + 2 * ((CONDITIONS + 15) / 16) * CHANNELS
                + 2 * CHANNELS + (CHANNELS + 4) / 5)
    ) loader (
        .clk_core      (clk_core),
        .reset_core    (reset_core),
        .copy_first    (copy_first),
        .start         (load_start),
        .stage_address (stage_address),
        .stage_data    (stage_data),
        .shift_root    (shift_root),
        .shift_word    (shift_word),
        .loaded        (loaded)
    );

    settings_chains #(
        .CONDITIONS (CONDITIONS),
        .CHANNELS   (CHANNELS)
    ) chains (
        .clk_core            (clk_core),
        .reset_core          (reset_core),
        .shift_root          (shift_root),
        .shift_word          (shift_word),
        .compound_config     (compound_config),
        .condition_select    (condition_select),
        .condition_compare   (condition_compare),
        .condition_threshold (condition_threshold),
        .channel_control     (channel_control),
        .channel_enable      (channel_enable),
        .channel_invert      (channel_invert),
        .channel_ratio       (channel_ratio)
    );

    // CONTROL PULSES
    pulse_crossing #(.WIDTH(3)) control_crossing (
        .source_clk        (bus_clk),
        .source_pulse      ({control_clear_status, control_clear_counters, control_bcr_rearm}),
        .destination_clk   (clk_core),
        .destination_reset (reset_core),
        .destination_pulse ({clear_status, clear_counters, bcr_rearm})
    );

    // BUNCH COUNTER
    bunch_counter counter (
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
        .bunch_counted       (bunch_counted),
        .bunch_preset        (bunch_preset),
        .bunch_adopt         (bunch_adopt),
        .orbit               (orbit),
        .bunch_count_adopted (bunch_count_adopted),
        .orbit_start         (orbit_start),
        .orbit_start_next    (orbit_start_next),
        .crossing_adoption   (crossing_adoption),
        .crossing_boundary   (crossing_boundary),
        .accept_pulse        (accept_pulse),
        .bcr_errors          (bcr_errors),
        .bcr_error           (bcr_error)
    );

    // STATUS WORD MAP
    // Core words 0-4 are local, 5-7 are core_status_words 0-2, and source s
    // word j (0-6) is core_status_words 3 + 7s + j at index 8 + 8s + j.
    assign status_words[16*0 +: 16] = commit_orbit[15:0];
    assign status_words[16*1 +: 16] = commit_orbit[31:16];
    assign status_words[16*2 +: 16] = orbit[15:0];
    assign status_words[16*3 +: 16] = orbit[31:16];
    assign status_words[16*4 +: 16] = bcr_errors;
    assign status_words[16*5 +: 48] = core_status_words[0 +: 48];

    genvar source, word;
    generate
        for (source = 0; source < SOURCES; source = source + 1) begin : source_map
            for (word = 0; word < 8; word = word + 1) begin : word_map
                if (word < 7) begin : used
                    assign status_words[16*(8 + 8*source + word) +: 16] =
                        core_status_words[16*(3 + 7*source + word) +: 16];
                end else begin : unused
                    assign status_words[16*(8 + 8*source + word) +: 16] = 16'd0;
                end
            end
        end
    endgenerate

    // CORE PORT
    core_register_port #(
        .STATUS_WORDS (STATUS_WORDS)
    ) port (
        .bus_clk           (bus_clk),
        .bus_reset         (bus_reset),
        .access_start      (core_access_start),
        .access_abort      (core_access_abort),
        .access_write      (core_access_write),
        .access_window     (core_access_window),
        .access_index      (core_access_index),
        .access_address    (core_access_address),
        .access_write_data (core_access_write_data),
        .access_done       (core_access_done),
        .access_error      (core_access_error),
        .access_read_data  (core_access_read_data),
        .clk_core          (clk_core),
        .reset_core        (reset_core),
        .status_words      (status_words),
        .window_strobe     (window_strobe),
        .window_write      (window_write),
        .window_address    (window_address),
        .window_write_data (window_write_data),
        .window_ack        (window_ack),
        .window_error      (window_error),
        .window_read_data  (window_read_data)
    );

endmodule
