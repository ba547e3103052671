`timescale 1ps/1ps
module tb_oddrx2f;
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    // 240 MHz edge clock, 120 MHz SCLK from CLKDIVF
    localparam longint T = 4166;
    reg eclk = 1'b0;
    always #(T / 2) eclk = ~eclk;

    reg  rst = 1'b1;
    wire sclk, q;

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(rst), .ALIGNWD(1'b0), .CDIVX(sclk));

    // Word n carries n in D3..D0 after a fixed scramble, so order and integrity show.
    reg  [7:0] count = 8'd0;
    wire [3:0] word = count[3:0] ^ {count[5:4], count[7:6]};

    always @(posedge sclk) count <= count + 8'd1;

    ODDRX2F serializer (.SCLK(sclk), .ECLK(eclk), .RST(rst), .D3(word[3]), .D2(word[2]), .D1(word[1]),
                        .D0(word[0]), .Q(q));

    // Q is sampled in the middle of every half period. Each word must start in a high half
    // period, D0 first, and follow the previous word.
    longint    launch [0:255];
    reg [3:0]  bits;
    integer    position = 0;
    integer    latency = -1;
    reg [7:0]  expected = 8'd0;
    bit        synced = 1'b0;

    always @(posedge sclk) launch[count] = $time;

    function automatic [3:0] scramble(input [7:0] n);
        scramble = n[3:0] ^ {n[5:4], n[7:6]};
    endfunction

    reg [7:0] history = 8'd0;

    always @(eclk) begin
        #(T / 4);
        if (!rst) begin
            history  = {q, history[7:1]};
            bits     = history[7:4];
            position = position + 1;
            if (!synced && eclk == 1'b0 && position >= 8) begin
                // Lock on to two consecutive words that ended on this sample.
                for (int back = 1; back < 16; back++)
                    if (!synced && count - back[7:0] >= 8'd3 &&
                        history == {scramble(count - back[7:0]), scramble(count - back[7:0] - 8'd1)}) begin
                        expected = count - back[7:0] + 8'd1;
                        synced   = 1'b1;
                        position = 0;
                    end
            end else if (synced && position == 4) begin
                position = 0;
                if (bits != scramble(expected))
                    fail($sformatf("word %0d came out as %h, expected %h", expected, bits, scramble(expected)));
                if (latency < 0)
                    latency = $time - launch[expected];
                else if ($time - launch[expected] != latency)
                    fail($sformatf("latency moved from %0d to %0d ps", latency, $time - launch[expected]));
                expected = expected + 8'd1;
            end
        end
    end

    string signature = "";

    initial begin
        for (int i = 0; i < 256; i++) launch[i] = 0;
        for (int round = 0; round < 8; round++) begin
            synced  = 1'b0;
            latency = -1;
            position = 0;
            #(4 * T);
            @(negedge eclk);
            rst = 1'b0;
            #(200 * T);
            if (!synced) fail("no word found on Q");
            signature = {signature, $sformatf(" %0d", latency)};
            @(negedge eclk);
            rst = 1'b1;
            #1;
            if (q !== 1'b0) fail("Q not low in reset");
            for (int i = 0; i < 256; i++) launch[i] = 0;
        end
        $display("SIGNATURE%s", signature);
        if (errors) $fatal(1, "FAIL tb_oddrx2f: %0d errors", errors);
        $display("PASS tb_oddrx2f");
        $finish;
    end
endmodule
