`timescale 1ps/1ps
module tb_dp16kd;
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    localparam longint T = 8000;
    reg clk = 1'b0;
    always #(T / 2) clk = ~clk;

    // PDPW16KD, 36 bits in and 18 bits out
    reg  [35:0] di = 36'd0;
    reg  [8:0]  ad_w = 9'd0;
    reg  [3:0]  be = 4'd0;
    reg  [13:0] ad_half = 14'd0;
    wire [35:0] do_half;

    PDPW16KD #(.DATA_WIDTH_W(36), .DATA_WIDTH_R(18), .REGMODE("OUTREG")) half (
        .DI35(di[35]), .DI34(di[34]), .DI33(di[33]), .DI32(di[32]), .DI31(di[31]), .DI30(di[30]),
        .DI29(di[29]), .DI28(di[28]), .DI27(di[27]), .DI26(di[26]), .DI25(di[25]), .DI24(di[24]),
        .DI23(di[23]), .DI22(di[22]), .DI21(di[21]), .DI20(di[20]), .DI19(di[19]), .DI18(di[18]),
        .DI17(di[17]), .DI16(di[16]), .DI15(di[15]), .DI14(di[14]), .DI13(di[13]), .DI12(di[12]),
        .DI11(di[11]), .DI10(di[10]), .DI9(di[9]), .DI8(di[8]), .DI7(di[7]), .DI6(di[6]), .DI5(di[5]),
        .DI4(di[4]), .DI3(di[3]), .DI2(di[2]), .DI1(di[1]), .DI0(di[0]),
        .ADW8(ad_w[8]), .ADW7(ad_w[7]), .ADW6(ad_w[6]), .ADW5(ad_w[5]), .ADW4(ad_w[4]), .ADW3(ad_w[3]),
        .ADW2(ad_w[2]), .ADW1(ad_w[1]), .ADW0(ad_w[0]),
        .BE3(be[3]), .BE2(be[2]), .BE1(be[1]), .BE0(be[0]), .CEW(1'b1), .CLKW(clk),
        .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
        .ADR13(ad_half[13]), .ADR12(ad_half[12]), .ADR11(ad_half[11]), .ADR10(ad_half[10]),
        .ADR9(ad_half[9]), .ADR8(ad_half[8]), .ADR7(ad_half[7]), .ADR6(ad_half[6]), .ADR5(ad_half[5]),
        .ADR4(ad_half[4]), .ADR3(ad_half[3]), .ADR2(ad_half[2]), .ADR1(ad_half[1]), .ADR0(ad_half[0]),
        .CER(1'b1), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
        .DO35(do_half[35]), .DO34(do_half[34]), .DO33(do_half[33]), .DO32(do_half[32]), .DO31(do_half[31]),
        .DO30(do_half[30]), .DO29(do_half[29]), .DO28(do_half[28]), .DO27(do_half[27]), .DO26(do_half[26]),
        .DO25(do_half[25]), .DO24(do_half[24]), .DO23(do_half[23]), .DO22(do_half[22]), .DO21(do_half[21]),
        .DO20(do_half[20]), .DO19(do_half[19]), .DO18(do_half[18]), .DO17(do_half[17]), .DO16(do_half[16]),
        .DO15(do_half[15]), .DO14(do_half[14]), .DO13(do_half[13]), .DO12(do_half[12]), .DO11(do_half[11]),
        .DO10(do_half[10]), .DO9(do_half[9]), .DO8(do_half[8]), .DO7(do_half[7]), .DO6(do_half[6]),
        .DO5(do_half[5]), .DO4(do_half[4]), .DO3(do_half[3]), .DO2(do_half[2]), .DO1(do_half[1]), .DO0(do_half[0])
    );

    // DP16KD, 9 bits, asynchronous reset, chip select 0b101
    reg  [13:0] ad_a = 14'd0;
    reg  [8:0]  di_a = 9'd0;
    reg         we_a = 1'b0, rst_a = 1'b0;
    reg  [2:0]  cs_a = 3'd0;
    wire [17:0] do_a, do_b;

    DP16KD #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .RESETMODE("ASYNC"), .CSDECODE_A("0b101"),
             .WRITEMODE_A("WRITETHROUGH")) narrow (
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
        .DIA10(1'b0), .DIA9(1'b0), .DIA8(di_a[8]), .DIA7(di_a[7]), .DIA6(di_a[6]), .DIA5(di_a[5]),
        .DIA4(di_a[4]), .DIA3(di_a[3]), .DIA2(di_a[2]), .DIA1(di_a[1]), .DIA0(di_a[0]),
        .ADA13(ad_a[13]), .ADA12(ad_a[12]), .ADA11(ad_a[11]), .ADA10(ad_a[10]), .ADA9(ad_a[9]),
        .ADA8(ad_a[8]), .ADA7(ad_a[7]), .ADA6(ad_a[6]), .ADA5(ad_a[5]), .ADA4(ad_a[4]), .ADA3(ad_a[3]),
        .ADA2(ad_a[2]), .ADA1(ad_a[1]), .ADA0(ad_a[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(we_a), .RSTA(rst_a), .CSA2(cs_a[2]), .CSA1(cs_a[1]),
        .CSA0(cs_a[0]),
        .DOA17(do_a[17]), .DOA16(do_a[16]), .DOA15(do_a[15]), .DOA14(do_a[14]), .DOA13(do_a[13]),
        .DOA12(do_a[12]), .DOA11(do_a[11]), .DOA10(do_a[10]), .DOA9(do_a[9]), .DOA8(do_a[8]), .DOA7(do_a[7]),
        .DOA6(do_a[6]), .DOA5(do_a[5]), .DOA4(do_a[4]), .DOA3(do_a[3]), .DOA2(do_a[2]), .DOA1(do_a[1]),
        .DOA0(do_a[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
        .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
        .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(ad_a[13]), .ADB12(ad_a[12]), .ADB11(ad_a[11]), .ADB10(ad_a[10]), .ADB9(ad_a[9]),
        .ADB8(ad_a[8]), .ADB7(ad_a[7]), .ADB6(ad_a[6]), .ADB5(ad_a[5]), .ADB4(ad_a[4]), .ADB3(ad_a[3]),
        .ADB2(ad_a[2]), .ADB1(ad_a[1]), .ADB0(ad_a[0]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(do_b[17]), .DOB16(do_b[16]), .DOB15(do_b[15]), .DOB14(do_b[14]), .DOB13(do_b[13]),
        .DOB12(do_b[12]), .DOB11(do_b[11]), .DOB10(do_b[10]), .DOB9(do_b[9]), .DOB8(do_b[8]), .DOB7(do_b[7]),
        .DOB6(do_b[6]), .DOB5(do_b[5]), .DOB4(do_b[4]), .DOB3(do_b[3]), .DOB2(do_b[2]), .DOB1(do_b[1]),
        .DOB0(do_b[0])
    );

    // REFERENCE CONTENTS
    reg [35:0] shadow [0:511];

    function automatic [35:0] pattern(input integer i);
        pattern = {i[8:0] ^ 9'h1a5, i[8:0] + 9'd77, ~i[8:0], i[8:0] * 9'd5};
    endfunction

    initial begin
        for (int i = 0; i < 512; i++) shadow[i] = 36'd0;

        // Whole words, then a byte-masked rewrite of every third word.
        @(negedge clk);
        for (int i = 0; i < 512; i++) begin
            ad_w = i; di = pattern(i); be = 4'hf;
            shadow[i] = pattern(i);
            @(negedge clk);
        end
        for (int i = 0; i < 512; i += 3) begin
            ad_w = i; di = ~pattern(i); be = i[3:0] % 15 + 1;
            for (int b = 0; b < 4; b++)
                if (be[b]) shadow[i][b * 9 +: 9] = ~pattern(i) >> (b * 9);
            @(negedge clk);
        end
        be = 4'h0;

        // 18-bit reads through the output register: the low half sits at the even address.
        for (int i = 0; i < 1024; i++) begin
            ad_half = i << 4;
            @(negedge clk);
            @(negedge clk);
            if (do_half[17:0] !== shadow[i / 2][(i % 2) * 18 +: 18] || do_half[35:18] !== 18'd0)
                fail($sformatf("half word %0d reads %h", i, do_half[17:0]));
        end

        // Chip select, write-through and asynchronous reset on the 9-bit block.
        cs_a = 3'b101;
        for (int i = 0; i < 16; i++) begin
            ad_a = i << 3; di_a = 9'h100 | i; we_a = 1'b1;
            @(negedge clk);
            if (do_a[8:0] !== (9'h100 | i)) fail("write-through data not on DOA");
        end
        we_a = 1'b0;
        cs_a = 3'b100;
        ad_a = 5 << 3; di_a = 9'h0aa; we_a = 1'b1;
        @(negedge clk);
        we_a = 1'b0;
        if (do_b[8:0] !== 9'h105) fail("write landed with chip select off");
        cs_a = 3'b101;
        @(negedge clk);
        if (do_a[8:0] !== 9'h105) fail("read with chip select on");
        #(T / 8);
        rst_a = 1'b1;
        #1;
        if (do_a[8:0] !== 9'd0) fail("asynchronous reset did not clear DOA");
        rst_a = 1'b0;

        if (errors) $fatal(1, "FAIL tb_dp16kd: %0d errors", errors);
        $display("PASS tb_dp16kd");
        $finish;
    end
endmodule
