`timescale 1ps/1ps
module tb_eclksyncb;
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    localparam longint T = 4166;
    reg eclk = 1'b0;
    always #(T / 2) eclk = ~eclk;

    reg  stop = 1'b0;
    wire out;

    ECLKSYNCB sync (.ECLKI(eclk), .STOP(stop), .ECLKO(out));

    // Every high pulse of ECLKO must be a whole ECLKI high phase.
    longint rise = 0;
    longint pulses = 0;

    always @(posedge out) rise = $time;
    always @(negedge out) begin
        pulses++;
        if ($time - rise != T / 2) fail($sformatf("ECLKO pulse of %0d ps", $time - rise));
    end

    longint counted;

    initial begin
        for (int round = 0; round < 20; round++) begin
            // STOP at varied points of the ECLKI period
            #(T * 5 + round * 397);
            stop = 1'b1;
            #(2 * T);
            counted = pulses;
            #(10 * T);
            if (pulses != counted || out !== 1'b0) fail("ECLKO did not stop");
            #(round * 211);
            stop = 1'b0;
            #(3 * T);
            counted = pulses;
            #(10 * T);
            if (pulses - counted != 10) fail($sformatf("%0d pulses in 10 periods after STOP", pulses - counted));
        end
        if (errors) $fatal(1, "FAIL tb_eclksyncb: %0d errors", errors);
        $display("PASS tb_eclksyncb");
        $finish;
    end
endmodule
