`timescale 1ps/1ps
module tb_iddrx1f;
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    // 240 MHz forwarded clock, data centred on both edges
    localparam longint T = 4166;
    reg sclk = 1'b0;
    reg d = 1'b0;
    reg rst = 1'b1;
    wire q0, q1;

    IDDRX1F capture (.D(d), .SCLK(sclk), .RST(rst), .Q0(q0), .Q1(q1));

    reg [511:0] bits;
    integer     sent = 0;

    initial begin
        for (int i = 0; i < 512; i++) bits[i] = ((i * 32'd2654435761) >> 13) & 1;
        forever begin
            d = bits[sent % 512];
            sent++;
            #(T / 4);
            sclk = ~sclk;
            #(T / 4);
        end
    end

    // Bit 2k is sampled on rising edge k and bit 2k+1 on the falling edge after it. Both appear
    // on rising edge k+1.
    integer rises = 0;

    always @(posedge sclk) begin
        #1;
        rises++;
        if (rst) begin
            if (q0 !== 1'b0 || q1 !== 1'b0) fail("outputs not low in reset");
        end else if (rises > 8) begin
            if (q0 !== bits[(2 * rises - 4) % 512] || q1 !== bits[(2 * rises - 3) % 512])
                fail($sformatf("rise %0d: Q0 Q1 = %b %b, expected %b %b", rises, q0, q1,
                               bits[(2 * rises - 4) % 512], bits[(2 * rises - 3) % 512]));
        end
    end

    initial begin
        #(5 * T + T / 2);
        rst = 1'b0;
        #(600 * T);
        if (errors) $fatal(1, "FAIL tb_iddrx1f: %0d errors", errors);
        $display("PASS tb_iddrx1f");
        $finish;
    end
endmodule
