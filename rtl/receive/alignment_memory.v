// Alignment delay of one source, 0 to 255 crossings, in block RAM.
module alignment_memory #(
    parameter WIDTH = 84
) (
    input  wire             clk_core,
    input  wire             reset_core,
    input  wire [1:0]       tick_phase,
    input  wire [7:0]       crossing_index,   // local crossing number, modulo 256
    input  wire [7:0]       delay,

    input  wire             capture,          // tick phase 2 of the capture crossing
    input  wire [WIDTH-1:0] capture_payload,
    input  wire             capture_valid,
    input  wire             capture_injected,
    input  wire             capture_ready,

    output reg  [WIDTH-1:0] payload = {WIDTH{1'b0}},
    output reg              valid = 1'b0,
    output reg              injected = 1'b0,
    output reg              ready = 1'b0
);

    localparam WORD = WIDTH + 3;
    localparam BLOCKS = (WORD + 35) / 36;

    // RING
    // Frame n is taken into a write register at the end of crossing n, written from there at
    // the end of phase 0 of crossing n + 1, and read at the end of phase 0 of crossing n + D.
    // The block RAM output register takes the word at the end of phase 1, so the selection
    // logic below sees a register and not the RAM array. A delay of 0 takes the capture itself.
    reg  [7:0]            read_index = 8'd0;
    reg  [WORD-1:0]       write_hold = {WORD{1'b0}};
    reg  [7:0]            write_index = 8'd0;
    reg                   write_due = 1'b0;
    wire [36*BLOCKS-1:0]  write_word = {{(36*BLOCKS-WORD){1'b0}}, write_hold};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36*BLOCKS-1:0]  read_word;          // top of the last block left open
    /* verilator lint_on UNUSEDSIGNAL */
    wire [WORD-1:0]       ring_word = read_word[WORD-1:0];

    wire [WORD-1:0] capture_word = {capture_injected, capture_ready, capture_valid, capture_payload};

    always @(posedge clk_core) begin
        if (tick_phase == 2'd2)
            read_index <= crossing_index + 8'd1 - delay;

        write_due <= capture;
        if (capture) begin
            write_hold <= capture_word;
            write_index <= crossing_index;
        end
    end

    // COLLISION
    // A delay of 1 reads the slot that is written on the same edge, and the block RAM gives
    // no defined data then. Such a read is replaced by the write register, which holds the
    // same frame until the next capture and equals the slot at any other time. The addresses
    // are compared rather than the delay, so a delay change gives the slot it gave before.
    reg forward = 1'b0;

    always @(posedge clk_core)
        if (tick_phase == 2'd0)
            forward <= read_index == write_index;

    // The read port is enabled in phases 0 and 1, both times at the same address, so the
    // output register holds the phase-0 read whether or not the clock enable also gates it.
    wire read_enable = tick_phase != 2'd2;
    wire word_load   = tick_phase == 2'd1;

    genvar block;
    generate
        for (block = 0; block < BLOCKS; block = block + 1) begin : ring
            wire [35:0] data_in = write_word[36*block +: 36];
            wire [35:0] data_out;

            assign read_word[36*block +: 36] = data_out;

            // 512 x 36, of which 256 rows are used
            PDPW16KD #(
                .DATA_WIDTH_W (36),
                .DATA_WIDTH_R (36),
                .REGMODE      ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_W   ("0b000"),
                .CSDECODE_R   ("0b000"),
                .GSR          ("AUTO")
            ) memory (
                .CLKW (clk_core), .CEW (write_due), .CSW2 (1'b0), .CSW1 (1'b0), .CSW0 (1'b0),
                .BE3 (1'b1), .BE2 (1'b1), .BE1 (1'b1), .BE0 (1'b1),
                .ADW8 (1'b0), .ADW7 (write_index[7]), .ADW6 (write_index[6]),
                .ADW5 (write_index[5]), .ADW4 (write_index[4]), .ADW3 (write_index[3]),
                .ADW2 (write_index[2]), .ADW1 (write_index[1]), .ADW0 (write_index[0]),
                .DI35 (data_in[35]), .DI34 (data_in[34]), .DI33 (data_in[33]), .DI32 (data_in[32]),
                .DI31 (data_in[31]), .DI30 (data_in[30]), .DI29 (data_in[29]), .DI28 (data_in[28]),
                .DI27 (data_in[27]), .DI26 (data_in[26]), .DI25 (data_in[25]), .DI24 (data_in[24]),
                .DI23 (data_in[23]), .DI22 (data_in[22]), .DI21 (data_in[21]), .DI20 (data_in[20]),
                .DI19 (data_in[19]), .DI18 (data_in[18]), .DI17 (data_in[17]), .DI16 (data_in[16]),
                .DI15 (data_in[15]), .DI14 (data_in[14]), .DI13 (data_in[13]), .DI12 (data_in[12]),
                .DI11 (data_in[11]), .DI10 (data_in[10]), .DI9 (data_in[9]), .DI8 (data_in[8]),
                .DI7 (data_in[7]), .DI6 (data_in[6]), .DI5 (data_in[5]), .DI4 (data_in[4]),
                .DI3 (data_in[3]), .DI2 (data_in[2]), .DI1 (data_in[1]), .DI0 (data_in[0]),

                .CLKR (clk_core), .CER (read_enable), .OCER (word_load), .RST (1'b0),
                .CSR2 (1'b0), .CSR1 (1'b0), .CSR0 (1'b0),
                .ADR13 (1'b0), .ADR12 (read_index[7]), .ADR11 (read_index[6]),
                .ADR10 (read_index[5]), .ADR9 (read_index[4]), .ADR8 (read_index[3]),
                .ADR7 (read_index[2]), .ADR6 (read_index[1]), .ADR5 (read_index[0]),
                .ADR4 (1'b0), .ADR3 (1'b0), .ADR2 (1'b0), .ADR1 (1'b0), .ADR0 (1'b0),
                .DO35 (data_out[35]), .DO34 (data_out[34]), .DO33 (data_out[33]),
                .DO32 (data_out[32]), .DO31 (data_out[31]), .DO30 (data_out[30]),
                .DO29 (data_out[29]), .DO28 (data_out[28]), .DO27 (data_out[27]),
                .DO26 (data_out[26]), .DO25 (data_out[25]), .DO24 (data_out[24]),
                .DO23 (data_out[23]), .DO22 (data_out[22]), .DO21 (data_out[21]),
                .DO20 (data_out[20]), .DO19 (data_out[19]), .DO18 (data_out[18]),
                .DO17 (data_out[17]), .DO16 (data_out[16]), .DO15 (data_out[15]),
                .DO14 (data_out[14]), .DO13 (data_out[13]), .DO12 (data_out[12]),
                .DO11 (data_out[11]), .DO10 (data_out[10]), .DO9 (data_out[9]), .DO8 (data_out[8]),
                .DO7 (data_out[7]), .DO6 (data_out[6]), .DO5 (data_out[5]), .DO4 (data_out[4]),
                .DO3 (data_out[3]), .DO2 (data_out[2]), .DO1 (data_out[1]), .DO0 (data_out[0])
            );
        end
    endgenerate

    // OUTPUT FOR THE NEXT CROSSING
    // A slot not written since reset reads as invalid.
    reg [8:0] filled = 9'd0;     // captures since reset, up to 256

    wire [WORD-1:0] selected = (delay == 8'd0) ? capture_word : forward ? write_hold : ring_word;
    wire            written = filled >= {1'b0, delay};

    always @(posedge clk_core) begin
        if (reset_core) begin
            filled <= 9'd0;
            payload <= {WIDTH{1'b0}};
            valid <= 1'b0;
            injected <= 1'b0;
            ready <= 1'b0;
        end else if (capture) begin
            if (!filled[8])
                filled <= filled + 9'd1;
            payload <= selected[WIDTH-1:0];
            valid <= selected[WIDTH] && written;
            ready <= selected[WIDTH+1] && written;
            injected <= selected[WIDTH+2] && written;
        end
    end

endmodule
