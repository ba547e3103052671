// Injection and spy memories of one source, 2,048 crossings each.
module source_memories #(
    parameter FRAME_BITS = 96
) (
    input  wire                   clk_core,
    input  wire                   crossing_marker,

    // INJECTION, CORE SIDE
    input  wire [10:0]            bunch_address,      // bunch count of this crossing, modulo 2,048
    output reg  [FRAME_BITS-13:0] injection_payload = {(FRAME_BITS-12){1'b0}},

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

    // INJECTION MEMORY
    // One block RAM per frame byte in its 2,048 x 9 mode, so a bus word fills two whole RAMs
    // and never needs a read first. The core side reads at every edge, and its address is
    // the same in all three ticks of a crossing.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [FRAME_BITS-1:0] injection_core;     // bits 11:0 never reach the capture
    /* verilator lint_on UNUSEDSIGNAL */
    wire [FRAME_BITS-1:0] injection_window;

    genvar b;
    generate
        for (b = 0; b < BYTES; b = b + 1) begin : injection_byte
            localparam WIDTH = (FRAME_BITS - 8 * b < 8) ? FRAME_BITS - 8 * b : 8;
            localparam integer WORD = b / 2;
            localparam LOW = 8 * (b % 2);

            (* no_rw_check *)
            reg [WIDTH-1:0] ram [0:2047];
            reg [WIDTH-1:0] core_read = {WIDTH{1'b0}};
            reg [WIDTH-1:0] window_read = {WIDTH{1'b0}};

            always @(posedge clk_core)
                core_read <= ram[bunch_address];

            always @(posedge clk_core)
                if (window_write && window_word == WORD[2:0])
                    ram[window_crossing] <= window_write_data[LOW +: WIDTH];
                else
                    window_read <= ram[window_crossing];

            assign injection_core[8*b +: WIDTH] = core_read;
            assign injection_window[8*b +: WIDTH] = window_read;
        end
    endgenerate

    wire [1:0] tick_phase;

    tick_counter payload_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    // The capture takes the payload in tick phase 2
    always @(posedge clk_core)
        if (tick_phase == 2'd1)
            injection_payload <= injection_core[FRAME_BITS-1:12];

    // SPY MEMORY
    // The bus never writes it, so a crossing is one word of payload and both flags.
    (* no_rw_check *)
    reg [PAYLOAD_BITS+1:0] spy [0:2047];
    reg [PAYLOAD_BITS+1:0] spy_read = {(PAYLOAD_BITS+2){1'b0}};

    always @(posedge clk_core) begin
        if (spy_write)
            spy[spy_address] <= {spy_injected, spy_valid, spy_payload};
        spy_read <= spy[window_crossing];
    end

    // WINDOW WORDS
    // The block RAM outputs are registered once before the word selection, to keep the
    // selection off their clock-to-output time. Bits 11:0 of a spy frame read 0.
    reg [FRAME_BITS-1:0]   injection_held = {FRAME_BITS{1'b0}};
    reg [PAYLOAD_BITS+1:0] spy_held = {(PAYLOAD_BITS+2){1'b0}};

    always @(posedge clk_core) begin
        injection_held <= injection_window;
        spy_held <= spy_read;
    end

    wire [127:0] injection_words = {{(128-FRAME_BITS){1'b0}}, injection_held};
    wire [127:0] spy_words = {14'd0, spy_held[PAYLOAD_BITS+1:PAYLOAD_BITS],
                              {(112-FRAME_BITS){1'b0}}, spy_held[PAYLOAD_BITS-1:0], 12'd0};
    wire [127:0] words = window_spy ? spy_words : injection_words;

    always @(posedge clk_core)
        window_read_data <= words[16*window_word +: 16];

endmodule
