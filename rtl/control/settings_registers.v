// Quasi-static settings and the staging image of the decision settings.
module settings_registers #(
    parameter CONDITIONS = 80,
    parameter CHANNELS   = 32
) (
    input  wire         bus_clk,

    // ACCESS
    input  wire [15:0]  address,
    output wire         address_mapped,
    output wire         address_wide_low,
    output wire         address_wide_high,
    input  wire         write,           // mapped, not a high half, refusal already checked
    input  wire [31:0]  write_data,      // high half used by 32-bit writes
    input  wire         read,
    output wire         busy,
    output reg          done = 1'b0,
    output reg  [31:0]  read_data = 32'd0,

    // COMMIT
    input  wire         commit_served,   // bus-domain pulse after a commit was served
    input  wire         use_committed,   // core level, held through a plain reload

    // STAGING IMAGE, LOADER PORT
    input  wire         clk_core,
    input  wire [9:0]   stage_address,
    output reg  [15:0]  stage_data = 16'd0,

    // OTHER SETTINGS
    output wire [11:0]  shadow_bcr_preset,
    output wire [11:0]  shadow_label_offset,
    output wire [5:0]   shadow_source_enable,
    output wire [15:0]  shadow_dead_timeout,
    output wire [7:0]   shadow_accept_latency,
    output wire [15:0]  shadow_rate_window,
    output wire [15:0]  shadow_throttle_high,
    output wire [15:0]  shadow_throttle_low,
    output wire [11:0]  shadow_boundary,
    output wire [23:0]  shadow_arrival_offset,
    output wire [47:0]  shadow_delay,
    output wire [5:0]   shadow_inject,
    output wire [47:0]  shadow_eth_destination_mac,
    output wire [47:0]  shadow_eth_source_mac,
    output wire [31:0]  shadow_eth_destination_ip,
    output wire [31:0]  shadow_eth_source_ip,
    output wire [15:0]  shadow_eth_destination_port,
    output wire [15:0]  shadow_eth_source_port,
    output wire [15:0]  shadow_eth_timeout,
    output wire         shadow_eth_enable,
    output wire [4:0]   shadow_eth_phy_address
);

    localparam SOURCES      = 6;
    localparam GENERATORS   = 16;
    localparam MASK_WORDS   = (CONDITIONS + 15) / 16;
    localparam COND_BASE    = GENERATORS;
    localparam CHAN_BASE    = COND_BASE + 3 * (CONDITIONS / 2);
    localparam RATIO_BASE   = CHAN_BASE + 2 * MASK_WORDS * CHANNELS;
    localparam FLAG_BASE    = RATIO_BASE + 2 * CHANNELS;
    localparam FLAG_WORDS   = (CHANNELS + 4) / 5;
    localparam LAST_BITS    = CONDITIONS - 16 * (MASK_WORDS - 1);

    // Register offsets inside a channel block of 16 addresses
    localparam RATIO_LOW  = 2 + 2 * MASK_WORDS;
    localparam RATIO_HIGH = RATIO_LOW + 1;

    localparam [6:0] CONDITION_LIMIT = CONDITIONS[6:0];
    localparam [7:0] CHANNEL_LIMIT   = CHANNELS[7:0];
    localparam LAST_MASK       = 2 * MASK_WORDS;
    localparam [3:0] LAST_MASK_WORD  = LAST_MASK[3:0];
    localparam [3:0] RATIO_LOW_WORD  = RATIO_LOW[3:0];
    localparam [3:0] RATIO_HIGH_WORD = RATIO_HIGH[3:0];
    localparam [3:0] MASK_COUNT      = MASK_WORDS[3:0];
    localparam [9:0] COND_WORD       = COND_BASE[9:0];
    localparam [9:0] CHAN_WORD       = CHAN_BASE[9:0];
    localparam [9:0] RATIO_WORD      = RATIO_BASE[9:0];
    localparam [9:0] FLAG_WORD       = FLAG_BASE[9:0];
    localparam       STRIDE          = 2 * MASK_WORDS;
    localparam [9:0] MASK_STRIDE     = STRIDE[9:0];
    localparam [15:0] LAST_MASK_BITS = (LAST_BITS == 16) ? 16'hFFFF : (16'd1 << LAST_BITS) - 16'd1;

    // The staging image must stay below the readback words of the other settings
    generate
        if (FLAG_BASE + FLAG_WORDS > 10'h370) begin : image_check
            settings_image_overlaps_readback overrun ();
        end
    endgenerate

    // ADDRESS DECODE
    wire [7:0] channel_number = address[11:4] - 8'h20;
    wire [3:0] channel_word   = address[3:0];

    wire global_area    = (address[15:5] == 11'd0);
    wire source_area    = (address[15:8] == 8'h01) && (address[7:4] < SOURCES) && (address[3:1] == 3'd0);
    wire compound_area  = (address[15:4] == 12'h100);
    wire condition_area = (address[15:8] == 8'h11) && (address[7:1] < CONDITION_LIMIT);
    wire channel_area   = (address[15:12] == 4'h1) && (address[11:4] >= 8'h20)
                          && (channel_number < CHANNEL_LIMIT);
    wire eth_area       = (address[15:4] == 12'h400) && (address[3:0] <= 4'hD);

    reg global_mapped;
    always @* begin
        case (address[4:0])
            5'h08, 5'h0B, 5'h0C, 5'h0D, 5'h0E, 5'h0F, 5'h13, 5'h14:
                global_mapped = 1'b1;
            default:
                global_mapped = 1'b0;
        endcase
    end

    wire channel_mapped = channel_area
                          && ((channel_word <= LAST_MASK_WORD) || (channel_word == RATIO_LOW_WORD)
                              || (channel_word == RATIO_HIGH_WORD));

    wire ratio_low  = channel_area && (channel_word == RATIO_LOW_WORD);
    wire ratio_high = channel_area && (channel_word == RATIO_HIGH_WORD);
    wire ip_low     = eth_area && ((address[3:0] == 4'h7) || (address[3:0] == 4'h9));
    wire ip_high    = eth_area && ((address[3:0] == 4'h6) || (address[3:0] == 4'h8));
    wire decision   = compound_area || condition_area || channel_mapped;

    assign address_mapped = (global_area && global_mapped) || source_area || eth_area || decision;
    assign address_wide_low = ratio_low || ip_low;
    assign address_wide_high = ratio_high || ip_high;

    // WORD AND BITS OF A REGISTER
    // Each register becomes a word of the image, a mask of its bits and a shift. A condition
    // select packs its comparison above its six field bits, in the low or high byte of the word.
    reg [9:0]  word;
    reg [15:0] mask;
    reg [3:0]  shift;
    reg        select_byte;

    wire [9:0] condition_pair  = {4'd0, address[7:2]};
    wire [9:0] pair_word       = COND_WORD + {condition_pair[8:0], 1'b0} + condition_pair;
    // Group and member of a channel in its flag word, by table to keep dividers out of the
    // decode
    reg [3:0] flag_group;
    reg [7:0] flag_member;
    integer   candidate;
    /* verilator lint_off UNUSEDSIGNAL */
    integer   quotient, remainder;
    /* verilator lint_on UNUSEDSIGNAL */

    always @* begin
        flag_group = 4'd0;
        flag_member = 8'd0;
        quotient = 0;
        remainder = 0;
        for (candidate = 0; candidate < CHANNELS; candidate = candidate + 1)
            if ({24'd0, channel_number} == candidate) begin
                quotient = candidate / FLAG_WORDS;
                remainder = candidate % FLAG_WORDS;
                flag_group = quotient[3:0];
                flag_member = remainder[7:0];
            end
    end

    wire [9:0] channel_offset  = {2'd0, channel_number};
    wire [9:0] channel_block   = CHAN_WORD + (channel_offset << 3) + (channel_offset << 1)
                                 + ((MASK_STRIDE - 10'd10) * channel_offset);
    wire [3:0] mask_index      = channel_word - 4'd1;
    wire [3:0] invert_index    = channel_word - 4'd1 - MASK_COUNT;
    wire [9:0] flag_word       = FLAG_WORD + {2'd0, flag_member};
    wire [3:0] flag_shift      = {flag_group[2:0], 1'b0} + flag_group;

    always @* begin
        word = 10'd0;
        mask = 16'hFFFF;
        shift = 4'd0;
        select_byte = 1'b0;

        if (compound_area) begin
            word = {6'd0, address[3:0]};
            mask = 16'h7FFF;
        end else if (condition_area && !address[0]) begin
            word = pair_word;
            mask = address[1] ? 16'hFF00 : 16'h00FF;
            shift = address[1] ? 4'd8 : 4'd0;
            select_byte = 1'b1;
        end else if (condition_area) begin
            word = pair_word + 10'd1 + {9'd0, address[1]};
        end else if (channel_area && channel_word == 4'd0) begin
            word = flag_word;
            mask = 16'h0007 << flag_shift;
            shift = flag_shift;
        end else if (channel_area && channel_word <= MASK_COUNT) begin
            word = channel_block + {5'd0, mask_index, 1'b0};
            mask = (mask_index == MASK_COUNT - 4'd1) ? LAST_MASK_BITS : 16'hFFFF;
        end else if (channel_area && channel_word <= LAST_MASK_WORD) begin
            word = channel_block + {5'd0, invert_index, 1'b0} + 10'd1;
            mask = (invert_index == MASK_COUNT - 4'd1) ? LAST_MASK_BITS : 16'hFFFF;
        end else if (ratio_low) begin
            word = RATIO_WORD + {1'b0, channel_number, 1'b0};
        end else if (eth_area) begin
            word = {6'b110111, address[3:0]};
        end else if (address[8]) begin
            word = 10'h380 + {2'd0, address[7:0]};
        end else begin
            word = {5'b11111, address[4:0]};
        end
    end

    // Ethernet addresses hold the high half below the low half
    wire [9:0] partner_word = eth_area ? word - 10'd1 : word + 10'd1;

    wire [15:0] packed_value = select_byte ? {8'd0, write_data[9:8], write_data[5:0]} : write_data[15:0];

    // OTHER SETTINGS
    // Each setting has the register that the bus writes and a committed copy that follows it
    // when a commit has been served. A reload without a commit samples the committed copy, so
    // a write that nobody committed never goes live.
    localparam OTHER_BITS = 102 + 15 * SOURCES + 214;

    reg  [OTHER_BITS-1:0] written;
    reg  [OTHER_BITS-1:0] committed;
    wire [OTHER_BITS-1:0] sampled = use_committed ? committed : written;

    integer entry;

    // Layout: 0x08 at bit 0, 0x0B at 12, 0x0C at 24, 0x0D at 30, 0x0E at 46, 0x0F at 54,
    // 0x13 at 70, 0x14 at 86, then 15 bits per source from 102 and Ethernet from 192.
    initial begin
        written = {OTHER_BITS{1'b0}};
        written[45:30]  = 16'd16;
        written[53:46]  = 8'd20;
        written[69:54]  = 16'd1;
        written[85:70]  = 16'd32;
        written[101:86] = 16'd16;
        for (entry = 0; entry < SOURCES; entry = entry + 1)
            written[102 + 15 * entry +: 2] = 2'd2;
        committed = written;
    end

    always @(posedge bus_clk) begin
        if (commit_served)
            committed <= written;

        if (write && global_area)
            case (address[4:0])
                5'h08: written[11:0]   <= write_data[11:0];
                5'h0B: written[23:12]  <= write_data[11:0];
                5'h0C: written[29:24]  <= write_data[5:0];
                5'h0D: written[45:30]  <= write_data[15:0];
                5'h0E: written[53:46]  <= write_data[7:0];
                5'h0F: written[69:54]  <= write_data[15:0];
                5'h13: written[85:70]  <= write_data[15:0];
                5'h14: written[101:86] <= write_data[15:0];
                default: ;
            endcase

        for (entry = 0; entry < SOURCES; entry = entry + 1)
            if (write && source_area && {28'd0, address[7:4]} == entry) begin
                if (!address[0])
                    written[102 + 15 * entry +: 7] <= {write_data[8], write_data[7:4], write_data[1:0]};
                else
                    written[109 + 15 * entry +: 8] <= write_data[7:0];
            end

        if (write && eth_area)
            case (address[3:0])
                4'h0: written[192 +: 16] <= write_data[15:0];
                4'h1: written[208 +: 16] <= write_data[15:0];
                4'h2: written[224 +: 16] <= write_data[15:0];
                4'h3: written[240 +: 16] <= write_data[15:0];
                4'h4: written[256 +: 16] <= write_data[15:0];
                4'h5: written[272 +: 16] <= write_data[15:0];
                4'h7: written[288 +: 32] <= write_data;
                4'h9: written[320 +: 32] <= write_data;
                4'hA: written[352 +: 16] <= write_data[15:0];
                4'hB: written[368 +: 16] <= write_data[15:0];
                4'hC: written[384 +: 16] <= write_data[15:0];
                4'hD: written[400 +: 6]  <= {write_data[12:8], write_data[0]};
                default: ;
            endcase
    end

    assign shadow_bcr_preset      = sampled[11:0];
    assign shadow_label_offset    = sampled[23:12];
    assign shadow_source_enable   = sampled[29:24];
    assign shadow_dead_timeout    = sampled[45:30];
    assign shadow_accept_latency  = sampled[53:46];
    assign shadow_rate_window     = sampled[69:54];
    assign shadow_throttle_high   = sampled[85:70];
    assign shadow_throttle_low    = sampled[101:86];

    genvar source;
    generate
        for (source = 0; source < SOURCES; source = source + 1) begin : source_settings
            assign shadow_boundary[2*source +: 2]       = sampled[102 + 15 * source +: 2];
            assign shadow_arrival_offset[4*source +: 4] = sampled[104 + 15 * source +: 4];
            assign shadow_inject[source]                = sampled[108 + 15 * source];
            assign shadow_delay[8*source +: 8]          = sampled[109 + 15 * source +: 8];
        end
    endgenerate

    assign shadow_eth_destination_mac  = {sampled[192 +: 16], sampled[208 +: 16], sampled[224 +: 16]};
    assign shadow_eth_source_mac       = {sampled[240 +: 16], sampled[256 +: 16], sampled[272 +: 16]};
    assign shadow_eth_destination_ip   = sampled[288 +: 32];
    assign shadow_eth_source_ip        = sampled[320 +: 32];
    assign shadow_eth_destination_port = sampled[352 +: 16];
    assign shadow_eth_source_port      = sampled[368 +: 16];
    assign shadow_eth_timeout          = sampled[384 +: 16];
    assign shadow_eth_enable           = sampled[400];
    assign shadow_eth_phy_address      = sampled[401 +: 5];

    // STAGING IMAGE
    // Port A serves the bus and port B the loader. Neither port takes a reset.
    reg [15:0] staging [0:1023];
    reg [9:0]  port_address = 10'd0;
    reg [15:0] port_data = 16'd0;
    reg        port_write = 1'b0;
    reg [15:0] port_out = 16'd0;
    reg [15:0] port_word = 16'd0;
    reg [15:0] stage_out = 16'd0;

    initial begin
        for (entry = 0; entry < 1024; entry = entry + 1)
            staging[entry] = 16'd0;
        staging[10'h3ED] = 16'd16;
        staging[10'h3EE] = 16'd20;
        staging[10'h3EF] = 16'd1;
        staging[10'h3F3] = 16'd32;
        staging[10'h3F4] = 16'd16;
        for (entry = 0; entry < SOURCES; entry = entry + 1)
            staging[896 + 16 * entry] = 16'd2;
    end

    always @(posedge bus_clk) begin
        if (port_write)
            staging[port_address] <= port_data;
        port_out <= staging[port_address];
        port_word <= port_out;
    end

    always @(posedge clk_core) begin
        stage_out <= staging[stage_address];
        stage_data <= stage_out;
    end

    // ACCESS SEQUENCE
    // Each access reads its word, and a write merges its bits and writes the word back. A
    // 32-bit access then does the same with the partner word. The sequence has no reset, so
    // a bus reset cannot cut a write between its two words.
    localparam [2:0] STEP_IDLE  = 3'd0,
                     STEP_READ  = 3'd1,
                     STEP_WAIT  = 3'd2,
                     STEP_TAKE  = 3'd3,
                     STEP_STORE = 3'd4;

    reg [2:0]  step = STEP_IDLE;
    reg        second = 1'b0;
    reg        storing = 1'b0;
    reg        wide = 1'b0;
    reg        unpack = 1'b0;
    reg [9:0]  next_word = 10'd0;
    reg [15:0] bits = 16'hFFFF;
    reg [3:0]  bit_shift = 4'd0;
    reg [15:0] value = 16'd0;
    reg [15:0] high_value = 16'd0;

    wire [15:0] shifted = value << bit_shift;
    wire [15:0] field   = (port_word & bits) >> bit_shift;
    wire [15:0] unpacked = unpack ? {6'd0, field[7:6], 2'd0, field[5:0]} : field;

    assign busy = step != STEP_IDLE;

    always @(posedge bus_clk) begin
        done <= 1'b0;
        port_write <= 1'b0;

        case (step)
            STEP_IDLE:
                if (write || read) begin
                    port_address <= word;
                    next_word <= partner_word;
                    bits <= mask;
                    bit_shift <= shift;
                    unpack <= select_byte;
                    value <= packed_value;
                    high_value <= write_data[31:16];
                    storing <= write;
                    wide <= address_wide_low;
                    second <= 1'b0;
                    step <= STEP_READ;
                end

            STEP_READ:
                step <= STEP_WAIT;

            STEP_WAIT:
                step <= STEP_TAKE;

            STEP_TAKE: begin
                if (storing) begin
                    port_data <= (port_word & ~bits) | (shifted & bits);
                    port_write <= 1'b1;
                end
                if (second)
                    read_data[31:16] <= port_word;
                else
                    read_data <= {16'd0, unpacked};
                step <= STEP_STORE;
            end

            STEP_STORE:
                if (wide && !second) begin
                    port_address <= next_word;
                    bits <= 16'hFFFF;
                    bit_shift <= 4'd0;
                    unpack <= 1'b0;
                    value <= high_value;
                    second <= 1'b1;
                    step <= STEP_READ;
                end else begin
                    done <= 1'b1;
                    step <= STEP_IDLE;
                end

            default:
                step <= STEP_IDLE;
        endcase
    end

endmodule
