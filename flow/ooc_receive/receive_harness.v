// Out-of-context harness of the receive path on the real link pins.
module receive_harness (
    input  wire       calo_clk_p,
    input  wire [7:0] calo_lane_p,
    input  wire       muon0_clk_p,
    input  wire [2:0] muon0_lane_p,
    input  wire       muon1_clk_p,
    input  wire [2:0] muon1_lane_p,
    input  wire       muon2_clk_p,
    input  wire [2:0] muon2_lane_p,
    input  wire       muon3_clk_p,
    input  wire [2:0] muon3_lane_p,
    input  wire       pileup_clk_p,
    input  wire [1:0] pileup_lane_p,

    input  wire       xing_clk_p,       // stands for clk_core here
    input  wire       setting_data,
    input  wire       setting_shift,
    input  wire       setting_apply,
    input  wire       scan_load,
    output wire       scan_out
);

    wire        clk_core = xing_clk_p;
    wire [5:0]  src_clk = {pileup_clk_p, muon3_clk_p, muon2_clk_p, muon1_clk_p, muon0_clk_p,
                           calo_clk_p};
    wire [21:0] lane_pin = {pileup_lane_p, muon3_lane_p, muon2_lane_p, muon1_lane_p,
                            muon0_lane_p, calo_lane_p};

    // INPUT REGISTERS
    wire [21:0] lane_rise;
    wire [21:0] lane_fall;

    genvar lane;
    generate
        for (lane = 0; lane < 22; lane = lane + 1) begin : input_register
            localparam SOURCE = (lane < 8) ? 0 : (lane >= 20) ? 5 : 1 + (lane - 8) / 3;

            IDDRX1F pair (
                .D    (lane_pin[lane]),
                .SCLK (src_clk[SOURCE]),
                .RST  (1'b0),
                .Q0   (lane_rise[lane]),
                .Q1   (lane_fall[lane])
            );
        end
    endgenerate

    // CROSSING GRID
    reg        reset_core = 1'b1;
    reg [3:0]  reset_count = 4'd0;
    reg [1:0]  tick_phase = 2'd0;
    reg        crossing_marker = 1'b0;
    reg [11:0] bunch_count = 12'd0;
    reg        orbit_start = 1'b0;

    always @(posedge clk_core) begin
        if (reset_count != 4'd15)
            reset_count <= reset_count + 4'd1;
        reset_core <= reset_count != 4'd15;
        tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;
        crossing_marker <= tick_phase == 2'd0;
        if (tick_phase == 2'd2) begin
            bunch_count <= (bunch_count == 12'd3563) ? 12'd0 : bunch_count + 12'd1;
            orbit_start <= bunch_count == 12'd3563;
        end else begin
            orbit_start <= 1'b0;
        end
    end

    // SETTINGS
    reg [105:0] settings = 106'd0;
    reg [2:0]   control = 3'd0;

    always @(posedge clk_core) begin
        control <= {scan_load, setting_apply, setting_shift};
        if (control[0])
            settings <= {settings[104:0], setting_data};
    end

    // RECEIVE PATH
    wire [83:0]  calo_payload;
    wire [95:0]  muon_payload;
    wire [11:0]  pileup_payload;
    wire [5:0]   source_valid;
    wire [5:0]   source_injected;
    wire         all_sources_ready;
    wire [671:0] source_status;

    receive_path receive (
        .src_clk               (src_clk),
        .lane_rise             (lane_rise),
        .lane_fall             (lane_fall),
        .clk_core              (clk_core),
        .reset_core            (reset_core),
        .crossing_marker       (crossing_marker),
        .bunch_counted         (bunch_count),
        .bunch_preset          (bunch_count),
        .shadow_bcr_preset     (bunch_count),
        .bunch_adopt           (1'b0),
        .bunch_count_adopted   (1'b1),
        .orbit_start           (orbit_start),
        .shadow_source_enable  (settings[5:0]),
        .shadow_boundary       (settings[17:6]),
        .shadow_arrival_offset (settings[41:18]),
        .shadow_delay          (settings[89:42]),
        .shadow_inject         (6'd0),
        .shadow_dead_timeout   (settings[105:90]),
        .commit_apply          (control[1]),
        .clear_counters        (control[2] & control[1]),
        .clear_status          (control[2] & control[0]),
        .injection_payload     (192'd0),
        .active_inject         (),
        .calo_payload          (calo_payload),
        .muon_payload          (muon_payload),
        .pileup_payload        (pileup_payload),
        .source_valid          (source_valid),
        .source_injected       (source_injected),
        .all_sources_ready     (all_sources_ready),
        .source_status         (source_status)
    );

    // SCAN OUT
    localparam SCAN_BITS = 84 + 96 + 12 + 6 + 1 + 672;

    reg [SCAN_BITS-1:0] scan = {SCAN_BITS{1'b0}};

    always @(posedge clk_core)
        if (control[2])
            scan <= {source_status, all_sources_ready, source_valid, pileup_payload,
                     muon_payload, calo_payload};
        else
            scan <= {1'b0, scan[SCAN_BITS-1:1]};

    assign scan_out = scan[0];

endmodule
