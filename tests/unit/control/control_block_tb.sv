`timescale 1ns/1ps

module control_block_tb;

    parameter CONDITIONS = 80;
    parameter CHANNELS   = 32;

    localparam SOURCES      = 6;
    localparam STATUS_WORDS = 45;
    localparam ENABLE_WORDS = (CONDITIONS + 15) / 16;
    localparam INVERT_BASE  = 1 + ENABLE_WORDS;
    localparam RATIO_BASE   = 2 + 2 * ENABLE_WORDS;
    localparam RATES        = CONDITIONS + CHANNELS;
    localparam WORDS        = 16 + 3 * (CONDITIONS / 2) + 2 * ENABLE_WORDS * CHANNELS + 2 * CHANNELS
                              + (CHANNELS + 4) / 5;
    localparam RELOAD       = (WORDS + 9) / 3;        // crossing of a reload after the release
    localparam OWED_RELOAD  = (2 * WORDS + 10) / 3;   // the same after the copy of an owed commit
    localparam LAST_BUNCH   = 3563;
    localparam real BUS_PERIOD = 30.3;
    localparam real CROSSING   = 25.0;
    localparam real CORE_PERIOD = CROSSING / 3;

    // CLOCKS
    reg bus_clk = 1'b0;
    reg core_oscillator = 1'b0;
    reg core_clock_enable = 1'b1;
    reg clk_core = 1'b0;

    always #15.15 bus_clk = ~bus_clk;
    always #4.1665 core_oscillator = ~core_oscillator;

    // Stopping the clock only while it is low keeps the edges clean
    always @(core_oscillator)
        if (core_clock_enable || !core_oscillator)
            clk_core = core_oscillator;

    // CROSSING GRID
    reg [1:0]  tick_phase = 2'd0;
    wire       crossing_marker = tick_phase == 2'd1;
    reg [11:0] master_bunch = 12'd0;
    reg        bcr_every_orbit = 1'b0;
    reg        bcr_single = 1'b0;
    reg        accept_single = 1'b0;
    reg        bcr_in = 1'b0;
    reg        accept_in = 1'b0;

    always @(posedge clk_core)
        tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;

    // Timing lines change just after the crossing edge
    always @(posedge clk_core) begin
        if (tick_phase == 2'd2) begin
            master_bunch <= (master_bunch == LAST_BUNCH) ? 12'd0 : master_bunch + 12'd1;
            #1;
            bcr_in = bcr_single || (bcr_every_orbit && master_bunch == 12'd0);
            accept_in = accept_single;
            bcr_single = 1'b0;
            accept_single = 1'b0;
        end
    end

    // HOST AND DUT SIGNALS
    reg         bus_reset_n = 1'b0;
    reg         host_cs_n = 1'b1;
    reg         host_ale = 1'b0;
    reg         host_we_n = 1'b1;
    reg  [15:0] host_ad = 16'd0;
    reg         host_drive = 1'b0;
    wire [15:0] bus_ad_out;
    wire        bus_ad_oe;
    wire        bus_rdy;
    wire        bus_err;
    wire [15:0] bus_ad = host_drive ? host_ad : (bus_ad_oe ? bus_ad_out : 16'hzzzz);

    reg         pll_locked = 1'b0;
    reg         reset_core = 1'b1;
    reg         decision_valid = 1'b0;
    reg         throttle = 1'b0;
    reg  [5:0]  source_locked = 6'd0;
    reg  [STATUS_WORDS*16-1:0] core_status_words;

    wire        bus_reset;
    wire        control_core_reset;
    wire        window_strobe;
    wire        window_write;
    wire [15:0] window_address;
    wire [15:0] window_write_data;
    reg  [31:0] window_read_data = 32'd0;
    reg  [1:0]  window_answer = 2'd0;
    wire [11:0] bunch_count;
    wire [31:0] orbit;
    wire        bunch_count_adopted;
    wire        orbit_start;
    wire        accept_pulse;
    wire        bcr_error;
    wire        commit_apply;
    wire        commit_prescaler_reset;
    wire        clear_counters;
    wire        clear_status;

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

    control_block #(
        .CONDITIONS (CONDITIONS),
        .CHANNELS   (CHANNELS)
    ) dut (
        .bus_clk                     (bus_clk),
        .bus_reset_n                 (bus_reset_n),
        .bus_cs_n                    (host_cs_n),
        .bus_ale                     (host_ale),
        .bus_we_n                    (host_we_n),
        .bus_ad_in                   (bus_ad),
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
        .decision_valid              (decision_valid),
        .throttle                    (throttle),
        .source_locked               (source_locked),
        .core_status_words           (core_status_words),
        .window_strobe               (window_strobe),
        .window_write                (window_write),
        .window_address              (window_address),
        .window_write_data           (window_write_data),
        .window_ack                  (window_answer[1]),
        .window_error                (1'b0),
        .window_read_data            (window_read_data),
        .bunch_count                 (bunch_count),
        .orbit                       (orbit),
        .bunch_count_adopted         (bunch_count_adopted),
        .orbit_start                 (orbit_start),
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

    // BOOKKEEPING
    integer passed = 0;
    integer failed = 0;
    integer longest_transfer = 0;
    integer transfers = 0;

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL at %0t: %s", $time, message);
        end
    endtask

    // CORE MODEL
    // RATE counter i reads as {rate_high[i], rate_low[i]}; MEM_* are four
    // plain registers. Read data follows the strobe by two ticks.
    reg  [15:0] rate_low [0:255];
    reg  [15:0] rate_high [0:255];
    reg  [15:0] memory_register [0:3];
    reg  [31:0] window_stage = 32'd0;
    integer     window_writes = 0;
    integer     window_strobes = 0;

    always @(posedge clk_core) begin
        window_stage <= 32'd0;
        if (window_strobe && !reset_core) begin
            window_strobes = window_strobes + 1;
            if (window_write) begin
                window_writes = window_writes + 1;
                memory_register[window_address[1:0]] <= window_write_data;
            end else if (window_address[15:12] == 4'h2) begin
                window_stage <= {rate_high[window_address[8:1]], rate_low[window_address[8:1]]};
            end else begin
                window_stage <= {16'd0, memory_register[window_address[1:0]]};
            end
        end
        window_read_data <= window_stage;
        window_answer <= {window_answer[0], window_strobe && !reset_core};
    end

    // BUS MONITORS
    reg previous_rdy = 1'b0;

    always @(posedge bus_clk) begin
        if (bus_rdy && previous_rdy)
            check(1'b0, "bus_rdy longer than one cycle");
        if (bus_ad_oe && !bus_rdy)
            check(1'b0, "bus_ad driven outside the rdy cycle");
        if (bus_err && !bus_rdy)
            check(1'b0, "bus_err outside the rdy cycle");
        if (bus_ad_oe && host_drive)
            check(1'b0, "bus_ad driven by host and unit");
        previous_rdy <= bus_rdy;
    end

    // Bus edge on which the last transfer was decided
    realtime decided_at = 0;

    always @(posedge bus_rdy)
        decided_at = $realtime;

    // CORE MONITORS
    integer apply_count = 0;
    integer prescaler_resets = 0;
    integer orbit_starts = 0;
    reg [31:0] orbit_at_apply = 32'd0;
    reg        prescaler_at_apply = 1'b0;

    // The count changes after the edge, so a loop that waits for it on the same edge leaves one
    // tick later in every simulator instead of racing this block.
    always @(posedge clk_core) begin
        if (commit_apply) begin
            apply_count <= apply_count + 1;
            orbit_at_apply = orbit;
            prescaler_at_apply = commit_prescaler_reset;
            if (!orbit_start && !dut.commit.reloading)
                check(1'b0, "commit_apply away from orbit_start");
            if (tick_phase != 2'd0)
                check(1'b0, "commit_apply away from phase 0");
        end
        if (commit_prescaler_reset)
            prescaler_resets = prescaler_resets + 1;
        if (commit_prescaler_reset && !commit_apply)
            check(1'b0, "commit_prescaler_reset without commit_apply");
        if (orbit_start) begin
            orbit_starts = orbit_starts + 1;
            if (bunch_count != 12'd0 || tick_phase != 2'd0)
                check(1'b0, "orbit_start away from phase 0 of BC 0");
        end
    end

    // The other settings must hold while a commit is pending
    wire [4095:0] shadow_digest = {shadow_bcr_preset, shadow_label_offset, shadow_source_enable,
                                   shadow_dead_timeout, shadow_accept_latency, shadow_rate_window,
                                   shadow_throttle_high, shadow_throttle_low, shadow_boundary,
                                   shadow_arrival_offset, shadow_delay, shadow_inject,
                                   shadow_eth_destination_mac,
                                   shadow_eth_source_mac, shadow_eth_destination_ip,
                                   shadow_eth_source_ip, shadow_eth_destination_port,
                                   shadow_eth_source_port, shadow_eth_timeout, shadow_eth_enable,
                                   shadow_eth_phy_address};
    reg  [4095:0] frozen_shadow;
    reg  was_pending = 1'b0;

    always @(posedge bus_clk) begin
        if (dut.commit_pending && !was_pending)
            frozen_shadow <= shadow_digest;
        else if (dut.commit_pending && !dut.commit.use_committed && shadow_digest !== frozen_shadow)
            check(1'b0, "other settings changed while a commit was pending");
        was_pending <= dut.commit_pending;
    end

    // The chains must hold from the apply until the freeze ends, while the stages copy them
    wire [CONDITIONS*24-1:0] condition_digest = {condition_select, condition_compare,
                                                 condition_threshold};
    wire [CHANNELS*(35+2*CONDITIONS)-1:0] channel_digest = {channel_control, channel_enable,
                                                            channel_invert, channel_ratio};
    reg  [CONDITIONS*24-1:0] frozen_condition;
    reg  [CHANNELS*(35+2*CONDITIONS)-1:0] frozen_channel;
    reg  [239:0] frozen_compound;

    always @(posedge clk_core) begin
        if (commit_apply) begin
            frozen_condition <= condition_digest;
            frozen_channel <= channel_digest;
            frozen_compound <= compound_config;
        end else if (dut.commit.settling && (condition_digest !== frozen_condition
                     || channel_digest !== frozen_channel || compound_config !== frozen_compound)) begin
            check(1'b0, "shadow chains moved between the apply and the end of the freeze");
        end
    end

    // HOST BUS MODEL
    reg [15:0] last_data;
    reg        last_error;

    task automatic bus_transfer(input bit is_write, input [15:0] address, input [15:0] data);
        integer cycles;
        begin
            @(posedge bus_clk);
            #2;
            host_cs_n = 1'b0;
            host_ale = 1'b1;
            host_we_n = 1'b1;
            host_ad = address;
            host_drive = 1'b1;
            @(posedge bus_clk);
            #2;
            host_ale = 1'b0;
            host_we_n = !is_write;
            host_ad = data;
            host_drive = is_write;
            cycles = 1;
            forever begin
                @(posedge bus_clk);
                if (bus_rdy || cycles > 200)
                    break;
                cycles = cycles + 1;
            end
            last_data = bus_ad;
            last_error = bus_err;
            cycles = cycles + 1;
            transfers = transfers + 1;
            if (cycles > longest_transfer)
                longest_transfer = cycles;
            if (cycles > 64)
                check(1'b0, $sformatf("transfer to %h took %0d cycles", address, cycles));
            #2;
            host_cs_n = 1'b1;
            host_drive = 1'b0;
            host_we_n = 1'b1;
        end
    endtask

    // COMMIT bit 1 reads the request toggle, which every accepted request flips
    reg commit_toggle = 1'b0;

    task automatic write_ok(input [15:0] address, input [15:0] data);
        bus_transfer(1'b1, address, data);
        check(!last_error, $sformatf("write %h = %h refused", address, data));
        if (address == 16'h0004 && data[0] && !last_error)
            commit_toggle = ~commit_toggle;
    endtask

    task automatic read_commit(input bit pending);
        read_expect(16'h0004, {14'd0, commit_toggle, pending});
    endtask

    task automatic write_refused(input [15:0] address, input [15:0] data);
        bus_transfer(1'b1, address, data);
        check(last_error, $sformatf("write %h = %h accepted", address, data));
    endtask

    task automatic read_expect(input [15:0] address, input [15:0] expected);
        bus_transfer(1'b0, address, 16'd0);
        check(!last_error && last_data === expected,
              $sformatf("read %h = %h err %b, expected %h", address, last_data, last_error, expected));
    endtask

    task automatic read_refused(input [15:0] address);
        bus_transfer(1'b0, address, 16'd0);
        check(last_error && last_data === 16'hDEAD,
              $sformatf("read %h = %h err %b, expected error", address, last_data, last_error));
    endtask

    task automatic read_value(input [15:0] address, output [15:0] value);
        bus_transfer(1'b0, address, 16'd0);
        check(!last_error, $sformatf("read %h refused", address));
        value = last_data;
    endtask

    // SHADOW REFERENCE
    reg [15:0] model [0:65535];

    function automatic bit is_wide_high(input [15:0] address);
        integer offset;
        begin
            offset = address - 16'h1200;
            is_wide_high = (address == 16'h4006) || (address == 16'h4008)
                           || (address >= 16'h1200 && offset < 16 * CHANNELS
                               && offset % 16 == RATIO_BASE + 1);
        end
    endfunction

    function automatic bit is_wide_low(input [15:0] address);
        integer offset;
        begin
            offset = address - 16'h1200;
            is_wide_low = (address == 16'h4007) || (address == 16'h4009)
                          || (address >= 16'h1200 && offset < 16 * CHANNELS
                              && offset % 16 == RATIO_BASE);
        end
    endfunction

    // Shadow address list in map order
    reg [15:0] shadow_list [0:4095];
    integer    shadow_count = 0;

    task automatic add_shadow(input [15:0] address);
        begin
            shadow_list[shadow_count] = address;
            shadow_count = shadow_count + 1;
        end
    endtask

    task automatic build_shadow_list;
        integer index, word;
        begin
            shadow_count = 0;
            add_shadow(16'h0008);
            add_shadow(16'h000B);
            add_shadow(16'h000C);
            add_shadow(16'h000D);
            add_shadow(16'h000E);
            add_shadow(16'h000F);
            add_shadow(16'h0013);
            add_shadow(16'h0014);
            for (index = 0; index < SOURCES; index = index + 1) begin
                add_shadow(16'h0100 + 16 * index);
                add_shadow(16'h0101 + 16 * index);
            end
            for (index = 0; index < 16; index = index + 1)
                add_shadow(16'h1000 + index);
            for (index = 0; index < 2 * CONDITIONS; index = index + 1)
                add_shadow(16'h1100 + index);
            for (index = 0; index < CHANNELS; index = index + 1) begin
                for (word = 0; word <= 2 * ENABLE_WORDS; word = word + 1)
                    add_shadow(16'h1200 + 16 * index + word);
                add_shadow(16'h1200 + 16 * index + RATIO_BASE);
                add_shadow(16'h1200 + 16 * index + RATIO_BASE + 1);
            end
            for (index = 0; index < 14; index = index + 1)
                add_shadow(16'h4000 + index);
        end
    endtask

    task automatic reset_model;
        integer index;
        begin
            for (index = 0; index < 65536; index = index + 1)
                model[index] = 16'd0;
            model[16'h000D] = 16'd16;
            model[16'h000E] = 16'd20;
            model[16'h0013] = 16'd32;
            model[16'h0014] = 16'd16;
            model[16'h000F] = 16'd1;
            for (index = 0; index < SOURCES; index = index + 1)
                model[16'h0100 + 16 * index] = 16'd2;
        end
    endtask

    // Compare every shadow output with the reference
    task automatic check_shadow_outputs(input string label);
        integer index, condition;
        reg [15:0] word;
        bit good;
        begin
            good = 1'b1;
            good &= shadow_bcr_preset === model[16'h0008][11:0];
            good &= shadow_label_offset === model[16'h000B][11:0];
            good &= shadow_source_enable === model[16'h000C][5:0];
            good &= shadow_dead_timeout === model[16'h000D];
            good &= shadow_accept_latency === model[16'h000E][7:0];
            good &= shadow_rate_window === model[16'h000F];
            good &= shadow_throttle_high === model[16'h0013];
            good &= shadow_throttle_low === model[16'h0014];
            check(good, {label, ": global shadow outputs"});

            good = 1'b1;
            for (index = 0; index < SOURCES; index = index + 1) begin
                word = model[16'h0100 + 16 * index];
                good &= shadow_boundary[2*index +: 2] === word[1:0];
                good &= shadow_arrival_offset[4*index +: 4] === word[7:4];
                good &= shadow_inject[index] === word[8];
                good &= shadow_delay[8*index +: 8] === model[16'h0101 + 16 * index][7:0];
            end
            check(good, {label, ": source shadow outputs"});

            good = 1'b1;
            for (index = 0; index < 16; index = index + 1)
                good &= compound_config[15*index +: 15] === model[16'h1000 + index][14:0];
            check(good, {label, ": compound_config"});

            good = 1'b1;
            for (index = 0; index < CONDITIONS; index = index + 1) begin
                word = model[16'h1100 + 2 * index];
                good &= condition_select[6*index +: 6] === word[5:0];
                good &= condition_compare[2*index +: 2] === word[9:8];
                good &= condition_threshold[16*index +: 16] === model[16'h1101 + 2 * index];
            end
            check(good, {label, ": condition outputs"});

            good = 1'b1;
            for (index = 0; index < CHANNELS; index = index + 1) begin
                good &= channel_control[3*index +: 3] === model[16'h1200 + 16 * index][2:0];
                good &= channel_ratio[32*index +: 32]
                        === {model[16'h1200 + 16 * index + RATIO_BASE + 1],
                             model[16'h1200 + 16 * index + RATIO_BASE]};
                for (condition = 0; condition < CONDITIONS; condition = condition + 1) begin
                    word = model[16'h1201 + 16 * index + condition / 16];
                    good &= channel_enable[CONDITIONS*index + condition] === word[condition % 16];
                    word = model[16'h1200 + INVERT_BASE + 16 * index + condition / 16];
                    good &= channel_invert[CONDITIONS*index + condition] === word[condition % 16];
                end
            end
            check(good, {label, ": channel outputs"});

            good = 1'b1;
            good &= shadow_eth_destination_mac === {model[16'h4000], model[16'h4001], model[16'h4002]};
            good &= shadow_eth_source_mac === {model[16'h4003], model[16'h4004], model[16'h4005]};
            good &= shadow_eth_destination_ip === {model[16'h4006], model[16'h4007]};
            good &= shadow_eth_source_ip === {model[16'h4008], model[16'h4009]};
            good &= shadow_eth_destination_port === model[16'h400A];
            good &= shadow_eth_source_port === model[16'h400B];
            good &= shadow_eth_timeout === model[16'h400C];
            good &= shadow_eth_enable === model[16'h400D][0];
            good &= shadow_eth_phy_address === model[16'h400D][12:8];
            check(good, {label, ": Ethernet outputs"});
        end
    endtask

    // Bits that a read of a setting returns
    function automatic [15:0] named_bits(input [15:0] address);
        integer offset;
        begin
            offset = address - 16'h1200;
            named_bits = 16'hFFFF;
            if (address >= 16'h1000 && address < 16'h1010)
                named_bits = 16'h7FFF;
            else if (address >= 16'h1100 && address < 16'h1100 + 2 * CONDITIONS && !address[0])
                named_bits = 16'h033F;
            else if (address >= 16'h1200 && offset < 16 * CHANNELS && offset % 16 == 0)
                named_bits = 16'h0007;
            else if (address >= 16'h1200 && offset < 16 * CHANNELS && CONDITIONS % 16 != 0
                     && (offset % 16 == ENABLE_WORDS || offset % 16 == 2 * ENABLE_WORDS))
                named_bits = (16'd1 << (CONDITIONS % 16)) - 16'd1;
        end
    endfunction

    // Reads every shadow register back in map order
    task automatic check_readback(input string label);
        integer index;
        reg [15:0] address;
        integer mismatches;
        begin
            mismatches = 0;
            for (index = 0; index < shadow_count; index = index + 1) begin
                address = shadow_list[index];
                if (is_wide_high(address)) begin
                    // High half comes from the latch of the preceding low read
                    bus_transfer(1'b0, (address >= 16'h4000) ? address + 16'd1 : address - 16'd1, 16'd0);
                    bus_transfer(1'b0, address, 16'd0);
                end else begin
                    bus_transfer(1'b0, address, 16'd0);
                end
                if (last_error || last_data !== (model[address] & named_bits(address))) begin
                    mismatches = mismatches + 1;
                    if (mismatches < 10)
                        $display("readback %h = %h, expected %h", address, last_data,
                                 model[address] & named_bits(address));
                end
            end
            check(mismatches == 0, {label, ": shadow readback"});
        end
    endtask

    function automatic [15:0] pattern(input [15:0] address, input [7:0] seed);
        pattern = {address[7:0] ^ seed, address[15:8] + seed} ^ {seed, 8'h5A};
    endfunction

    // Writes every shadow register, high half before low half
    task automatic write_all_shadow(input [7:0] seed);
        integer index;
        reg [15:0] address;
        reg [15:0] value;
        begin
            for (index = 0; index < shadow_count; index = index + 1) begin
                address = shadow_list[index];
                if (is_wide_low(address)) begin
                    // Ethernet keeps the high half below the low half
                    if (address >= 16'h4000) begin
                        value = pattern(address - 16'd1, seed);
                        write_ok(address - 16'd1, value);
                        model[address - 16'd1] = value;
                    end else begin
                        value = pattern(address + 16'd1, seed);
                        write_ok(address + 16'd1, value);
                        model[address + 16'd1] = value;
                    end
                    value = pattern(address, seed);
                    write_ok(address, value);
                    model[address] = value;
                end else if (!is_wide_high(address)) begin
                    value = pattern(address, seed);
                    write_ok(address, value);
                    model[address] = value;
                end
            end
        end
    endtask

    // CORE STATUS WORDS
    task automatic load_status_words(input [7:0] seed);
        integer index;
        begin
            for (index = 0; index < STATUS_WORDS; index = index + 1)
                core_status_words[16*index +: 16] = {seed, index[7:0]};
        end
    endtask

    function automatic [15:0] status_address(input integer index);
        begin
            if (index < 3)
                status_address = 16'h0010 + index;
            else
                status_address = 16'h0102 + 16 * ((index - 3) / 7) + (index - 3) % 7;
        end
    endfunction

    // TIMING TASKS
    task automatic wait_bus_cycles(input integer count);
        repeat (count) @(posedge bus_clk);
    endtask

    task automatic wait_for_bunch(input [11:0] target);
        begin
            @(posedge clk_core);
            while (!(bunch_count == target && tick_phase == 2'd0))
                @(posedge clk_core);
        end
    endtask

    task automatic release_core_reset;
        begin
            @(posedge clk_core);
            #1 reset_core = 1'b0;
        end
    endtask

    task automatic wait_core_available;
        integer guard;
        begin
            guard = 0;
            bus_transfer(1'b0, 16'h0003, 16'd0);
            while (!last_data[1] && guard < 100) begin
                bus_transfer(1'b0, 16'h0003, 16'd0);
                guard = guard + 1;
            end
            check(last_data[1] === 1'b1, "core out of reset in STATUS");
        end
    endtask

    // Waits until the reload after a core reset has applied and COMMIT.pending has fallen
    task automatic wait_commit_idle;
        integer guard;
        begin
            guard = 0;
            bus_transfer(1'b0, 16'h0004, 16'd0);
            while (last_data[0] && guard < 1000) begin
                bus_transfer(1'b0, 16'h0004, 16'd0);
                guard = guard + 1;
            end
            check(!last_error && !last_data[0], "COMMIT.pending falls after the reload");
        end
    endtask

    // A transfer started on return is decided on the last bus edge before the deadline
    task automatic wait_transfer_slot(input realtime deadline);
        begin
            @(posedge bus_clk);
            while ($realtime + 6 * BUS_PERIOD <= deadline)
                @(posedge bus_clk);
        end
    endtask

    task automatic check_decided(input realtime deadline, input string label);
        check(decided_at <= deadline && decided_at > deadline - BUS_PERIOD,
              $sformatf("%s decided at %0t, expected by %0t", label, decided_at, deadline));
    endtask

    // Requests a commit and returns as the apply tick starts
    task automatic request_until_apply(input [15:0] request, output realtime apply_start);
        begin
            write_ok(16'h0004, request);
            @(posedge commit_apply);
            apply_start = $realtime;
        end
    endtask

    // Commits and waits for the acknowledge
    task automatic commit_and_wait(input bit prescaler_reset, output integer starts_before_apply);
        integer starts_at_request;
        integer applies_at_request;
        integer guard;
        realtime write_end;
        begin
            applies_at_request = apply_count;
            write_ok(16'h0004, {14'd0, prescaler_reset, 1'b1});
            starts_at_request = orbit_starts;
            write_end = $realtime;
            guard = 0;
            while (!dut.commit.freeze && apply_count == applies_at_request && guard < 200) begin
                @(posedge clk_core);
                guard = guard + 1;
            end
            check($realtime - write_end < 1000.0, "core sees the request within 1 us");
            guard = 0;
            while (apply_count == applies_at_request && guard < 30000) begin
                @(posedge clk_core);
                guard = guard + 1;
            end
            check(apply_count == applies_at_request + 1, "commit applied once");
            starts_before_apply = orbit_starts - starts_at_request - 1;
            guard = 0;
            bus_transfer(1'b0, 16'h0004, 16'd0);
            while (last_data[0] && guard < 20) begin
                bus_transfer(1'b0, 16'h0004, 16'd0);
                guard = guard + 1;
            end
            check(last_data === {14'd0, commit_toggle, 1'b0}, "pending clears after the commit");
        end
    endtask

    // TEST SEQUENCE
    reg [15:0] value;
    reg [15:0] low_value;
    reg [15:0] high_value;
    reg [31:0] ratio_before;
    integer    index;
    integer    starts;
    integer    strobes_before;
    integer    writes_before;
    integer    applies_before;
    integer    offset;
    integer    resets_before;
    integer    starts_before;
    reg [31:0] orbit_seen;
    reg [31:0] first_orbit;
    realtime   apply_start;
    realtime   reset_start;

    initial begin
        for (index = 0; index < 256; index = index + 1) begin
            rate_low[index] = 16'h1000 + index;
            rate_high[index] = 16'h2000 + index;
        end
        for (index = 0; index < 4; index = index + 1)
            memory_register[index] = 16'd0;
        load_status_words(8'h50);
        build_shadow_list();
        reset_model();

        // POWER-UP, FIRST TRANSFER WITH BUS RESET RELEASE
        wait_bus_cycles(10);
        pll_locked = 1'b1;
        wait_bus_cycles(5);
        release_core_reset();
        @(posedge bus_clk);
        #2;
        bus_reset_n = 1'b1;
        host_cs_n = 1'b0;
        host_ale = 1'b1;
        host_ad = 16'h0000;
        host_drive = 1'b1;
        @(posedge bus_clk);
        #2;
        host_ale = 1'b0;
        host_drive = 1'b0;
        index = 1;
        while (!bus_rdy && index < 64) begin
            @(posedge bus_clk);
            index = index + 1;
        end
        check(bus_rdy && !bus_err && bus_ad === 16'h4C30, "ID read in the first cycle after bus reset");
        #2;
        host_cs_n = 1'b1;
        wait_commit_idle();

        // LOCAL REGISTERS
        read_expect(16'h0000, 16'h4C30);
        read_expect(16'h0001, 16'h0100);
        read_expect(16'h0002, 16'h0000);
        read_expect(16'h0003, 16'h0003);
        read_commit(1'b0);
        decision_valid = 1'b1;
        throttle = 1'b1;
        source_locked = 6'b101101;
        wait_bus_cycles(4);
        read_expect(16'h0003, 16'h2D2B);
        decision_valid = 1'b0;
        throttle = 1'b0;
        source_locked = 6'd0;
        write_refused(16'h0000, 16'h1234);
        write_refused(16'h0001, 16'h1234);
        write_refused(16'h0003, 16'h1234);
        read_expect(16'h0000, 16'h4C30);

        // SHADOW RESET VALUES
        wait_bus_cycles(4);
        check_shadow_outputs("reset");
        check_readback("reset");

        // EVERY SHADOW REGISTER
        write_all_shadow(8'h3C);
        check_readback("first pass");
        commit_and_wait(1'b0, starts);
        check_shadow_outputs("first pass");
        write_all_shadow(8'hC5);
        check_readback("second pass");
        commit_and_wait(1'b0, starts);
        check_shadow_outputs("second pass");

        // 32-BIT SHADOW WRITE IS ATOMIC
        ratio_before = channel_ratio[32*3 +: 32];
        write_ok(16'h1200 + 16 * 3 + RATIO_BASE + 1, 16'hCAFE);
        wait_bus_cycles(3);
        check(channel_ratio[32*3 +: 32] === ratio_before, "ratio unchanged after high half");
        write_ok(16'h1200 + 16 * 3 + RATIO_BASE, 16'hF00D);
        check(channel_ratio[32*3 +: 32] === ratio_before, "ratio waits for the commit");
        model[16'h1200 + 16 * 3 + RATIO_BASE + 1] = 16'hCAFE;
        model[16'h1200 + 16 * 3 + RATIO_BASE] = 16'hF00D;
        commit_and_wait(1'b0, starts);
        check(channel_ratio[32*3 +: 32] === 32'hCAFEF00D, "ratio loaded whole by the commit");
        write_ok(16'h4006, 16'hC0A8);
        check(shadow_eth_destination_ip[31:16] === model[16'h4006], "IP unchanged after high half");
        write_ok(16'h4007, 16'h0A01);
        check(shadow_eth_destination_ip === 32'hC0A80A01, "IP written by the low half");
        model[16'h4006] = 16'hC0A8;
        model[16'h4007] = 16'h0A01;
        read_expect(16'h4007, 16'h0A01);
        read_expect(16'h4006, 16'hC0A8);
        read_expect(16'h1200 + 16 * 3 + RATIO_BASE, 16'hF00D);
        read_expect(16'h1200 + 16 * 3 + RATIO_BASE + 1, 16'hCAFE);

        // UNMAPPED ADDRESSES
        read_refused(16'h0015);
        read_refused(16'h00FF);
        read_refused(16'h0109);
        read_refused(16'h010F);
        read_refused(16'h0100 + 16 * SOURCES);
        read_refused(16'h0200);
        read_refused(16'h1010);
        read_refused(16'h1100 + 2 * CONDITIONS);
        read_refused(16'h1200 + 2 * ENABLE_WORDS + 1);
        if (RATIO_BASE + 2 < 16)
            read_refused(16'h1200 + RATIO_BASE + 2);
        read_refused(16'h1200 + 16 * CHANNELS);
        read_refused(16'h2000 + 2 * RATES);
        read_refused(16'h2FFF);
        read_refused(16'h3004);
        read_refused(16'h400E);
        read_refused(16'h5000);
        read_refused(16'hFFFF);
        write_refused(16'h0015, 16'h1111);
        write_refused(16'h1010, 16'h1111);
        write_refused(16'h1100 + 2 * CONDITIONS, 16'h1111);
        write_refused(16'h1200 + 16 * CHANNELS, 16'h1111);
        write_refused(16'h400F, 16'h1111);
        check_shadow_outputs("after unmapped writes");

        // CORE STATUS WORDS
        for (index = 0; index < STATUS_WORDS; index = index + 1)
            read_expect(status_address(index), {8'h50, index[7:0]});
        load_status_words(8'hA7);
        for (index = 0; index < STATUS_WORDS; index = index + 1)
            read_expect(status_address(index), {8'hA7, index[7:0]});
        read_expect(16'h0007, 16'h0000);
        read_expect(16'h0005, orbit_at_apply[15:0]);
        read_expect(16'h0006, orbit_at_apply[31:16]);

        // READ-ONLY CORE REGISTERS
        strobes_before = window_strobes;
        write_refused(16'h0005, 16'h1);
        write_refused(16'h0006, 16'h1);
        write_refused(16'h0007, 16'h1);
        write_refused(16'h0009, 16'h1);
        write_refused(16'h000A, 16'h1);
        write_refused(16'h0010, 16'h1);
        write_refused(16'h0012, 16'h1);
        write_refused(16'h0102, 16'h1);
        write_refused(16'h0108 + 16 * (SOURCES - 1), 16'h1);
        write_refused(16'h2000, 16'h1);
        write_refused(16'h2001 + 2 * (RATES - 1), 16'h1);
        check(window_strobes == strobes_before, "refused writes reach no window");

        // RATE AND 32-BIT READ LATCH
        for (index = 0; index < RATES; index = index + 1) begin
            read_expect(16'h2000 + 2 * index, 16'h1000 + index);
            read_expect(16'h2001 + 2 * index, 16'h2000 + index);
        end
        read_expect(16'h2000 + 2 * 5, 16'h1005);
        rate_high[5] = 16'hBEEF;
        rate_low[5] = 16'hFACE;
        read_expect(16'h2001 + 2 * 5, 16'h2005);
        read_expect(16'h2000 + 2 * 5, 16'hFACE);
        read_expect(16'h2001 + 2 * 5, 16'hBEEF);

        // ORBIT IS READ ATOMICALLY
        for (index = 0; index < 3; index = index + 1) begin
            read_value(16'h0009, low_value);
            wait_bus_cycles(3000);
            read_value(16'h000A, high_value);
            check(high_value == 16'd0, "ORBIT high half");
        end
        read_value(16'h0009, low_value);
        orbit_seen = orbit;
        check(low_value == orbit_seen[15:0] || low_value + 16'd1 == orbit_seen[15:0],
              "ORBIT low half follows the counter");

        // MEM WINDOW
        write_ok(16'h3001, 16'h0015);
        write_ok(16'h3002, 16'h7123);
        read_expect(16'h3001, 16'h0015);
        read_expect(16'h3002, 16'h7123);
        check(memory_register[1] === 16'h0015 && memory_register[2] === 16'h7123, "MEM registers written");

        // CONTROL PULSES
        fork
            write_ok(16'h0002, 16'h0004);
            begin
                @(posedge clear_counters);
                check(!clear_status, "clear_counters alone");
            end
        join
        fork
            write_ok(16'h0002, 16'h0008);
            @(posedge clear_status);
        join
        fork
            write_ok(16'h0002, 16'h0001);
            begin
                @(posedge control_core_reset);
                #1 check(control_core_reset, "core_reset pulse starts on a bus edge");
                @(posedge bus_clk);
                #1 check(!control_core_reset, "core_reset pulse lasts one bus cycle");
            end
        join
        $display("local, shadow and core register tests done at %0t", $time);

        // COMMIT MID-ORBIT
        write_ok(16'h0008, 16'd100);
        model[16'h0008] = 16'd100;
        wait_for_bunch(12'd1000);
        commit_and_wait(1'b0, starts);
        check(starts == 0, "commit applied at the first BC 0 after the request");
        check(!prescaler_at_apply, "no prescaler reset requested");
        read_expect(16'h0005, orbit_at_apply[15:0]);
        read_expect(16'h0006, orbit_at_apply[31:16]);
        wait_for_bunch(12'd3000);
        commit_and_wait(1'b1, starts);
        check(starts == 0, "late-orbit commit applied at the next BC 0");
        check(prescaler_at_apply, "prescaler reset delivered with the commit");
        read_expect(16'h0005, orbit_at_apply[15:0]);

        // WRITES WHILE PENDING
        wait_for_bunch(12'd10);
        write_ok(16'h0004, 16'h0001);
        read_commit(1'b1);
        read_value(16'h0003, value);
        check(value[6], "STATUS shows commit pending");
        write_refused(16'h0008, 16'h0123);
        write_refused(16'h1100, 16'h0123);
        write_refused(16'h1200 + RATIO_BASE + 1, 16'h0123);
        write_refused(16'h4000, 16'h0123);
        write_refused(16'h0004, 16'h0001);
        read_expect(16'h0008, model[16'h0008]);
        read_expect(16'h1100, model[16'h1100] & named_bits(16'h1100));
        write_ok(16'h3002, 16'h0042);
        write_ok(16'h0002, 16'h0000);
        applies_before = apply_count;
        while (apply_count == applies_before)
            @(posedge clk_core);
        wait_bus_cycles(6);
        read_commit(1'b0);
        check_shadow_outputs("after refused writes");

        // COMMIT REQUESTS SWEPT ACROSS THE ORBIT BOUNDARY
        for (offset = 0; offset < 24; offset = offset + 1) begin
            wait_for_bunch(12'd3560 - offset[11:0] / 3);
            repeat (offset % 3) @(posedge clk_core);
            commit_and_wait(1'b0, starts);
            check(starts == 0 || starts == 1, "boundary commit within two orbits");
            read_expect(16'h0005, orbit_at_apply[15:0]);
        end
        $display("commit tests done at %0t", $time);

        // CORE IN RESET
        // The commit requested here is still pending when the reset begins.
        wait_for_bunch(12'd10);
        write_ok(16'h0004, 16'h0003);
        @(posedge clk_core);
        #1 reset_core = 1'b1;
        wait_bus_cycles(4);
        read_value(16'h0003, value);
        check(value[1] == 1'b0, "STATUS shows core in reset");
        strobes_before = window_strobes;
        read_refused(16'h0009);
        read_refused(16'h000A);
        read_refused(16'h0007);
        read_refused(16'h0102);
        read_refused(16'h2000);
        read_refused(16'h3003);
        write_refused(16'h3002, 16'h5555);
        check(window_strobes == strobes_before, "no window access while the core is in reset");
        write_refused(16'h000B, 16'h0777);
        read_expect(16'h000B, model[16'h000B]);
        write_ok(16'h0002, 16'h0002);

        // COMMIT HELD ACROSS A CORE RESET
        applies_before = apply_count;
        write_refused(16'h0004, 16'h0003);
        wait_bus_cycles(200);
        read_commit(1'b1);
        check(apply_count == applies_before, "no commit applied in reset");
        // Core access in the first bus cycle after the core leaves reset
        @(posedge bus_clk);
        #1 reset_core = 1'b0;
        bus_transfer(1'b0, 16'h0009, 16'd0);
        check(!last_error, "ORBIT read in the first cycle after core reset");
        while (apply_count == applies_before)
            @(posedge clk_core);
        check(orbit_at_apply == 32'd0 && prescaler_at_apply, "held commit applied in orbit 0");
        wait_bus_cycles(6);
        read_commit(1'b0);
        read_expect(16'h0005, 16'h0000);

        // CORE RESET IN MID-TRANSFER
        strobes_before = window_strobes;
        fork
            write_refused(16'h3002, 16'h6666);
            begin
                @(dut.port.request_toggle);
                #1 reset_core = 1'b1;
            end
        join
        check(window_strobes == strobes_before, "no window write after reset in mid-transfer");
        release_core_reset();
        wait_core_available();
        fork
            read_refused(16'h0009);
            begin
                @(dut.port.request_toggle);
                #20 reset_core = 1'b1;
            end
        join
        release_core_reset();
        wait_core_available();
        fork
            read_refused(16'h2002);
            begin
                @(posedge window_strobe);
                #1 reset_core = 1'b1;
            end
        join
        release_core_reset();
        wait_core_available();
        read_expect(16'h3002, 16'h0042);

        // CORE CLOCK LOST IN MID-TRANSFER
        fork
            read_refused(16'h0009);
            begin
                @(dut.port.request_toggle);
                @(negedge core_oscillator);
                core_clock_enable = 1'b0;
                #5 pll_locked = 1'b0;
                reset_core = 1'b1;
            end
        join
        read_refused(16'h0009);
        read_value(16'h0003, value);
        check(value[1:0] == 2'b00, "STATUS shows PLL unlocked");
        #2000;
        core_clock_enable = 1'b1;
        pll_locked = 1'b1;
        wait_bus_cycles(20);
        release_core_reset();
        wait_core_available();
        read_expect(16'h0010, {8'hA7, 8'd0});

        // BUS RESET IN MID-TRANSFER
        fork
            begin
                @(posedge bus_clk);
                #2;
                host_cs_n = 1'b0;
                host_ale = 1'b1;
                host_ad = 16'h0009;
                host_drive = 1'b1;
                @(posedge bus_clk);
                #2;
                host_ale = 1'b0;
                host_drive = 1'b0;
                @(dut.port.request_toggle);
                #1 bus_reset_n = 1'b0;
                wait_bus_cycles(3);
                #2 host_cs_n = 1'b1;
                bus_reset_n = 1'b1;
            end
        join
        read_expect(16'h0000, 16'h4C30);
        read_expect(16'h0011, {8'hA7, 8'd1});
        check_readback("after bus reset");
        $display("reset tests done at %0t", $time);

        // BUNCH COUNTER THROUGH THE BUS
        wait_commit_idle();
        write_ok(16'h0008, 16'd200);
        model[16'h0008] = 16'd200;
        commit_and_wait(1'b0, starts);
        read_value(16'h0003, value);
        check(value[2] == 1'b0, "counter not adopted before a BCR");
        wait_for_bunch(12'd500);
        bcr_single = 1'b1;
        wait_for_bunch(12'd201);
        offset = master_bunch;
        check(bunch_count_adopted && orbit == 32'd0, "first BCR adopted with preset 200");
        read_value(16'h0003, value);
        check(value[2] == 1'b1 && value[4] == 1'b0, "STATUS adopted without error");
        wait_for_bunch(12'd300);
        check(master_bunch == (offset + 99) % 3564, $sformatf("counter follows the grid: %0d after %0d", master_bunch, offset));
        bcr_single = 1'b1;
        wait_for_bunch(12'd310);
        read_expect(16'h0007, 16'd1);
        read_value(16'h0003, value);
        check(value[4] == 1'b1, "late BCR flags bcr_error");
        write_ok(16'h0002, 16'h0008);
        wait_bus_cycles(4);
        read_value(16'h0003, value);
        check(value[4] == 1'b0, "clear_status clears bcr_error");
        read_expect(16'h0007, 16'd1);
        write_ok(16'h0002, 16'h0004);
        wait_bus_cycles(4);
        read_expect(16'h0007, 16'd0);
        write_ok(16'h0002, 16'h0002);
        wait_for_bunch(12'd700);
        bcr_single = 1'b1;
        wait_for_bunch(12'd202);
        read_expect(16'h0007, 16'd0);
        read_expect(16'h0009, 16'd0);
        read_expect(16'h000A, 16'd0);
        check(bunch_count_adopted, "re-armed BCR adopted without error");
        $display("bunch counter tests done at %0t", $time);

        // PENDING THROUGH THE SETTLE WINDOW
        wait_for_bunch(12'd3000);
        request_until_apply(16'h0001, apply_start);
        wait_transfer_slot(apply_start + 9 * CROSSING);
        read_commit(1'b1);
        check_decided(apply_start + 9 * CROSSING, "COMMIT read 9 crossings after the apply");

        wait_for_bunch(12'd3000);
        request_until_apply(16'h0001, apply_start);
        wait_transfer_slot(apply_start + 9 * CROSSING);
        write_refused(16'h000B, 16'h0123);
        check_decided(apply_start + 9 * CROSSING, "shadow write 9 crossings after the apply");

        wait_for_bunch(12'd3000);
        request_until_apply(16'h0001, apply_start);
        wait_transfer_slot(apply_start + 12 * CROSSING);
        read_commit(1'b0);
        check_decided(apply_start + 12 * CROSSING, "COMMIT read 12 crossings after the apply");

        wait_for_bunch(12'd3000);
        request_until_apply(16'h0001, apply_start);
        wait_transfer_slot(apply_start + 12 * CROSSING);
        write_ok(16'h000B, 16'h0456);
        model[16'h000B] = 16'h0456;
        // The write ends only after its staging word is written, six bus cycles after the decision
        check_decided(apply_start + 12 * CROSSING + 6 * BUS_PERIOD, "shadow write 12 crossings after the apply");
        read_expect(16'h000B, 16'h0456);
        check_shadow_outputs("after the settle window");

        // ORBIT START INSIDE THE SETTLE WINDOW
        // The BCR is driven after local BC 1, so the re-armed counter adopts it
        // at BC 2. Preset 3563 wraps the count at once, and a second orbit start
        // follows the apply by 9 ticks.
        write_ok(16'h0008, 16'd3563);
        model[16'h0008] = 16'd3563;
        wait_for_bunch(12'd3000);
        write_ok(16'h0002, 16'h0002);
        applies_before = apply_count;
        resets_before = prescaler_resets;
        starts_before = orbit_starts;
        request_until_apply(16'h0003, apply_start);
        wait_for_bunch(12'd1);
        bcr_single = 1'b1;
        first_orbit = orbit_at_apply;
        @(posedge orbit_start);
        check($realtime - apply_start < 25 * CORE_PERIOD, "second orbit start inside the settle window");
        repeat (40) @(posedge clk_core);
        check(orbit_starts == starts_before + 2 && orbit == 32'd1 && first_orbit != 32'd1,
              $sformatf("BCR re-numbered orbit %0d to %0d", first_orbit, orbit));
        check(apply_count == applies_before + 1, "one commit_apply for one request");
        check(prescaler_resets == resets_before + 1, "one commit_prescaler_reset for one request");
        wait_bus_cycles(10);
        read_commit(1'b0);
        read_expect(16'h0005, first_orbit[15:0]);
        read_expect(16'h0006, first_orbit[31:16]);
        read_expect(16'h0007, 16'd0);
        check_shadow_outputs("after the re-numbered orbit");

        // CORE RESET INSIDE THE SETTLE WINDOW
        // The COMMIT read starts before the reset, so it is decided about four
        // bus cycles after the reset begins.
        wait_for_bunch(12'd3000);
        request_until_apply(16'h0001, apply_start);
        fork
            begin
                repeat (6) @(posedge clk_core);
                #1 reset_core = 1'b1;
                reset_start = $realtime;
            end
            begin
                wait_transfer_slot(apply_start + 2 * CROSSING + 4.5 * BUS_PERIOD);
                read_commit(1'b1);
            end
        join
        check(decided_at > reset_start && decided_at - reset_start <= 4.5 * BUS_PERIOD,
              $sformatf("COMMIT read %0t after the reset", decided_at - reset_start));
        write_refused(16'h000B, 16'h0789);
        read_expect(16'h000B, model[16'h000B]);

        // The core had not served the apply, so the reload completes the commit at crossing
        // OWED_RELOAD, 354 with 80 conditions and 32 channels
        applies_before = apply_count;
        resets_before = prescaler_resets;
        release_core_reset();
        reset_start = $realtime;
        while (apply_count == applies_before)
            @(posedge clk_core);
        check(prescaler_resets == resets_before + 1 && orbit_at_apply == 32'd0,
              "reload with a prescaler reset after the core reset");
        check($realtime - reset_start > (OWED_RELOAD - 1) * CROSSING
              && $realtime - reset_start < (OWED_RELOAD + 2) * CROSSING,
              $sformatf("owed commit applied %0t after the release", $realtime - reset_start));
        wait_core_available();
        read_commit(1'b0);
        read_expect(16'h0005, 16'h0000);
        check_shadow_outputs("after a core reset in the settle window");
        $display("settle window tests done at %0t", $time);

        // UNCOMMITTED WRITES STAY OUT OF THE RELOAD
        wait_commit_idle();
        value = model[16'h1101];
        write_ok(16'h1101, value ^ 16'h0F0F);
        @(posedge clk_core);
        #1 reset_core = 1'b1;
        wait_bus_cycles(10);
        release_core_reset();
        wait_core_available();
        wait_commit_idle();
        check(condition_threshold[15:0] === value, "reload takes the committed threshold");
        read_expect(16'h1101, value ^ 16'h0F0F);
        model[16'h1101] = value ^ 16'h0F0F;
        commit_and_wait(1'b0, starts);
        check(condition_threshold[15:0] === model[16'h1101], "the next commit takes the staged threshold");

        // A RATIO WRITE CUT BY A BUS RESET FINISHES BOTH WORDS
        write_ok(16'h1200 + 16 * 5 + RATIO_BASE + 1, 16'h1357);
        @(posedge bus_clk);
        #2;
        host_cs_n = 1'b0;
        host_ale = 1'b1;
        host_ad = 16'h1200 + 16 * 5 + RATIO_BASE;
        host_drive = 1'b1;
        @(posedge bus_clk);
        #2;
        host_ale = 1'b0;
        host_we_n = 1'b0;
        host_ad = 16'h9BDF;
        @(posedge dut.settings.busy);
        #1 bus_reset_n = 1'b0;
        wait_bus_cycles(3);
        #2 host_cs_n = 1'b1;
        host_drive = 1'b0;
        host_we_n = 1'b1;
        bus_reset_n = 1'b1;
        wait_bus_cycles(4);
        model[16'h1200 + 16 * 5 + RATIO_BASE + 1] = 16'h1357;
        model[16'h1200 + 16 * 5 + RATIO_BASE] = 16'h9BDF;
        read_expect(16'h1200 + 16 * 5 + RATIO_BASE, 16'h9BDF);
        read_expect(16'h1200 + 16 * 5 + RATIO_BASE + 1, 16'h1357);
        commit_and_wait(1'b0, starts);
        check(channel_ratio[32*5 +: 32] === 32'h13579BDF, "cut ratio write committed whole");
        check_shadow_outputs("after the cut ratio write");

        // The sweeps below check timing, which the width of the settings does not change, so the
        // variant with 88 conditions leaves them out to keep the unit run short.
        if (CONDITIONS == 80) begin : sweeps

        // CORE RESET AT EACH TICK OF AN APPLY
        // A reset up to the tick before edge A + 20 leaves the commit owed, and the reload then
        // copies the staging image first and applies at crossing 354 instead of 178. The release
        // here falls at any tick phase, so the apply can come up to two ticks later than after a
        // release at phase 0, and the monitor counts it one tick late.
        for (offset = 0; offset < 25; offset = offset + 1) begin
            wait_commit_idle();
            write_ok(16'h000B, {4'd0, offset[11:0]});
            model[16'h000B] = {4'd0, offset[11:0]};
            wait_for_bunch(12'd3000);
            request_until_apply(16'h0001, apply_start);
            repeat (offset) @(posedge clk_core);
            #1 reset_core = 1'b1;
            wait_bus_cycles(10);
            applies_before = apply_count;
            release_core_reset();
            reset_start = $realtime;
            while (apply_count == applies_before)
                @(posedge clk_core);
            if (offset < 20)
                check($realtime - reset_start > (OWED_RELOAD - 1) * CROSSING
                      && $realtime - reset_start < (OWED_RELOAD + 2) * CROSSING,
                      $sformatf("reset %0d ticks into the apply leaves the commit owed, reload %0t after the release",
                                offset, $realtime - reset_start));
            else
                check($realtime - reset_start > (RELOAD - 1) * CROSSING
                      && $realtime - reset_start < (RELOAD + 2) * CROSSING,
                      $sformatf("reset %0d ticks into the apply finds the commit served, reload %0t after the release",
                                offset, $realtime - reset_start));
            check(shadow_label_offset === offset[11:0], "LABEL_OFFSET sampled by the reload");
        end
        wait_commit_idle();

        // BUS RESET AT EACH CYCLE OF A RATIO WRITE
        // The write is either complete or absent, and the two halves always belong together.
        for (offset = 0; offset < 14; offset = offset + 1) begin
            write_ok(16'h1200 + 16 * 6 + RATIO_BASE + 1, 16'hA000 + offset[15:0]);
            @(posedge bus_clk);
            #2;
            host_cs_n = 1'b0;
            host_ale = 1'b1;
            host_ad = 16'h1200 + 16 * 6 + RATIO_BASE;
            host_drive = 1'b1;
            @(posedge bus_clk);
            #2;
            host_ale = 1'b0;
            host_we_n = 1'b0;
            host_ad = 16'h5000 + offset[15:0];
            repeat (offset) @(posedge bus_clk);
            #1 bus_reset_n = 1'b0;
            wait_bus_cycles(3);
            #2 host_cs_n = 1'b1;
            host_drive = 1'b0;
            host_we_n = 1'b1;
            bus_reset_n = 1'b1;
            wait_bus_cycles(20);
            read_value(16'h1200 + 16 * 6 + RATIO_BASE, low_value);
            read_value(16'h1200 + 16 * 6 + RATIO_BASE + 1, high_value);
            if (low_value == 16'h5000 + offset[15:0]) begin
                check(high_value == 16'hA000 + offset[15:0],
                      $sformatf("bus reset %0d cycles into a ratio write left half a ratio", offset));
                model[16'h1200 + 16 * 6 + RATIO_BASE] = low_value;
                model[16'h1200 + 16 * 6 + RATIO_BASE + 1] = high_value;
            end else begin
                check(low_value == model[16'h1200 + 16 * 6 + RATIO_BASE]
                      && high_value == model[16'h1200 + 16 * 6 + RATIO_BASE + 1],
                      $sformatf("bus reset %0d cycles into a ratio write changed the ratio", offset));
            end
        end
        check(model[16'h1200 + 16 * 6 + RATIO_BASE][15:12] == 4'h5, "some cut ratio writes completed");
        commit_and_wait(1'b0, starts);
        check_shadow_outputs("after the cut ratio writes");

        end

        $display("longest transfer %0d bus cycles over %0d transfers", longest_transfer, transfers);
        $display("control_block_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #300_000_000;
        $display("control_block_tb: timeout");
        $display("control_block_tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
