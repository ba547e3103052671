// Self-checking testbench of the memory domain with stand-ins for the derandomizer and packet FIFO.
`timescale 1ps/1ps
module memory_domain_tb;

    localparam PERIOD      = 8333;
    parameter  INIT_CYCLES = 24000;
    localparam RING        = 1 << 20;
    localparam SDRAM_HIGH  = 1047552;
    localparam SDRAM_LOW   = 983040;

    // CLOCK, RUN ENABLE AND RESETS
    reg clk_mem = 1'b0;
    always #(PERIOD / 2) clk_mem = !clk_mem;

    reg  mem_locked = 1'b0;
    wire mem_run;
    wire reset_mem = !mem_run;
    wire mem_pin_reset = !mem_locked;
    reg  core_reset_mem = 1'b0;
    reg  restart = 1'b0;

    synchronizer lock_sync (.clk(clk_mem), .async_in(mem_locked), .sync_out(mem_run));

    reg  [31:0]  throttle_setting = {16'd16, 16'd32};
    wire [245:0] readout_settings = {214'd0, throttle_setting};

    // DESIGN
    wire [7:0]   derandomizer_level;
    wire [1:0]   derandomizer_read_row;
    reg  [191:0] derandomizer_read_data = 192'd0;
    wire         derandomizer_fetched;
    wire         derandomizer_release;
    reg  [6:0]   packet_fifo_space = 7'd0;
    wire         packet_fifo_write;
    wire [3:0]   packet_fifo_beat;
    wire [31:0]  packet_fifo_data;
    wire         packet_fifo_commit;
    wire         throttle_out;
    wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]   sdram_ba;
    wire [12:0]  sdram_a;
    wire [3:0]   sdram_dqm;
    wire [31:0]  sdram_dq;
    wire         sdram_ready;
    wire         throttle_level;

    memory_domain #(
        .SDRAM_INIT_CYCLES (INIT_CYCLES)
    ) dut (
        .clk_mem                (clk_mem),
        .mem_run                (mem_run),
        .reset_mem              (reset_mem),
        .mem_pin_reset          (mem_pin_reset),
        .core_reset_mem         (core_reset_mem),
        .derandomizer_level     (derandomizer_level),
        .derandomizer_read_row  (derandomizer_read_row),
        .derandomizer_read_data (derandomizer_read_data),
        .derandomizer_fetched   (derandomizer_fetched),
        .derandomizer_release   (derandomizer_release),
        .packet_fifo_space      (packet_fifo_space),
        .packet_fifo_write      (packet_fifo_write),
        .packet_fifo_beat       (packet_fifo_beat),
        .packet_fifo_data       (packet_fifo_data),
        .packet_fifo_commit     (packet_fifo_commit),
        .readout_settings       (readout_settings),
        .throttle_out           (throttle_out),
        .sdram_clk              (sdram_clk),
        .sdram_cke              (sdram_cke),
        .sdram_cs_n             (sdram_cs_n),
        .sdram_ras_n            (sdram_ras_n),
        .sdram_cas_n            (sdram_cas_n),
        .sdram_we_n             (sdram_we_n),
        .sdram_ba               (sdram_ba),
        .sdram_a                (sdram_a),
        .sdram_dqm              (sdram_dqm),
        .sdram_dq               (sdram_dq),
        .sdram_ready            (sdram_ready),
        .throttle_level         (throttle_level)
    );

    // SDRAM MODEL
    // SDRAM_MODEL_TB selects the model of the top-level testbench instead of the array here.
    // It starts again by itself when sdram_cke falls and checks the write data itself.
    wire        model_ready;
    wire        model_driving;
    wire        model_write_beat;
    wire [31:0] model_errors;

`ifdef SDRAM_MODEL_TB
    tb_sdram #(
        .INIT_CYCLES (INIT_CYCLES)
    ) model (
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    assign model_ready      = model.init_state == 4;
    assign model_driving    = model.dq_enable != 4'h0;
    assign model_write_beat = 1'b0;
    assign model_errors     = 32'(model.failed);
`else
    sdram_array #(
        .INIT_CYCLES (INIT_CYCLES)
    ) model (
        .restart     (restart),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    assign model_ready      = model.mode_loaded;
    assign model_driving    = model.driving;
    assign model_write_beat = model.write_beat_edge;
    assign model_errors     = 32'(model.errors);
`endif

    // CHECK COUNTS
    longint checks = 0;
    int     errors = 0;
    longint cycle = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= 30)
            $display("ERROR at cycle %0d: %s", cycle, text);
    endfunction

    function automatic void check(input bit condition, input string text);
        checks++;
        if (!condition)
            fail(text);
    endfunction

    always @(posedge clk_mem)
        cycle <= cycle + 1;

    // FRAME CONTENTS
    function automatic [15:0] frame_word(input longint number, input int word);
        logic [31:0] mix;
        if (word == 0)
            return number[15:0];
        if (word == 1)
            return number[31:16];
        mix = number[31:0] * 32'h9E3779B1 + word * 32'h85EBCA77;
        return mix[31:16] ^ mix[15:0];
    endfunction

    function automatic [191:0] frame_row(input longint number, input int row);
        logic [191:0] value = 192'd0;
        for (int i = 0; i < 12; i++)
            if (12 * row + i < 32)
                value[191 - 16 * i -: 16] = frame_word(number, 12 * row + i);
        return value;
    endfunction

    // DERANDOMIZER STAND-IN
    // The level reaches the memory domain three cycles after a commit or a release, the
    // slowest the frame mover allows, and a row is read in two cycles.
    longint produced = 0;
    longint released = 0;
    longint fetched = 0;
    longint owed = 0;
    longint produced_seen [3];
    reg [7:0] level_stage = 8'd0;
    reg [7:0] level_seen = 8'd0;
    reg [1:0] row_sampled = 2'd0;
    int       build_gap = 0;
    int       max_level = 0;

    assign derandomizer_level = level_seen;

    initial
        for (int i = 0; i < 3; i++)
            produced_seen[i] = 0;

    // ACCEPTS
    // Bursts of 16 accepts one crossing apart, one burst every 1,920 cycles, which is the
    // average of 1 MHz. The full mode keeps the derandomizer supplied at any rate.
    int accept_mode = 0;    // 0 off, 1 bursts, 2 full, 3 at most 4 frames waiting
    int burst_timer = 0;
    int burst_left = 0;
    int accept_gap = 0;

    always @(posedge clk_mem) begin
        // The stand-in fetches ahead of the release and falls back to it while the run enable
        // is low, as the derandomizer does.
        if (derandomizer_release && mem_run)
            released <= released + 1;
        if (!mem_run)
            fetched <= released;
        else if (derandomizer_fetched)
            fetched <= fetched + 1;
        if (mem_run) begin
            row_sampled <= derandomizer_read_row;
            derandomizer_read_data <= frame_row(fetched, int'(row_sampled));
            level_stage <= 8'(produced_seen[2] - fetched - longint'(derandomizer_fetched));
            level_seen <= level_stage;
        end
        produced_seen[0] <= produced;
        produced_seen[1] <= produced_seen[0];
        produced_seen[2] <= produced_seen[1];
        if (int'(level_seen) > max_level)
            max_level = level_seen;

        // accepts join the owed count
        if (accept_mode == 2 && owed < 4) begin
            owed = owed + 4;
        end else if (accept_mode == 3) begin
            if (produced + owed - released < 4)
                owed = owed + 1;
        end else if (accept_mode == 1) begin
            burst_timer = burst_timer == 1919 ? 0 : burst_timer + 1;
            if (burst_timer == 0)
                burst_left = 16;
            accept_gap = accept_gap == 0 ? 0 : accept_gap - 1;
            if (burst_left > 0 && accept_gap == 0) begin
                owed = owed + 1;
                burst_left = burst_left - 1;
                accept_gap = 2;
            end
        end

        // the builder takes one owed accept per crossing while there is room
        build_gap = build_gap == 0 ? 0 : build_gap - 1;
        if (owed > 0 && build_gap == 0 && produced - released < 128) begin
            produced <= produced + 1;
            owed = owed - 1;
            build_gap = 2;
        end
    end

    // PACKET FIFO STAND-IN
    // The space shows a commit three cycles later. The drain takes one frame every
    // drain_period cycles, 66 for the 1.81 million frames per second of the link, and none
    // while paused.
    longint committed = 0;
    longint drained = 0;
    longint next_expected = 0;
    longint lost = 0;
    logic [31:0] beat_data [16];
    int     beats_taken = 0;
    int     drain_period = 66;
    int     drain_timer = 0;
    bit     drain_on = 0;
    reg [6:0] space_stage = 7'd64;

    always @(posedge clk_mem) begin
        if (reset_mem) begin
            beats_taken = 0;
        end else begin
            if (packet_fifo_write) begin
                check(int'(packet_fifo_beat) == beats_taken,
                      $sformatf("beat %0d written, %0d expected", packet_fifo_beat, beats_taken));
                check(committed - drained < 64, "beat written into a full packet FIFO");
                beat_data[packet_fifo_beat] = packet_fifo_data;
                beats_taken++;
            end
            if (packet_fifo_commit) begin
                check(beats_taken == 16, $sformatf("commit after %0d beats", beats_taken));
                check_frame(next_expected);
                next_expected++;
                committed <= committed + 1;
                beats_taken = 0;
            end
        end

        drain_timer <= drain_timer == 0 ? 0 : drain_timer - 1;
        if (drain_on && committed > drained && drain_timer == 0) begin
            drained <= drained + 1;
            drain_timer <= drain_period - 1;
        end
        space_stage <= 7'(64 - (committed - drained));
        packet_fifo_space <= space_stage;
    end

    task automatic check_frame(input longint number);
        bit whole = 1;
        for (int b = 0; b < 16; b++)
            if (beat_data[b] !== {frame_word(number, 2 * b), frame_word(number, 2 * b + 1)})
                whole = 0;
        if (!whole && errors < 3)
            for (int b = 0; b < 16; b++)
                $display("  beat %0d %h expected %h", b, beat_data[b],
                         {frame_word(number, 2 * b), frame_word(number, 2 * b + 1)});
        check(whole, $sformatf("frame %0d arrived as %h %h ..., expected %h", number,
                               beat_data[0], beat_data[1],
                               {frame_word(number, 0), frame_word(number, 1)}));
    endtask

    // SCHEDULE OF ONE WRITE AND ONE READ FRAME
    // Cycles count from the one in which ACTIVE is in the command register, three cycles
    // before it reaches the pins.
    longint schedule_origin = -1;
    bit     schedule_write = 0;
    bit     write_shown = 0;
    bit     read_shown = 0;
    longint data_first = -1;
    longint data_last = -1;
    string  schedule_text = "";

    function automatic string pin_command(input logic [3:0] command, input bit auto_precharge);
        case (command)
            4'b0011: return "ACTIVE";
            4'b0100: return auto_precharge ? "WRITE+AP" : "WRITE";
            4'b0101: return auto_precharge ? "READ+AP" : "READ";
            4'b0001: return "REFRESH";
            default: return "";
        endcase
    endfunction

    always @(posedge sdram_clk) begin : schedule_pins
        logic [3:0] command;
        #1;
        command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
        if (schedule_origin < 0 && command == 4'b0011 && sdram_ready && mem_run &&
            (!write_shown || !read_shown)) begin
            schedule_origin = cycle - 3;
            schedule_write = 0;
            schedule_text = "";
            data_first = -1;
        end
        if (schedule_origin >= 0) begin
            if (command == 4'b0100 && cycle - schedule_origin < 12)
                schedule_write = 1;
            if (pin_command(command, sdram_a[10]) != "")
                schedule_text = {schedule_text, $sformatf(" %s@pins %0d", pin_command(command, sdram_a[10]),
                                                           cycle - schedule_origin)};
            if (model_write_beat && cycle - schedule_origin < 23) begin
                if (data_first < 0)
                    data_first = cycle - schedule_origin;
                data_last = cycle - schedule_origin;
            end
        end
    end

    always @(posedge clk_mem) begin : schedule_ports
        if (schedule_origin >= 0) begin
            if (derandomizer_read_row != 2'd0 && dut.fetch_valid &&
                (dut.fetch_beat == 4'd6 || dut.fetch_beat == 4'd12))
                schedule_text = {schedule_text, $sformatf(" row%0d %0d", derandomizer_read_row,
                                                           cycle - schedule_origin)};
            if (derandomizer_release)
                schedule_text = {schedule_text, $sformatf(" release %0d", cycle - schedule_origin)};
            if (packet_fifo_write && (packet_fifo_beat == 4'd0 || packet_fifo_beat == 4'd15))
                schedule_text = {schedule_text, $sformatf(" beat%0d %0d", packet_fifo_beat,
                                                           cycle - schedule_origin)};
            if (packet_fifo_commit)
                schedule_text = {schedule_text, $sformatf(" commit %0d", cycle - schedule_origin)};
            if (cycle - schedule_origin == 40) begin
                if (schedule_write && !write_shown) begin
                    $display("write frame:%s, data at the pins %0d to %0d", schedule_text,
                             data_first, data_last);
                    write_shown = 1;
                end else if (!schedule_write && !read_shown) begin
                    $display("read frame:%s", schedule_text);
                    read_shown = 1;
                end
                schedule_origin = -1;
            end
        end
    end

    // FRAME ADDRESSES ON THE PINS
    // Frame f of the ring is in bank f[1:0], row f[19:7], columns 16 x f[6:2] and up.
    int     open_row [4];
    longint write_columns = 0;
    longint read_columns = 0;

    always @(posedge sdram_clk) begin : address_check
        logic [3:0] command;
        longint     frame;
        int         half;

        command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
        if (command == 4'b0011)
            open_row[sdram_ba] = sdram_a;
        if (command == 4'b0100 || command == 4'b0101) begin
            frame = command[0] ? read_columns / 2 : write_columns / 2;
            half = command[0] ? read_columns % 2 : write_columns % 2;
            check(sdram_ba == frame[1:0] && open_row[sdram_ba] == frame[19:7] &&
                  sdram_a[8:0] == {frame[6:2], half[0], 3'b000} && sdram_a[10] == half[0],
                  $sformatf("frame %0d half %0d at bank %0d row %0d column %0d ap %b", frame,
                            half, sdram_ba, open_row[sdram_ba], sdram_a[8:0], sdram_a[10]));
            if (command[0])
                read_columns++;
            else
                write_columns++;
        end
    end

    // BUS CONTENTION
    always @(dut.controller.output_enable or model_driving)
        if (dut.controller.output_enable && model_driving)
            fail($sformatf("the controller and the SDRAM drive sdram_dq together (slot %0d write %b)",
                           dut.controller.slot_cycle, dut.controller.slot_write));

    always @(posedge sdram_clk) begin
        #1;
        if (model_write_beat && !mem_pin_reset)
            check(dut.controller.output_enable, "write data taken with sdram_dq not driven");
    end

    // THROTTLE REFERENCE
    // Every cause that has held for 6 cycles (2 crossings) must show on throttle_out, and the
    // throttle must be low once no cause has held for 6 cycles.
    longint ring_level = 0;
    longint max_ring_level = 0;
    bit     derandomizer_full = 0;
    bit     sdram_full = 0;
    logic [5:0] cause_history = 6'h3F;
    longint derandomizer_rises = 0;
    longint sdram_rises = 0;
    bit     cause_now;

    always @(posedge clk_mem) begin
        if (reset_mem) begin
            ring_level = 0;
            sdram_full = 0;
        end else begin
            if (derandomizer_fetched)
                ring_level++;
            if (packet_fifo_commit)
                ring_level--;
        end
        if (ring_level > max_ring_level)
            max_ring_level = ring_level;

        if (derandomizer_level >= throttle_setting[15:0]) begin
            if (!derandomizer_full) derandomizer_rises++;
            derandomizer_full = 1;
        end else if (derandomizer_level <= throttle_setting[31:16]) begin
            derandomizer_full = 0;
        end
        if (ring_level >= SDRAM_HIGH) begin
            if (!sdram_full) sdram_rises++;
            sdram_full = 1;
        end else if (ring_level <= SDRAM_LOW) begin
            sdram_full = 0;
        end

        cause_now = mem_pin_reset || reset_mem || !model_ready || core_reset_mem ||
                    derandomizer_full || sdram_full;
        cause_history <= {cause_history[4:0], cause_now};
    end

    always @(negedge clk_mem) begin
        #1;
        if (mem_pin_reset)
            check(throttle_out === 1'b1, "throttle low during a memory reset");
        if (cause_history == 6'h3F)
            check(throttle_out === 1'b1, "throttle low while a cause holds");
        if (cause_history == 6'h00 && !mem_pin_reset)
            check(throttle_out === 1'b0, "throttle high with no cause");
        check(throttle_level === throttle_out, "throttle_level differs from throttle_out");
        if (mem_run)
            check(ring_level <= RING, "SDRAM ring above 2^20 frames");
    end

    // STEPS
    task automatic wait_cycles(input longint count);
        repeat (count) @(posedge clk_mem);
    endtask

    task automatic wait_ready;
        wait (sdram_ready === 1'b1);
        wait_cycles(10);
    endtask

    task automatic wait_empty(input longint limit);
        longint start = cycle;
        while ((owed > 0 || produced != released || ring_level != 0 || committed != drained) &&
               cycle - start < limit)
            wait_cycles(100);
        check(owed == 0 && produced == released && ring_level == 0 && committed == drained,
              $sformatf("not drained: owed %0d produced %0d released %0d ring %0d committed %0d drained %0d",
                        owed, produced, released, ring_level, committed, drained));
    endtask

    // A memory reset loses the frames in the ring, and the next frame to arrive is the first
    // one that the derandomizer still holds.
    task automatic memory_reset(input int length);
        @(posedge clk_mem);
        #1000;
        mem_locked = 1'b0;
        restart = 1'b1;
        wait_cycles(length);
        @(negedge clk_mem);
        check(sdram_clk === 1'b0, "sdram_clk running during a memory reset");
        check(sdram_cke === 1'b0, "sdram_cke high during a memory reset");
        check({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 4'hF,
              "command not DESELECT during a memory reset");
        check(sdram_dqm === 4'hF, "byte masks low during a memory reset");
        check(!dut.controller.output_enable, "sdram_dq driven during a memory reset");
        lost += released - next_expected;
        $display("memory reset at cycle %0d, %0d frames lost from the ring", cycle,
                 released - next_expected);
        next_expected = released;
        write_columns = 0;
        read_columns = 0;
        mem_locked = 1'b1;
        restart = 1'b0;
    endtask

    longint start_cycle;
    longint start_count;
    real    write_rate;
    real    read_rate;

    // A pause fills the packet FIFO and then the ring, and the drain empties them again.
    task automatic pause_and_drain;
        drain_on = 0;
        wait_cycles(200000);
        $display("pause: ring level %0d, packet FIFO %0d frames", ring_level, committed - drained);
        check(committed - drained == 64, "packet FIFO not full during the pause");
        check(ring_level > 1000, "ring not filling during the pause");
        drain_on = 1;
        start_cycle = cycle;
        wait (ring_level == 0);
        $display("ring drained in %0d cycles", cycle - start_cycle);
    endtask

    // The settings change while the core is in reset, so the throttle is high meanwhile.
    task automatic derandomizer_watermark;
        core_reset_mem = 1'b1;
        wait_cycles(20);
        throttle_setting = {16'd4, 16'd8};
        wait_cycles(20);
        core_reset_mem = 1'b0;
        wait_cycles(40000);
        check(derandomizer_rises > 0, "derandomizer watermark never reached");
        core_reset_mem = 1'b1;
        wait_cycles(20);
        throttle_setting = {16'd16, 16'd32};
        wait_cycles(20);
        core_reset_mem = 1'b0;
    endtask

    // Writes alone run with frames always waiting and the packet FIFO full, and reads alone
    // with the derandomizer empty and the packet FIFO drained at once.
    task automatic measure_rates;
        drain_on = 0;
        accept_mode = 2;
        wait_cycles(1000);
        start_cycle = cycle;
        start_count = released;
        wait_cycles(240000);
        write_rate = real'(released - start_count) / (real'(cycle - start_cycle) / 120.0e6);
        accept_mode = 0;

        wait (owed == 0 && produced == released);
        drain_period = 1;
        drain_on = 1;
        wait_cycles(1000);
        start_cycle = cycle;
        start_count = committed;
        wait_cycles(120000);
        read_rate = real'(committed - start_count) / (real'(cycle - start_cycle) / 120.0e6);
        $display("write rate %.3f million frames/s, read rate %.3f million frames/s",
                 write_rate / 1.0e6, read_rate / 1.0e6);
        check(write_rate > 5.1e6 && read_rate > 5.1e6, "SDRAM below 5.1 million frames per second");
        wait_empty(2000000);
        drain_period = 66;
    endtask

    // The derandomizer holds at most 4 frames, far below THROTTLE_HIGH, so the SDRAM level
    // is the only cause of the throttle.
    task automatic fill_ring;
        drain_on = 0;
        accept_mode = 3;
        wait (ring_level == RING);
        $display("ring full at cycle %0d", cycle);
        wait_cycles(20000);
        check(ring_level == RING, "ring moved past 2^20 frames");
        check(produced - released == 4, "derandomizer not holding its frames behind a full ring");
        check(sdram_rises > 0, "SDRAM watermark never reached");
        check(throttle_out === 1'b1 && !derandomizer_full, "throttle low with the ring full");
        accept_mode = 0;
        drain_period = 1;
        drain_on = 1;
        wait (ring_level == SDRAM_LOW);
        wait_cycles(20);
        check(throttle_out === 1'b0, "throttle still high below the SDRAM watermark");
        wait_empty(30000000);
    endtask

    // The quick run is for four-state simulation, which is too slow for the rest.
    initial begin
        bit full_ring;
        bit quick;
        full_ring = $test$plusargs("full_ring");
        quick = $test$plusargs("quick");

        // POWER-UP
        wait_cycles(20);
        @(negedge clk_mem);
        mem_locked = 1'b1;
        wait_cycles(100);
        check(throttle_out === 1'b1, "throttle low during initialization");
        wait_ready;
        $display("SDRAM ready at cycle %0d", cycle);

        // NORMAL RUNNING
        drain_on = 1;
        accept_mode = 1;
        wait_cycles(quick ? 20000 : 400000);
        $display("normal running: %0d frames committed, derandomizer level at most %0d, ring at most %0d",
                 committed, max_level, max_ring_level);
        check(max_level <= 16, "derandomizer above 16 frames in normal running");

        if (!quick) begin
            pause_and_drain;
            derandomizer_watermark;
        end

        // MEMORY RESET IN A WRITE
        wait (dut.fetch_valid && dut.fetch_beat == 4'd9);
        memory_reset(50);
        wait_ready;
        wait_cycles(quick ? 5000 : 100000);

        // MEMORY RESET IN A READ
        wait (packet_fifo_write && packet_fifo_beat == 4'd7);
        memory_reset(50);
        wait_ready;
        wait_cycles(quick ? 5000 : 100000);

        // MEMORY RESET WITH FRAMES IN THE RING
        if (!quick) begin
            drain_on = 0;
            wait_cycles(50000);
            memory_reset(20);
            wait_ready;
            drain_on = 1;
        end
        accept_mode = 0;
        wait_empty(400000);

        if (!quick)
            measure_rates;
        if (full_ring)
            fill_ring;

        // END
        wait_cycles(2000);
        check(model_errors == 0, $sformatf("%0d SDRAM timing errors", model_errors));
        check(committed + lost == produced,
              $sformatf("%0d committed and %0d lost of %0d produced", committed, lost, produced));
        $display("%0d frames produced, %0d committed, %0d lost in memory resets", produced,
                 committed, lost);
        $display("throttle rises from the derandomizer %0d, from the SDRAM level %0d",
                 derandomizer_rises, sdram_rises);
        $display("memory_domain_tb: %0d passed, %0d failed", checks - errors,
                 errors + model_errors);
        $finish;
    end

    // The longest step, the full ring, takes about 50 million cycles.
    initial begin
        #(64'd80_000_000 * PERIOD);
        $display("memory_domain_tb: timed out");
        $display("memory_domain_tb: 0 passed, 1 failed");
        $finish;
    end

endmodule
