// Place-and-route harness that keeps every control block output alive.
module control_pnr_harness (
    input  wire        bus_clk,
    input  wire        bus_reset_n,
    input  wire        bus_cs_n,
    input  wire        bus_ale,
    input  wire        bus_we_n,
    inout  wire [15:0] bus_ad,
    output wire        bus_rdy,
    output wire        bus_err,
    output reg         bus_digest = 1'b0,

    input  wire        clk_core,
    input  wire        reset_core,
    input  wire        pll_locked,
    input  wire        bcr_in,
    input  wire        accept_in,
    input  wire        status_serial,
    output reg         core_digest = 1'b0
);

    localparam CONDITIONS = 80;
    localparam CHANNELS   = 32;
    localparam STATUS_BITS = 45 * 16 + 34 + 8;

    // Core-side inputs come from a long shift register
    reg  [STATUS_BITS-1:0] status_chain = {STATUS_BITS{1'b0}};
    reg  [1:0]             tick_phase = 2'd0;
    wire                   crossing_marker = tick_phase == 2'd1;

    always @(posedge clk_core) begin
        status_chain <= {status_chain[STATUS_BITS-2:0], status_serial};
        tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;
    end

    wire [15:0] bus_ad_out;
    wire        bus_ad_oe;

    assign bus_ad = bus_ad_oe ? bus_ad_out : 16'hzzzz;

    wire [11:0] bunch_count;
    wire [31:0] orbit;
    wire [15:0] window_address;
    wire [15:0] window_write_data;
    wire [9:0]  core_flags;
    wire [1:0]  bus_flags;

    wire [11:0] shadow_bcr_preset;
    wire [11:0] shadow_label_offset;
    wire [5:0]  shadow_source_enable;
    wire [15:0] shadow_dead_timeout;
    wire [7:0]  shadow_accept_latency;
    wire [15:0] shadow_rate_window;
    wire [15:0] shadow_throttle_high;
    wire [15:0] shadow_throttle_low;
    wire [11:0] shadow_boundary;
    wire [23:0] shadow_arrival_offset;
    wire [47:0] shadow_delay;
    wire [5:0]  shadow_inject;
    wire [16*15-1:0] compound_config;
    wire [CONDITIONS*6-1:0] condition_select;
    wire [CONDITIONS*2-1:0] condition_compare;
    wire [CONDITIONS*16-1:0] condition_threshold;
    wire [CHANNELS*3-1:0] channel_control;
    wire [CHANNELS*CONDITIONS-1:0] channel_enable;
    wire [CHANNELS*CONDITIONS-1:0] channel_invert;
    wire [CHANNELS*32-1:0] channel_ratio;
    wire [47:0] shadow_eth_destination_mac;
    wire [47:0] shadow_eth_source_mac;
    wire [31:0] shadow_eth_destination_ip;
    wire [31:0] shadow_eth_source_ip;
    wire [15:0] shadow_eth_destination_port;
    wire [15:0] shadow_eth_source_port;
    wire [15:0] shadow_eth_timeout;
    wire        shadow_eth_enable;
    wire [4:0]  shadow_eth_phy_address;

    control_block block (
        .bus_clk                     (bus_clk),
        .bus_reset_n                 (bus_reset_n),
        .bus_cs_n                    (bus_cs_n),
        .bus_ale                     (bus_ale),
        .bus_we_n                    (bus_we_n),
        .bus_ad_in                   (bus_ad),
        .bus_ad_out                  (bus_ad_out),
        .bus_ad_oe                   (bus_ad_oe),
        .bus_rdy                     (bus_rdy),
        .bus_err                     (bus_err),
        .bus_reset                   (bus_flags[0]),
        .control_core_reset          (bus_flags[1]),
        .pll_locked                  (pll_locked),
        .clk_core                    (clk_core),
        .reset_core                  (reset_core),
        .crossing_marker             (crossing_marker),
        .bcr_in                      (bcr_in),
        .accept_in                   (accept_in),
        .decision_valid              (status_chain[0]),
        .throttle                    (status_chain[1]),
        .source_locked               (status_chain[7:2]),
        .core_status_words           (status_chain[8 +: 45*16]),
        .window_strobe               (core_flags[0]),
        .window_write                (core_flags[1]),
        .window_address              (window_address),
        .window_write_data           (window_write_data),
        .window_ack                  (status_chain[8 + 45*16 + 32]),
        .window_error                (status_chain[8 + 45*16 + 33]),
        .window_read_data            (status_chain[8 + 45*16 +: 32]),
        .bunch_count                 (bunch_count),
        .orbit                       (orbit),
        .bunch_count_adopted         (core_flags[2]),
        .orbit_start                 (core_flags[3]),
        .accept_pulse                (core_flags[4]),
        .bcr_error                   (core_flags[5]),
        .commit_apply                (core_flags[6]),
        .commit_prescaler_reset      (core_flags[7]),
        .clear_counters              (core_flags[8]),
        .clear_status                (core_flags[9]),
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

    // Registered parity of everything, per domain
    wire [4095:0] shadow_small = {shadow_bcr_preset, shadow_label_offset, shadow_source_enable,
                                  shadow_dead_timeout, shadow_accept_latency, shadow_rate_window,
                                  shadow_throttle_high, shadow_throttle_low, shadow_boundary,
                                  shadow_arrival_offset, shadow_delay, shadow_inject,
                                  compound_config, shadow_eth_destination_mac,
                                  shadow_eth_source_mac, shadow_eth_destination_ip,
                                  shadow_eth_source_ip, shadow_eth_destination_port,
                                  shadow_eth_source_port, shadow_eth_timeout, shadow_eth_enable,
                                  shadow_eth_phy_address, bus_flags};
    reg [15:0] bus_partial = 16'd0;
    reg [3:0]  core_partial = 4'd0;

    always @(posedge bus_clk) begin
        bus_partial[0] <= ^shadow_small;
        bus_partial[1] <= ^condition_select;
        bus_partial[2] <= ^condition_compare;
        bus_partial[3] <= ^condition_threshold;
        bus_partial[4] <= ^channel_control;
        bus_partial[5] <= ^channel_enable[CHANNELS*CONDITIONS/2-1:0];
        bus_partial[6] <= ^channel_enable[CHANNELS*CONDITIONS-1:CHANNELS*CONDITIONS/2];
        bus_partial[7] <= ^channel_invert[CHANNELS*CONDITIONS/2-1:0];
        bus_partial[8] <= ^channel_invert[CHANNELS*CONDITIONS-1:CHANNELS*CONDITIONS/2];
        bus_partial[9] <= ^channel_ratio;
        bus_digest <= ^bus_partial;
    end

    always @(posedge clk_core) begin
        core_partial[0] <= ^{bunch_count, orbit};
        core_partial[1] <= ^{window_address, window_write_data};
        core_partial[2] <= ^core_flags;
        core_digest <= ^core_partial;
    end

endmodule
