// Simulation model of the ECP5 18 Kbit block RAM.
`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter GSR = "ENABLED";
    parameter WID = 0;
    parameter INIT_DATA = "STATIC";
    parameter DIA17MUX = "DIA17";
    parameter DIA16MUX = "DIA16";
    parameter DIA15MUX = "DIA15";
    parameter DIA14MUX = "DIA14";
    parameter DIA13MUX = "DIA13";
    parameter DIA12MUX = "DIA12";
    parameter DIA11MUX = "DIA11";
    parameter DIA10MUX = "DIA10";
    parameter DIA9MUX = "DIA9";
    parameter DIA8MUX = "DIA8";
    parameter DIA7MUX = "DIA7";
    parameter DIA6MUX = "DIA6";
    parameter DIA5MUX = "DIA5";
    parameter DIA4MUX = "DIA4";
    parameter DIA3MUX = "DIA3";
    parameter DIA2MUX = "DIA2";
    parameter DIA1MUX = "DIA1";
    parameter DIA0MUX = "DIA0";
    parameter ADA13MUX = "ADA13";
    parameter ADA12MUX = "ADA12";
    parameter ADA11MUX = "ADA11";
    parameter ADA10MUX = "ADA10";
    parameter ADA9MUX = "ADA9";
    parameter ADA8MUX = "ADA8";
    parameter ADA7MUX = "ADA7";
    parameter ADA6MUX = "ADA6";
    parameter ADA5MUX = "ADA5";
    parameter ADA4MUX = "ADA4";
    parameter ADA3MUX = "ADA3";
    parameter ADA2MUX = "ADA2";
    parameter ADA1MUX = "ADA1";
    parameter ADA0MUX = "ADA0";
    parameter CEAMUX = "CEA";
    parameter OCEAMUX = "OCEA";
    parameter CLKAMUX = "CLKA";
    parameter WEAMUX = "WEA";
    parameter RSTAMUX = "RSTA";
    parameter CSA2MUX = "CSA2";
    parameter CSA1MUX = "CSA1";
    parameter CSA0MUX = "CSA0";
    parameter DOA17MUX = "DOA17";
    parameter DOA16MUX = "DOA16";
    parameter DOA15MUX = "DOA15";
    parameter DOA14MUX = "DOA14";
    parameter DOA13MUX = "DOA13";
    parameter DOA12MUX = "DOA12";
    parameter DOA11MUX = "DOA11";
    parameter DOA10MUX = "DOA10";
    parameter DOA9MUX = "DOA9";
    parameter DOA8MUX = "DOA8";
    parameter DOA7MUX = "DOA7";
    parameter DOA6MUX = "DOA6";
    parameter DOA5MUX = "DOA5";
    parameter DOA4MUX = "DOA4";
    parameter DOA3MUX = "DOA3";
    parameter DOA2MUX = "DOA2";
    parameter DOA1MUX = "DOA1";
    parameter DOA0MUX = "DOA0";
    parameter DIB17MUX = "DIB17";
    parameter DIB16MUX = "DIB16";
    parameter DIB15MUX = "DIB15";
    parameter DIB14MUX = "DIB14";
    parameter DIB13MUX = "DIB13";
    parameter DIB12MUX = "DIB12";
    parameter DIB11MUX = "DIB11";
    parameter DIB10MUX = "DIB10";
    parameter DIB9MUX = "DIB9";
    parameter DIB8MUX = "DIB8";
    parameter DIB7MUX = "DIB7";
    parameter DIB6MUX = "DIB6";
    parameter DIB5MUX = "DIB5";
    parameter DIB4MUX = "DIB4";
    parameter DIB3MUX = "DIB3";
    parameter DIB2MUX = "DIB2";
    parameter DIB1MUX = "DIB1";
    parameter DIB0MUX = "DIB0";
    parameter ADB13MUX = "ADB13";
    parameter ADB12MUX = "ADB12";
    parameter ADB11MUX = "ADB11";
    parameter ADB10MUX = "ADB10";
    parameter ADB9MUX = "ADB9";
    parameter ADB8MUX = "ADB8";
    parameter ADB7MUX = "ADB7";
    parameter ADB6MUX = "ADB6";
    parameter ADB5MUX = "ADB5";
    parameter ADB4MUX = "ADB4";
    parameter ADB3MUX = "ADB3";
    parameter ADB2MUX = "ADB2";
    parameter ADB1MUX = "ADB1";
    parameter ADB0MUX = "ADB0";
    parameter CEBMUX = "CEB";
    parameter OCEBMUX = "OCEB";
    parameter CLKBMUX = "CLKB";
    parameter WEBMUX = "WEB";
    parameter RSTBMUX = "RSTB";
    parameter CSB2MUX = "CSB2";
    parameter CSB1MUX = "CSB1";
    parameter CSB0MUX = "CSB0";
    parameter DOB17MUX = "DOB17";
    parameter DOB16MUX = "DOB16";
    parameter DOB15MUX = "DOB15";
    parameter DOB14MUX = "DOB14";
    parameter DOB13MUX = "DOB13";
    parameter DOB12MUX = "DOB12";
    parameter DOB11MUX = "DOB11";
    parameter DOB10MUX = "DOB10";
    parameter DOB9MUX = "DOB9";
    parameter DOB8MUX = "DOB8";
    parameter DOB7MUX = "DOB7";
    parameter DOB6MUX = "DOB6";
    parameter DOB5MUX = "DOB5";
    parameter DOB4MUX = "DOB4";
    parameter DOB3MUX = "DOB3";
    parameter DOB2MUX = "DOB2";
    parameter DOB1MUX = "DOB1";
    parameter DOB0MUX = "DOB0";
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

    // PINS
    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    reg  [17:0] do_a = 18'd0;
    reg  [17:0] do_b = 18'd0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;

    // SETTINGS
    localparam       PDP = DATA_WIDTH_A == 36;
    localparam [2:0] CS_A = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
    localparam [2:0] CS_B = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
    localparam       ASYNC = RESETMODE == "ASYNC";

    wire clk_a = CLKA ^ (CLKAMUX == "INV");
    wire clk_b = CLKB ^ (CLKBMUX == "INV");
    wire ce_a  = CEA ^ (CEAMUX == "INV");
    wire ce_b  = CEB ^ (CEBMUX == "INV");
    wire oce_a = OCEA ^ (OCEAMUX == "INV");
    wire oce_b = OCEB ^ (OCEBMUX == "INV");
    wire we_a  = WEA ^ (WEAMUX == "INV");
    wire we_b  = WEB ^ (WEBMUX == "INV");
    wire rst_a = RSTA ^ (RSTAMUX == "INV");
    wire rst_b = RSTB ^ (RSTBMUX == "INV");
    wire [2:0] cs_a = {CSA2 ^ (CSA2MUX == "INV"), CSA1 ^ (CSA1MUX == "INV"), CSA0 ^ (CSA0MUX == "INV")};
    wire [2:0] cs_b = {CSB2 ^ (CSB2MUX == "INV"), CSB1 ^ (CSB1MUX == "INV"), CSB0 ^ (CSB0MUX == "INV")};

    function automatic bit valid_width(input integer width);
        valid_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    initial begin
        if (DIA0MUX != "DIA0" ||
            DIA1MUX != "DIA1" ||
            DIA2MUX != "DIA2" ||
            DIA3MUX != "DIA3" ||
            DIA4MUX != "DIA4" ||
            DIA5MUX != "DIA5" ||
            DIA6MUX != "DIA6" ||
            DIA7MUX != "DIA7" ||
            DIA8MUX != "DIA8" ||
            DIA9MUX != "DIA9" ||
            DIA10MUX != "DIA10" ||
            DIA11MUX != "DIA11" ||
            DIA12MUX != "DIA12" ||
            DIA13MUX != "DIA13" ||
            DIA14MUX != "DIA14" ||
            DIA15MUX != "DIA15" ||
            DIA16MUX != "DIA16" ||
            DIA17MUX != "DIA17" ||
            ADA0MUX != "ADA0" ||
            ADA1MUX != "ADA1" ||
            ADA2MUX != "ADA2" ||
            ADA3MUX != "ADA3" ||
            ADA4MUX != "ADA4" ||
            ADA5MUX != "ADA5" ||
            ADA6MUX != "ADA6" ||
            ADA7MUX != "ADA7" ||
            ADA8MUX != "ADA8" ||
            ADA9MUX != "ADA9" ||
            ADA10MUX != "ADA10" ||
            ADA11MUX != "ADA11" ||
            ADA12MUX != "ADA12" ||
            ADA13MUX != "ADA13" ||
            DOA0MUX != "DOA0" ||
            DOA1MUX != "DOA1" ||
            DOA2MUX != "DOA2" ||
            DOA3MUX != "DOA3" ||
            DOA4MUX != "DOA4" ||
            DOA5MUX != "DOA5" ||
            DOA6MUX != "DOA6" ||
            DOA7MUX != "DOA7" ||
            DOA8MUX != "DOA8" ||
            DOA9MUX != "DOA9" ||
            DOA10MUX != "DOA10" ||
            DOA11MUX != "DOA11" ||
            DOA12MUX != "DOA12" ||
            DOA13MUX != "DOA13" ||
            DOA14MUX != "DOA14" ||
            DOA15MUX != "DOA15" ||
            DOA16MUX != "DOA16" ||
            DOA17MUX != "DOA17" ||
            DIB0MUX != "DIB0" ||
            DIB1MUX != "DIB1" ||
            DIB2MUX != "DIB2" ||
            DIB3MUX != "DIB3" ||
            DIB4MUX != "DIB4" ||
            DIB5MUX != "DIB5" ||
            DIB6MUX != "DIB6" ||
            DIB7MUX != "DIB7" ||
            DIB8MUX != "DIB8" ||
            DIB9MUX != "DIB9" ||
            DIB10MUX != "DIB10" ||
            DIB11MUX != "DIB11" ||
            DIB12MUX != "DIB12" ||
            DIB13MUX != "DIB13" ||
            DIB14MUX != "DIB14" ||
            DIB15MUX != "DIB15" ||
            DIB16MUX != "DIB16" ||
            DIB17MUX != "DIB17" ||
            ADB0MUX != "ADB0" ||
            ADB1MUX != "ADB1" ||
            ADB2MUX != "ADB2" ||
            ADB3MUX != "ADB3" ||
            ADB4MUX != "ADB4" ||
            ADB5MUX != "ADB5" ||
            ADB6MUX != "ADB6" ||
            ADB7MUX != "ADB7" ||
            ADB8MUX != "ADB8" ||
            ADB9MUX != "ADB9" ||
            ADB10MUX != "ADB10" ||
            ADB11MUX != "ADB11" ||
            ADB12MUX != "ADB12" ||
            ADB13MUX != "ADB13" ||
            DOB0MUX != "DOB0" ||
            DOB1MUX != "DOB1" ||
            DOB2MUX != "DOB2" ||
            DOB3MUX != "DOB3" ||
            DOB4MUX != "DOB4" ||
            DOB5MUX != "DOB5" ||
            DOB6MUX != "DOB6" ||
            DOB7MUX != "DOB7" ||
            DOB8MUX != "DOB8" ||
            DOB9MUX != "DOB9" ||
            DOB10MUX != "DOB10" ||
            DOB11MUX != "DOB11" ||
            DOB12MUX != "DOB12" ||
            DOB13MUX != "DOB13" ||
            DOB14MUX != "DOB14" ||
            DOB15MUX != "DOB15" ||
            DOB16MUX != "DOB16" ||
            DOB17MUX != "DOB17") $display("%m: data and address pin inversion is not modelled");
        if (!valid_width(DATA_WIDTH_A) || !valid_width(DATA_WIDTH_B))
            $display("%m: data widths %0d and %0d are not valid", DATA_WIDTH_A, DATA_WIDTH_B);

        // A 36-bit read is refused. yosys takes the low half of the word from DOA and nextpnr's
        // PDPW16KD packing from DOB, and neither says which one the silicon drives.
        if (DATA_WIDTH_B == 36)
            $fatal(1, "%m: a 36-bit read port is not modelled, its output order is not established");
    end

    // CONTENTS
    // 2,048 units of nine bits. An 18-bit word is two units, low byte first. The 1, 2 and 4-bit
    // views use the low eight bits of each unit.
    reg [8:0] mem [0:2047];

    function automatic [319:0] initval(input integer i);
        case (i)
            0: initval = INITVAL_00;
            1: initval = INITVAL_01;
            2: initval = INITVAL_02;
            3: initval = INITVAL_03;
            4: initval = INITVAL_04;
            5: initval = INITVAL_05;
            6: initval = INITVAL_06;
            7: initval = INITVAL_07;
            8: initval = INITVAL_08;
            9: initval = INITVAL_09;
            10: initval = INITVAL_0A;
            11: initval = INITVAL_0B;
            12: initval = INITVAL_0C;
            13: initval = INITVAL_0D;
            14: initval = INITVAL_0E;
            15: initval = INITVAL_0F;
            16: initval = INITVAL_10;
            17: initval = INITVAL_11;
            18: initval = INITVAL_12;
            19: initval = INITVAL_13;
            20: initval = INITVAL_14;
            21: initval = INITVAL_15;
            22: initval = INITVAL_16;
            23: initval = INITVAL_17;
            24: initval = INITVAL_18;
            25: initval = INITVAL_19;
            26: initval = INITVAL_1A;
            27: initval = INITVAL_1B;
            28: initval = INITVAL_1C;
            29: initval = INITVAL_1D;
            30: initval = INITVAL_1E;
            31: initval = INITVAL_1F;
            32: initval = INITVAL_20;
            33: initval = INITVAL_21;
            34: initval = INITVAL_22;
            35: initval = INITVAL_23;
            36: initval = INITVAL_24;
            37: initval = INITVAL_25;
            38: initval = INITVAL_26;
            39: initval = INITVAL_27;
            40: initval = INITVAL_28;
            41: initval = INITVAL_29;
            42: initval = INITVAL_2A;
            43: initval = INITVAL_2B;
            44: initval = INITVAL_2C;
            45: initval = INITVAL_2D;
            46: initval = INITVAL_2E;
            47: initval = INITVAL_2F;
            48: initval = INITVAL_30;
            49: initval = INITVAL_31;
            50: initval = INITVAL_32;
            51: initval = INITVAL_33;
            52: initval = INITVAL_34;
            53: initval = INITVAL_35;
            54: initval = INITVAL_36;
            55: initval = INITVAL_37;
            56: initval = INITVAL_38;
            57: initval = INITVAL_39;
            58: initval = INITVAL_3A;
            59: initval = INITVAL_3B;
            60: initval = INITVAL_3C;
            61: initval = INITVAL_3D;
            62: initval = INITVAL_3E;
            63: initval = INITVAL_3F;
            default: initval = 320'h0;
        endcase
    endfunction

    initial begin : load
        reg [319:0] row;
        reg [17:0]  word;
        for (int i = 0; i < 64; i++) begin
            row = initval(i);
            for (int j = 0; j < 16; j++) begin
                word = row[j * 20 +: 18];
                mem[i * 32 + j * 2]     = word[8:0];
                mem[i * 32 + j * 2 + 1] = word[17:9];
            end
        end
    end

    function automatic [35:0] read_word(input integer width, input [13:0] ad);
        reg [8:0] unit;
        read_word = 36'd0;
        unit = mem[ad[13:3]];
        case (width)
            1:  read_word[0]    = unit[ad[2:0]];
            2:  read_word[1:0]  = unit[ad[2:1] * 2 +: 2];
            4:  read_word[3:0]  = unit[ad[2] * 4 +: 4];
            9:  read_word[8:0]  = unit;
            18: read_word[17:0] = {mem[{ad[13:4], 1'b1}], mem[{ad[13:4], 1'b0}]};
            default: read_word  = {mem[{ad[13:5], 2'd3}], mem[{ad[13:5], 2'd2}],
                                   mem[{ad[13:5], 2'd1}], mem[{ad[13:5], 2'd0}]};
        endcase
    endfunction

    // Returns the word as it reads after the write, and queues the write.
    task automatic write_word(input integer width, input [13:0] ad, input [35:0] data,
                              output [35:0] after);
        reg [8:0] unit;
        after = read_word(width, ad);
        unit  = mem[ad[13:3]];
        case (width)
            1:  begin unit[ad[2:0]] = data[0];           after[0]   = data[0];   end
            2:  begin unit[ad[2:1] * 2 +: 2] = data[1:0]; after[1:0] = data[1:0]; end
            4:  begin unit[ad[2] * 4 +: 4] = data[3:0];   after[3:0] = data[3:0]; end
            9:  begin unit = data[8:0];                   after[8:0] = data[8:0]; end
            default: ;
        endcase
        if (width <= 9)
            mem[ad[13:3]] <= unit;
        else if (width == 18) begin
            for (int b = 0; b < 2; b++)
                if (ad[b]) begin
                    mem[{ad[13:4], b[0]}] <= data[b * 9 +: 9];
                    after[b * 9 +: 9] = data[b * 9 +: 9];
                end
        end else begin
            for (int b = 0; b < 4; b++)
                if (ad[b]) begin
                    mem[{ad[13:5], b[1:0]}] <= data[b * 9 +: 9];
                    after[b * 9 +: 9] = data[b * 9 +: 9];
                end
        end
    endtask

    // PORTS
    // One process serves both ports, so a write and a read of the same unit on coincident
    // edges always return the old contents in either simulator. The 36-bit write mode writes
    // through port A (DIA low half, DIB high half, ADA3..0 as byte enables), as both yosys and
    // nextpnr map it.
    reg [35:0] latch_a = 36'd0;
    reg [35:0] latch_b = 36'd0;
    reg [35:0] hold_a  = 36'd0;
    reg [35:0] hold_b  = 36'd0;
    reg        last_clk_a = 1'b0;
    reg        last_clk_b = 1'b0;
    bit        started = 1'b0;

    localparam [1:0] THROUGH = {WRITEMODE_B == "WRITETHROUGH", WRITEMODE_A == "WRITETHROUGH"};
    localparam [1:0] BEFORE  = {WRITEMODE_B == "READBEFOREWRITE", WRITEMODE_A == "READBEFOREWRITE"};
    localparam [1:0] OUTREG  = {REGMODE_B == "OUTREG", REGMODE_A == "OUTREG"};

    task automatic port_edge(input integer width, input bit new_data, input bit old_data, input bit outreg,
                             input [13:0] ad, input [35:0] data, input bit ce, input bit oce,
                             input bit we, input bit rst, input bit selected, input bit read_port,
                             input bit write_port, inout [35:0] latch, inout [35:0] hold);
        reg [35:0] after;
        if (!ASYNC && rst) begin
            latch = 36'd0;
            hold  = 36'd0;
        end else begin
            if (outreg && oce)
                hold = latch;
            if (ce && selected) begin
                if (we && write_port) begin
                    write_word(width, ad, data, after);
                    if (read_port && new_data)
                        latch = after;
                    else if (read_port && old_data)
                        latch = read_word(width, ad);
                end else if (read_port) begin
                    latch = read_word(width, ad);
                end
            end
        end
    endtask

    always @(clk_a or clk_b or rst_a or rst_b) begin : ports
        reg [35:0] latch;
        reg [35:0] hold;
        if (ASYNC && rst_a) begin
            latch_a <= 36'd0;
            hold_a  <= 36'd0;
        end
        if (ASYNC && rst_b) begin
            latch_b <= 36'd0;
            hold_b  <= 36'd0;
        end
        // The first evaluation only takes the clock levels, so that setting up an inverted
        // clock at time zero is not taken as an edge.
        if (!started) begin
            started    = 1'b1;
            last_clk_a = clk_a;
            last_clk_b = clk_b;
        end
        if (clk_a && !last_clk_a && !(ASYNC && rst_a)) begin
            latch = latch_a;
            hold  = hold_a;
            port_edge(DATA_WIDTH_A, THROUGH[0], BEFORE[0], OUTREG[0], ad_a, {di_b, di_a}, ce_a, oce_a,
                      PDP ? 1'b1 : we_a, rst_a, cs_a == CS_A, !PDP, 1'b1, latch, hold);
            latch_a <= latch;
            hold_a  <= hold;
        end
        if (clk_b && !last_clk_b && !(ASYNC && rst_b)) begin
            latch = latch_b;
            hold  = hold_b;
            port_edge(DATA_WIDTH_B, THROUGH[1], BEFORE[1], OUTREG[1], ad_b, {18'd0, di_b}, ce_b, oce_b,
                      we_b, rst_b, cs_b == CS_B, 1'b1, !PDP, latch, hold);
            latch_b <= latch;
            hold_b  <= hold;
        end
        last_clk_a = clk_a;
        last_clk_b = clk_b;
    end

    wire [35:0] out_a = OUTREG[0] ? hold_a : latch_a;
    wire [35:0] out_b = OUTREG[1] ? hold_b : latch_b;

    always @* begin
        do_a = out_a[17:0];
        do_b = out_b[17:0];
    end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
