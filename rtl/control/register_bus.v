// Multiplexed register bus slave with local registers and address decode.
module register_bus #(
    parameter        CONDITIONS     = 80,
    parameter        CHANNELS       = 32,
    parameter [15:0] ID_VALUE       = 16'h4C30,
    parameter [15:0] VERSION_VALUE  = 16'h0100,
    parameter        TIMEOUT_CYCLES = 48
) (
    // PINS
    input  wire        bus_clk,
    input  wire        bus_reset_n,
    input  wire        bus_cs_n,
    input  wire        bus_ale,
    input  wire        bus_we_n,
    input  wire [15:0] bus_ad_in,
    (* syn_useioff *) output reg [15:0] bus_ad_out = 16'd0,
    output reg         bus_ad_oe = 1'b0,
    (* syn_useioff *) output reg bus_rdy = 1'b0,
    (* syn_useioff *) output reg bus_err = 1'b0,
    output wire        bus_reset,

    // STATUS, ALREADY IN THE BUS DOMAIN
    input  wire        pll_locked,
    input  wire        core_available,
    input  wire        counter_adopted,
    input  wire        decision_valid,
    input  wire        bcr_error,
    input  wire        throttle,
    input  wire [5:0]  source_locked,

    // CONTROL AND COMMIT
    output reg         control_core_reset = 1'b0,
    output reg         control_bcr_rearm = 1'b0,
    output reg         control_clear_counters = 1'b0,
    output reg         control_clear_status = 1'b0,
    output reg         commit_request = 1'b0,
    output reg         commit_request_prescaler_reset = 1'b0,
    input  wire        commit_pending,
    input  wire        commit_toggle,

    // SETTINGS
    output wire [15:0] shadow_address,
    input  wire        shadow_mapped,
    input  wire        shadow_wide_low,
    input  wire        shadow_wide_high,
    output reg         shadow_write = 1'b0,
    output wire [31:0] shadow_write_data,
    output reg         shadow_read = 1'b0,
    input  wire        shadow_busy,          // a write cut by a bus reset still finishing
    input  wire        shadow_done,
    input  wire [31:0] shadow_read_data,

    // CORE PORT
    output reg         core_access_start = 1'b0,
    output reg         core_access_abort = 1'b0,
    output wire        core_access_write,
    output wire        core_access_window,
    output wire [5:0]  core_access_index,
    output wire [15:0] core_access_address,
    output wire [15:0] core_access_write_data,
    input  wire        core_access_done,
    input  wire        core_access_error,
    input  wire [31:0] core_access_read_data
);

    localparam SOURCES = 6;
    localparam RATES   = CONDITIONS + CHANNELS;

    localparam [10:0] RATE_LIMIT = RATES[10:0];

    localparam [15:0] ERROR_DATA = 16'hDEAD;

    // INPUT REGISTERS
    // All bus inputs, reset included, pass the same two stages, so a transfer
    // that starts in the first cycle after bus_reset_n rises is still seen.
    // The two stages also synchronize bus_reset_n.
    (* async_reg = "true", syn_useioff *) reg pin_reset_n = 1'b0;
    (* async_reg = "true" *) reg sampled_reset_n = 1'b0;
    (* syn_useioff *) reg pin_cs_n = 1'b1;
    (* syn_useioff *) reg pin_ale = 1'b0;
    (* syn_useioff *) reg pin_we_n = 1'b1;
    (* syn_useioff *) reg [15:0] pin_ad = 16'd0;
    reg        sampled_cs_n = 1'b1;
    reg        sampled_ale = 1'b0;
    reg        sampled_we_n = 1'b1;
    reg [15:0] sampled_ad = 16'd0;

    // The pins are taken in the I/O cells on the falling edge because bus_clk reaches its
    // global buffer through fabric routing, and a rising-edge capture would miss hold at the host.
    always @(negedge bus_clk) begin
        pin_reset_n <= bus_reset_n;
        pin_cs_n <= bus_cs_n;
        pin_ale <= bus_ale;
        pin_we_n <= bus_we_n;
        pin_ad <= bus_ad_in;
    end

    always @(posedge bus_clk) begin
        sampled_reset_n <= pin_reset_n;
        sampled_cs_n <= pin_cs_n;
        sampled_ale <= pin_ale;
        sampled_we_n <= pin_we_n;
        sampled_ad <= pin_ad;
    end

    assign bus_reset = !sampled_reset_n;

    // TRANSFER REGISTERS
    reg [15:0] address = 16'd0;
    reg        write = 1'b0;
    reg [15:0] write_data = 16'd0;
    reg [15:0] write_holding = 16'd0;  // high half of a 32-bit write
    reg [15:0] read_latch = 16'd0;     // high half of a 32-bit read

    assign shadow_address = address;
    assign shadow_write_data = {write_holding, write_data};
    assign core_access_address = address;
    assign core_access_write = write;
    assign core_access_write_data = write_data;

    // LOCAL DECODE
    wire is_id      = (address == 16'h0000);
    wire is_version = (address == 16'h0001);
    wire is_control = (address == 16'h0002);
    wire is_status  = (address == 16'h0003);
    wire is_commit  = (address == 16'h0004);
    wire local_hit  = is_id || is_version || is_control || is_status || is_commit;

    // CORE DECODE
    // Status word index: 0/1 COMMIT_ORBIT, 2/3 ORBIT, 4 BCR_ERRORS,
    // 5 RATE_WINDOW_NUMBER, 6 FRAMES_EMPTY, 7 DERANDOMIZER_LEVEL,
    // 8 + 8s + j source s word j (SRC_STATUS to SRC_LAST_BCID).
    reg       core_hit;
    reg       core_window;
    reg       core_writable;
    reg       core_wide_low;
    reg       core_wide_high;
    reg [5:0] core_index;

    wire [2:0] source_word = address[2:0] - 3'd2;
    wire [2:0] source_group = address[6:4] + 3'd1;

    always @* begin
        core_hit = 1'b0;
        core_window = 1'b0;
        core_writable = 1'b0;
        core_wide_low = 1'b0;
        core_wide_high = 1'b0;
        core_index = 6'd0;

        case (address)
            16'h0005: begin core_hit = 1'b1; core_wide_low = 1'b1; core_index = 6'd0; end
            16'h0006: begin core_hit = 1'b1; core_wide_high = 1'b1; end
            16'h0007: begin core_hit = 1'b1; core_index = 6'd4; end
            16'h0009: begin core_hit = 1'b1; core_wide_low = 1'b1; core_index = 6'd2; end
            16'h000A: begin core_hit = 1'b1; core_wide_high = 1'b1; end
            16'h0010: begin core_hit = 1'b1; core_index = 6'd5; end
            16'h0011: begin core_hit = 1'b1; core_index = 6'd6; end
            16'h0012: begin core_hit = 1'b1; core_index = 6'd7; end
            default: ;
        endcase

        if ((address[15:8] == 8'h01) && (address[7:4] < SOURCES)
                && (address[3:0] >= 4'd2) && (address[3:0] <= 4'd8)) begin
            core_hit = 1'b1;
            core_index = {source_group, source_word};
        end

        // RATE
        if ((address[15:12] == 4'h2) && (address[11:1] < RATE_LIMIT)) begin
            core_hit = 1'b1;
            core_window = 1'b1;
            core_wide_low = !address[0];
            core_wide_high = address[0];
        end

        // MEM_CONTROL to MEM_DATA
        if (address[15:2] == 14'h0C00) begin
            core_hit = 1'b1;
            core_window = 1'b1;
            core_writable = 1'b1;
        end
    end

    assign core_access_window = core_window;
    assign core_access_index = core_index;

    // ACCESS CHECKS
    // An access started before the bus side saw the core leave reset is refused, whatever
    // the core does before the access executes.
    reg  available_at_start = 1'b0;

    wire mapped = local_hit || core_hit || shadow_mapped;
    wire read_only = is_id || is_version || is_status || (core_hit && !core_writable);
    wire wide_high = core_wide_high || shadow_wide_high;
    wire refused = !mapped
                   || (write && read_only)
                   || (core_hit && !(core_available && available_at_start))
                   || (write && shadow_mapped && commit_pending)
                   || (write && is_commit && ((write_data[0] && commit_pending) || !core_available));

    wire [15:0] status_word = {2'b00,
                               source_locked & {6{core_available}},
                               1'b0,
                               commit_pending,
                               throttle,
                               bcr_error && core_available,
                               decision_valid && core_available,
                               counter_adopted && core_available,
                               core_available,
                               pll_locked};

    // TRANSFER SEQUENCE
    localparam [2:0] STATE_IDLE    = 3'd0,
                     STATE_DATA    = 3'd1,
                     STATE_EXECUTE = 3'd2,
                     STATE_SHADOW  = 3'd3,
                     STATE_CORE    = 3'd4,
                     STATE_RESPOND = 3'd5;

    reg [2:0] state = STATE_IDLE;
    reg [5:0] timer = 6'd0;

    task finish;
        input        error;
        input [15:0] data;
        begin
            bus_rdy <= 1'b1;
            bus_err <= error;
            bus_ad_oe <= !write;
            bus_ad_out <= error ? ERROR_DATA : data;
            state <= STATE_RESPOND;
        end
    endtask

    always @(posedge bus_clk) begin
        control_core_reset <= 1'b0;
        control_bcr_rearm <= 1'b0;
        control_clear_counters <= 1'b0;
        control_clear_status <= 1'b0;
        commit_request <= 1'b0;
        shadow_write <= 1'b0;
        shadow_read <= 1'b0;
        core_access_start <= 1'b0;
        core_access_abort <= 1'b0;

        if (bus_reset) begin
            state <= STATE_IDLE;
            bus_rdy <= 1'b0;
            bus_err <= 1'b0;
            bus_ad_oe <= 1'b0;
            write_holding <= 16'd0;
            read_latch <= 16'd0;
        end else begin
            if (state != STATE_IDLE)
                timer <= timer + 6'd1;

            case (state)
                STATE_IDLE:
                    if (sampled_ale && !sampled_cs_n) begin
                        address <= sampled_ad;
                        available_at_start <= core_available;
                        timer <= 6'd0;
                        state <= STATE_DATA;
                    end

                STATE_DATA: begin
                    write <= !sampled_we_n;
                    write_data <= sampled_ad;
                    state <= STATE_EXECUTE;
                end

                STATE_EXECUTE:
                    if (refused) begin
                        finish(1'b1, 16'd0);
                    end else if (is_id) begin
                        finish(1'b0, ID_VALUE);
                    end else if (is_version) begin
                        finish(1'b0, VERSION_VALUE);
                    end else if (is_control) begin
                        if (write) begin
                            control_core_reset <= write_data[0];
                            control_bcr_rearm <= write_data[1];
                            control_clear_counters <= write_data[2];
                            control_clear_status <= write_data[3];
                        end
                        finish(1'b0, 16'd0);
                    end else if (is_status) begin
                        finish(1'b0, status_word);
                    end else if (is_commit) begin
                        if (write && write_data[0]) begin
                            commit_request <= 1'b1;
                            commit_request_prescaler_reset <= write_data[1];
                        end
                        finish(1'b0, {14'd0, commit_toggle, commit_pending});
                    end else if (wide_high) begin
                        if (write)
                            write_holding <= write_data;
                        finish(1'b0, read_latch);
                    end else if (shadow_mapped) begin
                        if (!shadow_busy) begin
                            shadow_write <= write;
                            shadow_read <= !write;
                            state <= STATE_SHADOW;
                        end
                    end else begin
                        core_access_start <= 1'b1;
                        state <= STATE_CORE;
                    end

                STATE_SHADOW:
                    if (shadow_done) begin
                        if (shadow_wide_low && !write)
                            read_latch <= shadow_read_data[31:16];
                        finish(1'b0, shadow_read_data[15:0]);
                    end

                STATE_CORE:
                    if (core_access_done) begin
                        if (!core_access_error && core_wide_low && !write)
                            read_latch <= core_access_read_data[31:16];
                        finish(core_access_error, core_access_read_data[15:0]);
                    end else if (timer >= TIMEOUT_CYCLES) begin
                        core_access_abort <= 1'b1;
                        finish(1'b1, 16'd0);
                    end

                STATE_RESPOND: begin
                    bus_rdy <= 1'b0;
                    bus_err <= 1'b0;
                    bus_ad_oe <= 1'b0;
                    state <= STATE_IDLE;
                end

                default:
                    state <= STATE_IDLE;
            endcase
        end
    end

endmodule
