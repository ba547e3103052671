// Injection and spy memories of one source, 2,048 crossings each.
module source_memories #(
    parameter FRAME_BITS = 96
) (
    input  wire                   clk_core,
    input  wire                   crossing_marker,

    // INJECTION, CORE SIDE
    input  wire [10:0]            bunch_address,      // bunch count of this crossing, modulo 2,048
    output wire [FRAME_BITS-13:0] injection_payload,  // block RAM output registers

    // SPY, CORE SIDE
    input  wire                   spy_write,
    input  wire [10:0]            spy_address,
    input  wire [FRAME_BITS-13:0] spy_payload,
    input  wire                   spy_valid,
    input  wire                   spy_injected,

    // WINDOW SIDE
    input  wire [10:0]            window_crossing,
    input  wire [2:0]             window_word,
    input  wire                   window_spy,
    input  wire                   window_write,       // word into the injection memory
    input  wire [15:0]            window_write_data,
    output reg  [15:0]            window_read_data = 16'd0
);

    localparam BYTES = (FRAME_BITS + 7) / 8;
    localparam PAYLOAD_BITS = FRAME_BITS - 12;
    localparam SPY_BITS = PAYLOAD_BITS + 2;
    localparam SPY_BLOCKS = (SPY_BITS + 8) / 9;

    wire [1:0] tick_phase;

    tick_counter payload_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    // WINDOW PORT REGISTERS
    // The window has no latency bound, so its address, data and write enable are taken into
    // registers beside the block RAMs before they reach the pins.
    reg [10:0] window_address = 11'd0;
    reg [15:0] window_data = 16'd0;
    reg [7:0]  window_word_write = 8'd0;

    always @(posedge clk_core) begin
        window_address <= window_crossing;
        window_data <= window_write_data;
        window_word_write <= window_write ? 8'd1 << window_word : 8'd0;
    end

    // SPY WRITE REGISTERS
    // The decision path holds a crossing's frames from the end of its phase 2 through the
    // next crossing, so the write can wait one tick and lands at the end of phase 1.
    reg                spy_write_due = 1'b0;
    reg [10:0]         spy_write_address = 11'd0;
    reg [SPY_BITS-1:0] spy_write_word = {SPY_BITS{1'b0}};

    always @(posedge clk_core) begin
        spy_write_due <= spy_write;
        spy_write_address <= spy_address;
        spy_write_word <= {spy_injected, spy_valid, spy_payload};
    end

    // INJECTION MEMORY
    // One DP16KD per frame byte in its 2,048 x 9 mode, so a bus word fills two whole blocks
    // and never needs a read first. Port A is the window, port B the core. The core address is
    // read at the end of phase 0 and the port B output register loads at the end of phase 1,
    // so the capture in phase 2 takes the output register itself. Port A reads at every edge
    // into its output register and a fabric register.
    wire [13:0]           window_pins = {window_address, 3'b000};
    wire [13:0]           core_pins = {bunch_address, 3'b000};
    wire                  payload_load = tick_phase == 2'd1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9*BYTES-1:0]    injection_core;       // ninth bit of each block left open
    wire [9*BYTES-1:0]    injection_window;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar b;
    generate
        for (b = 0; b < BYTES; b = b + 1) begin : injection_byte
            localparam WIDTH = (FRAME_BITS - 8 * b < 8) ? FRAME_BITS - 8 * b : 8;
            localparam integer WORD = b / 2;
            localparam LOW = 8 * (b % 2);

            wire [8:0] data_in = {{(9-WIDTH){1'b0}}, window_data[LOW +: WIDTH]};
            wire [8:0] window_out;
            wire [8:0] core_out;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [8:0] window_high;
            wire [8:0] core_high;
            /* verilator lint_on UNUSEDSIGNAL */

            assign injection_window[9*b +: 9] = window_out;
            assign injection_core[9*b +: 9] = core_out;

            DP16KD #(
                .DATA_WIDTH_A (9),
                .DATA_WIDTH_B (9),
                .REGMODE_A    ("OUTREG"),
                .REGMODE_B    ("OUTREG"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .GSR          ("AUTO")
            ) ram (
                .CLKA (clk_core), .CEA (1'b1), .WEA (window_word_write[WORD]), .OCEA (1'b1), .RSTA (1'b0),
                .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (window_pins[13]), .ADA12 (window_pins[12]), .ADA11 (window_pins[11]), .ADA10 (window_pins[10]),
                .ADA9 (window_pins[9]), .ADA8 (window_pins[8]), .ADA7 (window_pins[7]), .ADA6 (window_pins[6]),
                .ADA5 (window_pins[5]), .ADA4 (window_pins[4]), .ADA3 (window_pins[3]), .ADA2 (window_pins[2]),
                .ADA1 (window_pins[1]), .ADA0 (window_pins[0]),
                .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
                .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0), .DIA8 (data_in[8]), .DIA7 (data_in[7]),
                .DIA6 (data_in[6]), .DIA5 (data_in[5]), .DIA4 (data_in[4]), .DIA3 (data_in[3]),
                .DIA2 (data_in[2]), .DIA1 (data_in[1]), .DIA0 (data_in[0]),
                .DOA17 (window_high[8]), .DOA16 (window_high[7]), .DOA15 (window_high[6]), .DOA14 (window_high[5]),
                .DOA13 (window_high[4]), .DOA12 (window_high[3]), .DOA11 (window_high[2]), .DOA10 (window_high[1]),
                .DOA9 (window_high[0]), .DOA8 (window_out[8]), .DOA7 (window_out[7]), .DOA6 (window_out[6]),
                .DOA5 (window_out[5]), .DOA4 (window_out[4]), .DOA3 (window_out[3]), .DOA2 (window_out[2]),
                .DOA1 (window_out[1]), .DOA0 (window_out[0]),

                .CLKB (clk_core), .CEB (1'b1), .WEB (1'b0), .OCEB (payload_load), .RSTB (1'b0),
                .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (core_pins[13]), .ADB12 (core_pins[12]), .ADB11 (core_pins[11]), .ADB10 (core_pins[10]),
                .ADB9 (core_pins[9]), .ADB8 (core_pins[8]), .ADB7 (core_pins[7]), .ADB6 (core_pins[6]),
                .ADB5 (core_pins[5]), .ADB4 (core_pins[4]), .ADB3 (core_pins[3]), .ADB2 (core_pins[2]),
                .ADB1 (core_pins[1]), .ADB0 (core_pins[0]),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
                .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
                .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
                .DOB17 (core_high[8]), .DOB16 (core_high[7]), .DOB15 (core_high[6]), .DOB14 (core_high[5]),
                .DOB13 (core_high[4]), .DOB12 (core_high[3]), .DOB11 (core_high[2]), .DOB10 (core_high[1]),
                .DOB9 (core_high[0]), .DOB8 (core_out[8]), .DOB7 (core_out[7]), .DOB6 (core_out[6]),
                .DOB5 (core_out[5]), .DOB4 (core_out[4]), .DOB3 (core_out[3]), .DOB2 (core_out[2]),
                .DOB1 (core_out[1]), .DOB0 (core_out[0])
            );
        end
    endgenerate

    // Frame bit 8b + i sits in bit 9b + i
    /* verilator lint_off UNUSEDSIGNAL */
    wire [FRAME_BITS-1:0] injection_frame;      // bits 11:0 never reach the capture
    /* verilator lint_on UNUSEDSIGNAL */
    wire [FRAME_BITS-1:0] injection_bytes;

    generate
        for (b = 0; b < BYTES; b = b + 1) begin : injection_unpack
            localparam WIDTH = (FRAME_BITS - 8 * b < 8) ? FRAME_BITS - 8 * b : 8;

            assign injection_frame[8*b +: WIDTH] = injection_core[9*b +: WIDTH];
            assign injection_bytes[8*b +: WIDTH] = injection_window[9*b +: WIDTH];
        end
    endgenerate

    assign injection_payload = injection_frame[FRAME_BITS-1:12];

    // SPY MEMORY
    // The bus never writes it, so a crossing is one word of payload and both flags, in blocks
    // of nine bits. Port A is the core write, port B the window read.
    wire [9*SPY_BLOCKS-1:0] spy_in = {{(9*SPY_BLOCKS-SPY_BITS){1'b0}}, spy_write_word};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9*SPY_BLOCKS-1:0] spy_out;                 // top of the last block left open
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0]             spy_pins = {spy_write_address, 3'b000};

    genvar block;
    generate
        for (block = 0; block < SPY_BLOCKS; block = block + 1) begin : spy
            wire [8:0] data_in = spy_in[9*block +: 9];
            wire [8:0] data_out;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] port_a_data;
            wire [8:0]  data_high;
            /* verilator lint_on UNUSEDSIGNAL */

            assign spy_out[9*block +: 9] = data_out;

            DP16KD #(
                .DATA_WIDTH_A (9),
                .DATA_WIDTH_B (9),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .GSR          ("AUTO")
            ) ram (
                .CLKA (clk_core), .CEA (spy_write_due), .WEA (1'b1), .OCEA (1'b1), .RSTA (1'b0),
                .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (spy_pins[13]), .ADA12 (spy_pins[12]), .ADA11 (spy_pins[11]), .ADA10 (spy_pins[10]),
                .ADA9 (spy_pins[9]), .ADA8 (spy_pins[8]), .ADA7 (spy_pins[7]), .ADA6 (spy_pins[6]),
                .ADA5 (spy_pins[5]), .ADA4 (spy_pins[4]), .ADA3 (spy_pins[3]), .ADA2 (spy_pins[2]),
                .ADA1 (spy_pins[1]), .ADA0 (spy_pins[0]),
                .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
                .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0), .DIA8 (data_in[8]), .DIA7 (data_in[7]),
                .DIA6 (data_in[6]), .DIA5 (data_in[5]), .DIA4 (data_in[4]), .DIA3 (data_in[3]),
                .DIA2 (data_in[2]), .DIA1 (data_in[1]), .DIA0 (data_in[0]),
                .DOA17 (port_a_data[17]), .DOA16 (port_a_data[16]), .DOA15 (port_a_data[15]), .DOA14 (port_a_data[14]),
                .DOA13 (port_a_data[13]), .DOA12 (port_a_data[12]), .DOA11 (port_a_data[11]), .DOA10 (port_a_data[10]),
                .DOA9 (port_a_data[9]), .DOA8 (port_a_data[8]), .DOA7 (port_a_data[7]), .DOA6 (port_a_data[6]),
                .DOA5 (port_a_data[5]), .DOA4 (port_a_data[4]), .DOA3 (port_a_data[3]), .DOA2 (port_a_data[2]),
                .DOA1 (port_a_data[1]), .DOA0 (port_a_data[0]),

                .CLKB (clk_core), .CEB (1'b1), .WEB (1'b0), .OCEB (1'b1), .RSTB (1'b0),
                .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (window_pins[13]), .ADB12 (window_pins[12]), .ADB11 (window_pins[11]), .ADB10 (window_pins[10]),
                .ADB9 (window_pins[9]), .ADB8 (window_pins[8]), .ADB7 (window_pins[7]), .ADB6 (window_pins[6]),
                .ADB5 (window_pins[5]), .ADB4 (window_pins[4]), .ADB3 (window_pins[3]), .ADB2 (window_pins[2]),
                .ADB1 (window_pins[1]), .ADB0 (window_pins[0]),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
                .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
                .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
                .DOB17 (data_high[8]), .DOB16 (data_high[7]), .DOB15 (data_high[6]), .DOB14 (data_high[5]),
                .DOB13 (data_high[4]), .DOB12 (data_high[3]), .DOB11 (data_high[2]), .DOB10 (data_high[1]),
                .DOB9 (data_high[0]), .DOB8 (data_out[8]), .DOB7 (data_out[7]), .DOB6 (data_out[6]),
                .DOB5 (data_out[5]), .DOB4 (data_out[4]), .DOB3 (data_out[3]), .DOB2 (data_out[2]),
                .DOB1 (data_out[1]), .DOB0 (data_out[0])
            );
        end
    endgenerate

    // WINDOW WORDS
    // The output registers of the blocks are registered once more in the fabric before the
    // word selection. Bits 11:0 of a spy frame read 0.
    reg [FRAME_BITS-1:0] injection_held = {FRAME_BITS{1'b0}};
    reg [SPY_BITS-1:0]   spy_held = {SPY_BITS{1'b0}};

    always @(posedge clk_core) begin
        injection_held <= injection_bytes;
        spy_held <= spy_out[SPY_BITS-1:0];
    end

    wire [127:0] injection_words = {{(128-FRAME_BITS){1'b0}}, injection_held};
    wire [127:0] spy_words = {14'd0, spy_held[PAYLOAD_BITS+1:PAYLOAD_BITS],
                              {(112-FRAME_BITS){1'b0}}, spy_held[PAYLOAD_BITS-1:0], 12'd0};
    wire [127:0] words = window_spy ? spy_words : injection_words;

    always @(posedge clk_core)
        window_read_data <= words[16*window_word +: 16];

endmodule
