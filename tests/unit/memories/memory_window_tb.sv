`timescale 1ps/1ps

module memory_window_tb;

    localparam TICK = 8333;
    localparam [1:0] MEM_CONTROL = 2'd0, MEM_SELECT = 2'd1, MEM_ADDRESS = 2'd2, MEM_DATA = 2'd3;

    integer seed = 1;
    integer random_state = 1;
    integer failures = 0;
    integer checks = 0;

    task automatic expect_equal(input string what, input [191:0] got, input [191:0] want);
        checks = checks + 1;
        if (got !== want) begin
            failures = failures + 1;
            if (failures <= 20)
                $display("FAIL %0t %s: got %0h, expected %0h", $time, what, got, want);
        end
    endtask

    // CORE CLOCK, TICK PHASE AND BUNCH COUNT
    reg        clk_core = 1'b0;
    reg        reset_core = 1'b1;
    reg [1:0]  tick_phase = 2'd0;
    wire       crossing_marker = tick_phase == 2'd1;
    reg [11:0] bunch_count = 12'd0;
    integer    crossing = 0;              // crossing number of the testbench
    reg        preset = 1'b0;
    reg [11:0] preset_value = 12'd0;

    always #(TICK / 2) clk_core = !clk_core;

    always @(posedge clk_core) begin
        tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;
        if (tick_phase == 2'd2) begin
            if (preset)
                bunch_count <= preset_value;
            else
                bunch_count <= (bunch_count == 12'd3563) ? 12'd0 : bunch_count + 12'd1;
            preset <= 1'b0;
            crossing <= crossing + 1;
        end
    end

    // Gives the next crossing the count value
    task automatic set_bunch_count(input [11:0] value);
        @(negedge clk_core);
        preset_value = value;
        preset = 1'b1;
        while (preset)
            @(negedge clk_core);
    endtask

    // FRAMES OF THE DECISION PATH
    // Payload and flags of each decision crossing are a function of its number, held through
    // the next crossing, as the alignment memories hold them.
    reg [191:0] decision_payload = 192'd0;
    reg [5:0]   decision_valid = 6'd0;
    reg [5:0]   decision_injected = 6'd0;

    function automatic [31:0] mix(input integer a, input integer b);
        reg [31:0] h;
        h = a * 32'h9E3779B9 ^ (b + 7) * 32'h85EBCA6B ^ seed * 32'hC2B2AE35;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        mix = h ^ (h >> 13);
    endfunction

    function automatic [203:0] decision_of(input integer d);
        reg [223:0] v;
        integer i;
        for (i = 0; i < 7; i = i + 1)
            v[32*i +: 32] = mix(d, i);
        decision_of = v[203:0];
    endfunction

    always @(posedge clk_core)
        if (tick_phase == 2'd2)
            {decision_injected, decision_valid, decision_payload} <= decision_of(crossing);

    // DEVICE UNDER TEST
    reg         window_strobe = 1'b0;
    reg         window_write = 1'b0;
    reg  [1:0]  window_register = 2'd0;
    reg  [15:0] window_write_data = 16'd0;
    wire        window_ack;
    wire        window_error;
    wire [15:0] window_read_data;
    reg  [5:0]  active_inject = 6'd0;
    wire [191:0] injection_payload;

    memory_window dut (
        .clk_core          (clk_core),
        .reset_core        (reset_core),
        .crossing_marker   (crossing_marker),
        .bunch_count       (bunch_count),
        .window_strobe     (window_strobe),
        .window_write      (window_write),
        .window_register   (window_register),
        .window_write_data (window_write_data),
        .window_ack        (window_ack),
        .window_error      (window_error),
        .window_read_data  (window_read_data),
        .active_inject     (active_inject),
        .injection_payload (injection_payload),
        .decision_payload  (decision_payload),
        .decision_valid    (decision_valid),
        .decision_injected (decision_injected)
    );

    // WINDOW ACCESS
    // One strobe tick, then the acknowledge within 32 ticks. Address and data stay as they
    // were until the next access, as the core register port leaves them.
    integer stray_acks = 0;
    reg     waiting = 1'b0;

    always @(negedge clk_core)
        if (window_ack && !waiting)
            stray_acks = stray_acks + 1;

    task automatic access(input write, input [1:0] register, input [15:0] data,
                          output [15:0] read_data, output error);
        integer ticks;
        @(negedge clk_core);
        window_strobe = 1'b1;
        window_write = write;
        window_register = register;
        window_write_data = data;
        waiting = 1'b1;
        @(negedge clk_core);
        window_strobe = 1'b0;
        ticks = 1;
        while (!window_ack && ticks < 32) begin
            @(negedge clk_core);
            ticks = ticks + 1;
        end
        checks = checks + 1;
        if (!window_ack) begin
            failures = failures + 1;
            $display("FAIL %0t no acknowledge for register %0d", $time, register);
        end
        read_data = window_read_data;
        error = window_error;
        @(negedge clk_core);
        waiting = 1'b0;
        // a few idle ticks, as the bus handshake leaves at least that many
        repeat (3) @(negedge clk_core);
    endtask

    task automatic write_ok(input [1:0] register, input [15:0] data);
        reg [15:0] unused;
        reg error;
        access(1'b1, register, data, unused, error);
        expect_equal($sformatf("error of write %0d <= %0h", register, data), error, 0);
    endtask

    task automatic write_refused(input string what, input [1:0] register, input [15:0] data);
        reg [15:0] unused;
        reg error;
        access(1'b1, register, data, unused, error);
        expect_equal({what, " refused"}, error, 1);
    endtask

    task automatic read_expect(input string what, input [1:0] register, input [15:0] want);
        reg [15:0] value;
        reg error;
        access(1'b0, register, 16'd0, value, error);
        expect_equal({what, " error"}, error, 0);
        expect_equal(what, value, want);
    endtask

    task automatic read_refused(input string what, input [1:0] register);
        reg [15:0] value;
        reg error;
        access(1'b0, register, 16'd0, value, error);
        expect_equal({what, " refused"}, error, 1);
        expect_equal({what, " data"}, value, 0);
    endtask

    // REFERENCE
    function automatic integer frame_bits(input integer s);
        frame_bits = (s == 0) ? 96 : (s == 5) ? 24 : 36;
    endfunction

    function automatic integer payload_first(input integer s);
        payload_first = (s == 0) ? 0 : (s == 5) ? 180 : 84 + 24 * (s - 1);
    endfunction

    reg [95:0] injection [0:5][0:2047];
    reg        filled [0:5][0:2047];

    function automatic [15:0] injection_word(input integer s, input integer c, input integer w);
        reg [127:0] frame;
        frame = 128'd0;
        frame[95:0] = injection[s][c];
        injection_word = frame[16*w +: 16];
    endfunction

    function automatic [15:0] spy_word(input integer s, input integer d, input integer w);
        reg [203:0] v;
        reg [127:0] frame;
        integer i;
        v = decision_of(d);
        frame = 128'd0;
        for (i = 12; i < frame_bits(s); i = i + 1)
            frame[i] = v[payload_first(s) + i - 12];
        frame[112] = v[192 + s];
        frame[113] = v[198 + s];
        spy_word = frame[16*w +: 16];
    endfunction

    function automatic [95:0] random_frame(input integer s);
        reg [95:0] f;
        f = {$random(random_state), $random(random_state), $random(random_state)};
        random_frame = f & ((96'd1 << frame_bits(s)) - 96'd1);
    endfunction

    // INJECTION FILL
    // Every word 0 to 7 is written, so writes above the frame must leave no trace.
    task automatic fill_injection(input integer s, input integer first, input integer count);
        integer c, w, k;
        reg [95:0] frame;
        reg [127:0] padded;
        write_ok(MEM_SELECT, s);
        write_ok(MEM_ADDRESS, first);
        for (k = 0; k < count; k = k + 1) begin
            c = (first + k) % 2048;
            frame = random_frame(s);
            padded = {32'hFFFFFFFF, 96'd0} | {32'd0, frame};
            if (frame_bits(s) < 96)
                padded = padded | ({128{1'b1}} << frame_bits(s));
            for (w = 0; w < 8; w = w + 1)
                write_ok(MEM_DATA, padded[16*w +: 16]);
            injection[s][c] = frame;
            filled[s][c] = 1'b1;
        end
        read_expect("address after the fill", MEM_ADDRESS, (first + count) % 2048);
    endtask

    task automatic check_injection_readback(input integer s, input integer first,
                                            input integer count);
        integer c, w, k;
        write_ok(MEM_SELECT, s);
        write_ok(MEM_ADDRESS, first);
        for (k = 0; k < count; k = k + 1) begin
            c = (first + k) % 2048;
            for (w = 0; w < 8; w = w + 1)
                read_expect($sformatf("injection %0d crossing %0d word %0d", s, c, w),
                            MEM_DATA, injection_word(s, c, w));
        end
    endtask

    // INJECTION TO THE CAPTURE
    // In tick phase 2 the payload is that of the crossing at BC modulo 2,048.
    integer payload_checks = 0;

    always @(negedge clk_core)
        if (!reset_core && tick_phase == 2'd2) begin : payload_check
            integer s, c;
            reg [95:0] frame;
            c = bunch_count % 2048;
            for (s = 0; s < 6; s = s + 1)
                if (filled[s][c] === 1'b1) begin
                    frame = injection[s][c] >> 12;
                    expect_equal($sformatf("injection payload %0d at BC %0d", s, bunch_count),
                                 (injection_payload >> payload_first(s))
                                     & ((192'd1 << (frame_bits(s) - 12)) - 192'd1),
                                 frame);
                    payload_checks = payload_checks + 1;
                end
        end

    // SPY CAPTURE
    integer spy_first = -1;       // decision crossing of spy crossing 0
    reg     spy_armed_tb = 1'b0;

    always @(posedge clk_core)
        if (spy_armed_tb && tick_phase == 2'd2 && bunch_count == 12'd0 && spy_first < 0)
            spy_first = crossing;

    task automatic arm_spy;
        write_ok(MEM_CONTROL, 16'h0001);
        spy_first = -1;
        spy_armed_tb = 1'b1;
    endtask

    task automatic wait_spy_done;
        reg [15:0] value;
        reg error;
        integer polls;
        polls = 0;
        value = 16'd0;
        while (value[1] != 1'b1 && polls < 2000) begin
            repeat (20) @(negedge clk_core);
            access(1'b0, MEM_CONTROL, 16'd0, value, error);
            polls = polls + 1;
        end
        expect_equal("spy done", value, 16'h0002);
        spy_armed_tb = 1'b0;
    endtask

    task automatic check_spy(input integer s, input integer first, input integer count);
        integer c, w, k;
        write_ok(MEM_SELECT, 16'h0010 | s);
        write_ok(MEM_ADDRESS, first);
        for (k = 0; k < count; k = k + 1) begin
            c = (first + k) % 2048;
            for (w = 0; w < 8; w = w + 1)
                read_expect($sformatf("spy %0d crossing %0d word %0d", s, c, w), MEM_DATA,
                            spy_word(s, spy_first + c, w));
        end
    endtask

    // SCENARIO
    integer s, c, k;
    reg [15:0] value;
    reg error;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = seed;
        for (s = 0; s < 6; s = s + 1)
            for (c = 0; c < 2048; c = c + 1)
                filled[s][c] = 1'b0;

        repeat (10) @(negedge clk_core);
        reset_core = 1'b0;
        repeat (6) @(negedge clk_core);

        // REGISTERS
        read_expect("MEM_CONTROL after reset", MEM_CONTROL, 16'h0000);
        read_expect("MEM_SELECT after reset", MEM_SELECT, 16'h0000);
        read_expect("MEM_ADDRESS after reset", MEM_ADDRESS, 16'h0000);
        write_ok(MEM_SELECT, 16'hFFFF);
        read_expect("MEM_SELECT bits", MEM_SELECT, 16'h0017);
        write_ok(MEM_ADDRESS, 16'hFFFF);
        read_expect("MEM_ADDRESS bits", MEM_ADDRESS, 16'h77FF);
        write_ok(MEM_CONTROL, 16'h0000);
        read_expect("MEM_CONTROL after a write of 0", MEM_CONTROL, 16'h0000);

        // INJECTION MEMORIES
        // The range crosses the wrap from crossing 2,047 to 0.
        for (s = 0; s < 6; s = s + 1)
            fill_injection(s, 2040, 24);
        for (s = 0; s < 6; s = s + 1)
            check_injection_readback(s, 2040, 24);

        // Word stepping from a word other than 0
        write_ok(MEM_SELECT, 16'd3);
        write_ok(MEM_ADDRESS, 16'h6005);
        read_expect("muon 2 crossing 5 word 6", MEM_DATA, 16'h0000);
        read_expect("address after word 6", MEM_ADDRESS, 16'h7005);
        read_expect("muon 2 crossing 5 word 7", MEM_DATA, 16'h0000);
        read_expect("address after word 7", MEM_ADDRESS, 16'h0006);
        read_expect("muon 2 crossing 6 word 0", MEM_DATA, injection_word(3, 6, 0));

        // The capture sees the memory at BC modulo 2,048, on both sides of 2,048
        set_bunch_count(12'd2030);
        repeat (3 * 40) @(negedge clk_core);
        set_bunch_count(12'd4);
        repeat (3 * 20) @(negedge clk_core);

        // REFUSALS
        // Each refused access must leave the address where it was.
        active_inject = 6'b000100;
        write_ok(MEM_SELECT, 16'd2);
        write_ok(MEM_ADDRESS, 16'h1002);
        write_refused("write to an injecting source", MEM_DATA, 16'h1234);
        read_refused("read of an injecting source", MEM_DATA);
        read_expect("address after refusals", MEM_ADDRESS, 16'h1002);
        write_ok(MEM_SELECT, 16'd1);
        read_expect("source 1 while source 2 injects", MEM_DATA, injection_word(1, 2, 1));
        active_inject = 6'd0;
        write_ok(MEM_SELECT, 16'd2);
        write_ok(MEM_ADDRESS, 16'h1002);
        read_expect("injection unchanged by the refused write", MEM_DATA,
                    injection_word(2, 2, 1));
        for (k = 6; k < 8; k = k + 1) begin
            write_ok(MEM_SELECT, k);
            write_ok(MEM_ADDRESS, 16'h0003);
            write_refused($sformatf("write to source %0d", k), MEM_DATA, 16'h5555);
            read_refused($sformatf("read of source %0d", k), MEM_DATA);
            write_ok(MEM_SELECT, 16'h0010 | k);
            read_refused($sformatf("read of spy source %0d", k), MEM_DATA);
            read_expect("address after source 6 or 7", MEM_ADDRESS, 16'h0003);
        end
        write_ok(MEM_SELECT, 16'h0010);
        write_refused("write to a spy memory", MEM_DATA, 16'h1111);
        read_expect("address after a spy write", MEM_ADDRESS, 16'h0003);

        // SPY CAPTURE
        set_bunch_count(12'd3000);
        arm_spy;
        read_expect("MEM_CONTROL while armed", MEM_CONTROL, 16'h0001);
        write_refused("arm while armed", MEM_CONTROL, 16'h0001);
        write_ok(MEM_SELECT, 16'h0010);
        read_refused("spy read while armed", MEM_DATA);
        while (spy_first < 0)
            @(negedge clk_core);
        repeat (3 * 10) @(negedge clk_core);
        read_expect("MEM_CONTROL while running", MEM_CONTROL, 16'h0001);
        write_refused("arm while running", MEM_CONTROL, 16'h0001);
        read_refused("spy read while running", MEM_DATA);
        read_expect("address after spy refusals", MEM_ADDRESS, 16'h0003);
        wait_spy_done;
        for (s = 0; s < 6; s = s + 1) begin
            check_spy(s, 0, 6);
            check_spy(s, 1021, 4);
            check_spy(s, 2045, 4);
        end

        // CORE RESET
        // It cancels a running capture and clears the window registers, and both memories
        // keep their contents.
        set_bunch_count(12'd3540);
        arm_spy;
        while (spy_first < 0)
            @(negedge clk_core);
        repeat (3 * 100) @(negedge clk_core);
        write_ok(MEM_SELECT, 16'h0014);
        write_ok(MEM_ADDRESS, 16'h2100);
        @(negedge clk_core);
        reset_core = 1'b1;
        repeat (6) @(negedge clk_core);
        reset_core = 1'b0;
        repeat (6) @(negedge clk_core);
        read_expect("MEM_CONTROL after a reset in a capture", MEM_CONTROL, 16'h0000);
        read_expect("MEM_SELECT after a core reset", MEM_SELECT, 16'h0000);
        read_expect("MEM_ADDRESS after a core reset", MEM_ADDRESS, 16'h0000);
        check_spy(0, 0, 3);
        check_spy(5, 40, 2);
        check_injection_readback(4, 2046, 3);
        repeat (3 * 4000) @(negedge clk_core);
        read_expect("MEM_CONTROL long after the cancel", MEM_CONTROL, 16'h0000);

        expect_equal("stray acknowledges", stray_acks, 0);
        checks = checks + 1;
        if (payload_checks < 6 * 40) begin
            failures = failures + 1;
            $display("FAIL only %0d injection payload checks", payload_checks);
        end
        $display("memory_window seed %0d: %0d passed, %0d failed", seed, checks - failures,
                 failures);
        $finish;
    end

    initial begin
        #(64'd200_000_000_000);
        $display("memory_window seed %0d: 0 passed, 1 failed (time-out)", seed);
        $finish;
    end

endmodule
