`timescale 1ps/1ps
module tb_delayf;
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    reg  a = 1'b0;
    reg  loadn = 1'b1;
    reg  move = 1'b0;
    reg  direction = 1'b0;
    wire z, cflag;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) delay (
        .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag));

    // Measure the delay of one rising and one falling edge.
    task automatic expect_delay(input integer taps);
        longint start;
        #10000;
        start = $time;
        a = 1'b1;
        @(posedge z);
        if ($time - start != taps * 25) fail($sformatf("rise delay %0d ps for %0d taps", $time - start, taps));
        #10000;
        start = $time;
        a = 1'b0;
        @(negedge z);
        if ($time - start != taps * 25) fail($sformatf("fall delay %0d ps for %0d taps", $time - start, taps));
    endtask

    task automatic step(input bit down);
        direction = down;
        #1000 move = 1'b1;
        #1000 move = 1'b0;
        #1000;
    endtask

    longint first;

    initial begin
        expect_delay(10);

        // MOVE steps on its falling edge.
        direction = 1'b0;
        #1000 move = 1'b1;
        #1000;
        expect_delay(10);
        move = 1'b0;
        expect_delay(11);

        for (int i = 0; i < 5; i++) step(1'b1);
        expect_delay(6);

        // LOADN restores DEL_VALUE.
        loadn = 1'b0;
        #1000 loadn = 1'b1;
        expect_delay(10);

        // Up to the end of the range, then CFLAG.
        for (int i = 10; i < 127; i++) begin
            if (cflag) fail("CFLAG early");
            step(1'b0);
        end
        if (!cflag) fail("CFLAG low at 127 taps");
        step(1'b0);
        expect_delay(127);

        // Down to zero.
        for (int i = 127; i > 0; i--) step(1'b1);
        if (!cflag) fail("CFLAG low at 0 taps moving down");
        step(1'b1);
        expect_delay(0);
        step(1'b0);
        if (cflag) fail("CFLAG high after moving up from 0");
        expect_delay(1);

        // Transport delay: pulses shorter than the delay still pass.
        loadn = 1'b0;
        #1000 loadn = 1'b1;
        #5000;
        first = $time;
        a = 1'b1;
        #100 a = 1'b0;
        @(posedge z);
        if ($time - first != 250) fail("short pulse rise lost");
        @(negedge z);
        if ($time - first != 350) fail("short pulse fall lost");

        if (errors) $fatal(1, "FAIL tb_delayf: %0d errors", errors);
        $display("PASS tb_delayf");
        $finish;
    end
endmodule
