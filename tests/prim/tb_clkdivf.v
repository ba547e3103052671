`timescale 1ps/1ps
module tb_clkdivf;
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    localparam longint T = 4166;
    reg eclk = 1'b0;
    always #(T / 2) eclk = ~eclk;

    reg  rst = 1'b1;
    reg  align = 1'b0;
    wire div2, div4;

    CLKDIVF #(.DIV("2.0")) half (.CLKI(eclk), .RST(rst), .ALIGNWD(align), .CDIVX(div2));
    CLKDIVF #(.DIV("4.0")) quarter (.CLKI(eclk), .RST(rst), .ALIGNWD(1'b0), .CDIVX(div4));

    // EDGE RECORDS
    longint eclk_edges = 0;
    longint div2_rise = -1, div4_rise = -1, prev2 = -1, prev4 = -1;
    longint div2_fall = -1;

    always @(posedge eclk) eclk_edges++;

    always @(posedge div2) begin
        if (($time - T / 2) % T != 0) fail("CDIVX rising edge off a CLKI rising edge");
        prev2 = div2_rise;
        div2_rise = $time;
    end
    always @(negedge div2) div2_fall = $time;
    always @(posedge div4) begin prev4 = div4_rise; div4_rise = $time; end

    // Parity of the CLKI edge that CDIVX rises on, counted from time 0.
    function automatic integer parity(input longint t);
        parity = ((t - T / 2) / T) % 2;
    endfunction

    integer seen [0:1];
    integer phase_before;
    string  signature = "";

    initial begin
        seen[0] = 0;
        seen[1] = 0;
        #(5 * T);
        if (div2 !== 1'b0 || div4 !== 1'b0) fail("CDIVX not low in reset");

        for (int round = 0; round < 16; round++) begin
            @(negedge eclk);
            rst = 1'b0;
            repeat (12) @(negedge eclk);
            if (div2_rise - prev2 != 2 * T) fail($sformatf("DIV 2.0 period %0d", div2_rise - prev2));
            if (div2_fall - div2_rise != T && div2_rise - div2_fall != T)
                fail("DIV 2.0 duty is not 50%");
            if (div4_rise - prev4 != 4 * T) fail($sformatf("DIV 4.0 period %0d", div4_rise - prev4));
            seen[parity(div2_rise)]++;
            signature = {signature, $sformatf("%0d", parity(div2_rise))};

            // One ALIGNWD pulse moves CDIVX by one CLKI period.
            phase_before = parity(div2_rise);
            @(negedge eclk);
            align = 1'b1;
            @(negedge eclk);
            align = 1'b0;
            repeat (8) @(negedge eclk);
            if (parity(div2_rise) == phase_before) fail("ALIGNWD did not move CDIVX");
            if (div2_rise - prev2 != 2 * T) fail("DIV 2.0 period wrong after ALIGNWD");

            @(negedge eclk);
            rst = 1'b1;
            #1;
            if (div2 !== 1'b0) fail("CDIVX not low after RST");
            repeat (3) @(negedge eclk);
        end

        if (seen[0] == 0 || seen[1] == 0) fail("CDIVX started in one phase after every reset");
        $display("SIGNATURE %s", signature);
        if (errors) $fatal(1, "FAIL tb_clkdivf: %0d errors", errors);
        $display("PASS tb_clkdivf");
        $finish;
    end
endmodule
