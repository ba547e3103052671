// Simulation model of the ECP5 block RAM in 36-bit pseudo dual-port mode.
`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module PDPW16KD (
    input  wire DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
    input  wire ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
    input  wire BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
    input  wire ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
    input  wire CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
    output wire DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);
    parameter CLKRMUX = "CLKR";
    parameter CLKWMUX = "CLKW";
    parameter DATA_WIDTH_W = 36;
    parameter DATA_WIDTH_R = 36;
    parameter GSR = "ENABLED";
    parameter REGMODE = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_W = "0b000";
    parameter CSDECODE_R = "0b000";
    parameter INIT_DATA = "STATIC";
    parameter [319:0] INITVAL_00 = 320'h0;
    parameter [319:0] INITVAL_01 = 320'h0;
    parameter [319:0] INITVAL_02 = 320'h0;
    parameter [319:0] INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0;
    parameter [319:0] INITVAL_05 = 320'h0;
    parameter [319:0] INITVAL_06 = 320'h0;
    parameter [319:0] INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0;
    parameter [319:0] INITVAL_09 = 320'h0;
    parameter [319:0] INITVAL_0A = 320'h0;
    parameter [319:0] INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0;
    parameter [319:0] INITVAL_0D = 320'h0;
    parameter [319:0] INITVAL_0E = 320'h0;
    parameter [319:0] INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0;
    parameter [319:0] INITVAL_11 = 320'h0;
    parameter [319:0] INITVAL_12 = 320'h0;
    parameter [319:0] INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0;
    parameter [319:0] INITVAL_15 = 320'h0;
    parameter [319:0] INITVAL_16 = 320'h0;
    parameter [319:0] INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0;
    parameter [319:0] INITVAL_19 = 320'h0;
    parameter [319:0] INITVAL_1A = 320'h0;
    parameter [319:0] INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0;
    parameter [319:0] INITVAL_1D = 320'h0;
    parameter [319:0] INITVAL_1E = 320'h0;
    parameter [319:0] INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0;
    parameter [319:0] INITVAL_21 = 320'h0;
    parameter [319:0] INITVAL_22 = 320'h0;
    parameter [319:0] INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0;
    parameter [319:0] INITVAL_25 = 320'h0;
    parameter [319:0] INITVAL_26 = 320'h0;
    parameter [319:0] INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0;
    parameter [319:0] INITVAL_29 = 320'h0;
    parameter [319:0] INITVAL_2A = 320'h0;
    parameter [319:0] INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0;
    parameter [319:0] INITVAL_2D = 320'h0;
    parameter [319:0] INITVAL_2E = 320'h0;
    parameter [319:0] INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0;
    parameter [319:0] INITVAL_31 = 320'h0;
    parameter [319:0] INITVAL_32 = 320'h0;
    parameter [319:0] INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0;
    parameter [319:0] INITVAL_35 = 320'h0;
    parameter [319:0] INITVAL_36 = 320'h0;
    parameter [319:0] INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0;
    parameter [319:0] INITVAL_39 = 320'h0;
    parameter [319:0] INITVAL_3A = 320'h0;
    parameter [319:0] INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0;
    parameter [319:0] INITVAL_3D = 320'h0;
    parameter [319:0] INITVAL_3E = 320'h0;
    parameter [319:0] INITVAL_3F = 320'h0;

    initial
        if (DATA_WIDTH_W != 36)
            $display("%m: write width %0d is not modelled, 36 used", DATA_WIDTH_W);

    // The write port is port A and the read port is port B of the dual-port block. A read of
    // up to 18 bits leaves on DOB, as nextpnr packs it and yosys maps it.
    wire [35:0] di = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
    wire [8:0]  ad_w = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
    wire [13:0] ad_r = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0};
    wire [17:0] do_a;
    wire [17:0] do_b;

    DP16KD #(
        .DATA_WIDTH_A(36),
        .DATA_WIDTH_B(DATA_WIDTH_R),
        .REGMODE_A(REGMODE),
        .REGMODE_B(REGMODE),
        .RESETMODE(RESETMODE),
        .ASYNC_RESET_RELEASE(ASYNC_RESET_RELEASE),
        .CSDECODE_A(CSDECODE_W),
        .CSDECODE_B(CSDECODE_R),
        .CLKAMUX(CLKWMUX == "INV" ? "INV" : "CLKA"),
        .CLKBMUX(CLKRMUX == "INV" ? "INV" : "CLKB"),
        .INITVAL_00(INITVAL_00),
        .INITVAL_01(INITVAL_01),
        .INITVAL_02(INITVAL_02),
        .INITVAL_03(INITVAL_03),
        .INITVAL_04(INITVAL_04),
        .INITVAL_05(INITVAL_05),
        .INITVAL_06(INITVAL_06),
        .INITVAL_07(INITVAL_07),
        .INITVAL_08(INITVAL_08),
        .INITVAL_09(INITVAL_09),
        .INITVAL_0A(INITVAL_0A),
        .INITVAL_0B(INITVAL_0B),
        .INITVAL_0C(INITVAL_0C),
        .INITVAL_0D(INITVAL_0D),
        .INITVAL_0E(INITVAL_0E),
        .INITVAL_0F(INITVAL_0F),
        .INITVAL_10(INITVAL_10),
        .INITVAL_11(INITVAL_11),
        .INITVAL_12(INITVAL_12),
        .INITVAL_13(INITVAL_13),
        .INITVAL_14(INITVAL_14),
        .INITVAL_15(INITVAL_15),
        .INITVAL_16(INITVAL_16),
        .INITVAL_17(INITVAL_17),
        .INITVAL_18(INITVAL_18),
        .INITVAL_19(INITVAL_19),
        .INITVAL_1A(INITVAL_1A),
        .INITVAL_1B(INITVAL_1B),
        .INITVAL_1C(INITVAL_1C),
        .INITVAL_1D(INITVAL_1D),
        .INITVAL_1E(INITVAL_1E),
        .INITVAL_1F(INITVAL_1F),
        .INITVAL_20(INITVAL_20),
        .INITVAL_21(INITVAL_21),
        .INITVAL_22(INITVAL_22),
        .INITVAL_23(INITVAL_23),
        .INITVAL_24(INITVAL_24),
        .INITVAL_25(INITVAL_25),
        .INITVAL_26(INITVAL_26),
        .INITVAL_27(INITVAL_27),
        .INITVAL_28(INITVAL_28),
        .INITVAL_29(INITVAL_29),
        .INITVAL_2A(INITVAL_2A),
        .INITVAL_2B(INITVAL_2B),
        .INITVAL_2C(INITVAL_2C),
        .INITVAL_2D(INITVAL_2D),
        .INITVAL_2E(INITVAL_2E),
        .INITVAL_2F(INITVAL_2F),
        .INITVAL_30(INITVAL_30),
        .INITVAL_31(INITVAL_31),
        .INITVAL_32(INITVAL_32),
        .INITVAL_33(INITVAL_33),
        .INITVAL_34(INITVAL_34),
        .INITVAL_35(INITVAL_35),
        .INITVAL_36(INITVAL_36),
        .INITVAL_37(INITVAL_37),
        .INITVAL_38(INITVAL_38),
        .INITVAL_39(INITVAL_39),
        .INITVAL_3A(INITVAL_3A),
        .INITVAL_3B(INITVAL_3B),
        .INITVAL_3C(INITVAL_3C),
        .INITVAL_3D(INITVAL_3D),
        .INITVAL_3E(INITVAL_3E),
        .INITVAL_3F(INITVAL_3F),
        .GSR(GSR)
    ) ram (
        .DIA0(di[0]), .DIB0(di[18]),
        .DIA1(di[1]), .DIB1(di[19]),
        .DIA2(di[2]), .DIB2(di[20]),
        .DIA3(di[3]), .DIB3(di[21]),
        .DIA4(di[4]), .DIB4(di[22]),
        .DIA5(di[5]), .DIB5(di[23]),
        .DIA6(di[6]), .DIB6(di[24]),
        .DIA7(di[7]), .DIB7(di[25]),
        .DIA8(di[8]), .DIB8(di[26]),
        .DIA9(di[9]), .DIB9(di[27]),
        .DIA10(di[10]), .DIB10(di[28]),
        .DIA11(di[11]), .DIB11(di[29]),
        .DIA12(di[12]), .DIB12(di[30]),
        .DIA13(di[13]), .DIB13(di[31]),
        .DIA14(di[14]), .DIB14(di[32]),
        .DIA15(di[15]), .DIB15(di[33]),
        .DIA16(di[16]), .DIB16(di[34]),
        .DIA17(di[17]), .DIB17(di[35]),
        .ADA0(BE0),
        .ADA1(BE1),
        .ADA2(BE2),
        .ADA3(BE3),
        .ADA4(1'b0),
        .ADA5(ad_w[0]),
        .ADA6(ad_w[1]),
        .ADA7(ad_w[2]),
        .ADA8(ad_w[3]),
        .ADA9(ad_w[4]),
        .ADA10(ad_w[5]),
        .ADA11(ad_w[6]),
        .ADA12(ad_w[7]),
        .ADA13(ad_w[8]),
        .ADB0(ad_r[0]),
        .ADB1(ad_r[1]),
        .ADB2(ad_r[2]),
        .ADB3(ad_r[3]),
        .ADB4(ad_r[4]),
        .ADB5(ad_r[5]),
        .ADB6(ad_r[6]),
        .ADB7(ad_r[7]),
        .ADB8(ad_r[8]),
        .ADB9(ad_r[9]),
        .ADB10(ad_r[10]),
        .ADB11(ad_r[11]),
        .ADB12(ad_r[12]),
        .ADB13(ad_r[13]),
        .DOA0(do_a[0]), .DOB0(do_b[0]),
        .DOA1(do_a[1]), .DOB1(do_b[1]),
        .DOA2(do_a[2]), .DOB2(do_b[2]),
        .DOA3(do_a[3]), .DOB3(do_b[3]),
        .DOA4(do_a[4]), .DOB4(do_b[4]),
        .DOA5(do_a[5]), .DOB5(do_b[5]),
        .DOA6(do_a[6]), .DOB6(do_b[6]),
        .DOA7(do_a[7]), .DOB7(do_b[7]),
        .DOA8(do_a[8]), .DOB8(do_b[8]),
        .DOA9(do_a[9]), .DOB9(do_b[9]),
        .DOA10(do_a[10]), .DOB10(do_b[10]),
        .DOA11(do_a[11]), .DOB11(do_b[11]),
        .DOA12(do_a[12]), .DOB12(do_b[12]),
        .DOA13(do_a[13]), .DOB13(do_b[13]),
        .DOA14(do_a[14]), .DOB14(do_b[14]),
        .DOA15(do_a[15]), .DOB15(do_b[15]),
        .DOA16(do_a[16]), .DOB16(do_b[16]),
        .DOA17(do_a[17]), .DOB17(do_b[17]),
        .CEA(CEW), .OCEA(1'b1), .CLKA(CLKW), .WEA(1'b1), .RSTA(RST), .CSA2(CSW2), .CSA1(CSW1), .CSA0(CSW0),
        .CEB(CER), .OCEB(OCER), .CLKB(CLKR), .WEB(1'b0), .RSTB(RST), .CSB2(CSR2), .CSB1(CSR1), .CSB0(CSR0)
    );

    assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = {18'd0, do_b};

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
