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
    input  wire [WIDTH-1:0] injection_payload,  // loads at the end of tick phase 1
    input  wire [WIDTH-1:0] arrival_payload,
    input  wire [WIDTH-1:0] capture_live_next,
    input  wire             capture_newest_next,

    output reg  [WIDTH-1:0] payload = {WIDTH{1'b0}},
    output reg              valid = 1'b0,
    output reg              injected = 1'b0,
    output reg              ready = 1'b0
);

    localparam WORD = WIDTH + 3;
    localparam BLOCKS = (WORD + 17) / 18;

    // RING
    // Frame n is taken into a write register at the end of crossing n, written from there at
    // the end of phase 0 of crossing n + 1, and read at the end of phase 0 of crossing n + D.
    // The block RAM output register takes the word at the end of phase 1, so the selection
    // logic below sees a register and not the RAM array. A delay of 0 takes the capture itself.
    reg  [7:0]            read_index = 8'd0;
    reg  [WORD-1:0]       write_hold = {WORD{1'b0}};
    reg  [7:0]            write_index = 8'd0;
    reg                   write_due = 1'b0;
    wire [18*BLOCKS-1:0]  write_word = {{(18*BLOCKS-WORD){1'b0}}, write_hold};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18*BLOCKS-1:0]  read_word;          // top of the last block left open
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

    // Each block is a DP16KD of 1,024 x 18, of which 256 rows are used, written on port A and
    // read on port B. Both ports stay 18 bits wide because yosys and nextpnr put the halves of a
    // 36-bit read on opposite output pins.
    wire [13:0] write_pins = {2'b00, write_index, 4'b0011};     // both byte enables set
    wire [13:0] read_pins = {2'b00, read_index, 4'b0000};

    genvar block;
    generate
        for (block = 0; block < BLOCKS; block = block + 1) begin : ring
            wire [17:0] data_in = write_word[18*block +: 18];
            wire [17:0] data_out;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] port_a_data;
            /* verilator lint_on UNUSEDSIGNAL */

            assign read_word[18*block +: 18] = data_out;

            DP16KD #(
                .DATA_WIDTH_A (18),
                .DATA_WIDTH_B (18),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .GSR          ("AUTO")
            ) memory (
                .CLKA (clk_core), .CEA (write_due), .WEA (1'b1), .OCEA (1'b1), .RSTA (1'b0),
                .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (write_pins[13]), .ADA12 (write_pins[12]), .ADA11 (write_pins[11]), .ADA10 (write_pins[10]),
                .ADA9 (write_pins[9]), .ADA8 (write_pins[8]), .ADA7 (write_pins[7]), .ADA6 (write_pins[6]),
                .ADA5 (write_pins[5]), .ADA4 (write_pins[4]), .ADA3 (write_pins[3]), .ADA2 (write_pins[2]),
                .ADA1 (write_pins[1]), .ADA0 (write_pins[0]),
                .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]), .DIA13 (data_in[13]),
                .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]), .DIA9 (data_in[9]), .DIA8 (data_in[8]),
                .DIA7 (data_in[7]), .DIA6 (data_in[6]), .DIA5 (data_in[5]), .DIA4 (data_in[4]), .DIA3 (data_in[3]),
                .DIA2 (data_in[2]), .DIA1 (data_in[1]), .DIA0 (data_in[0]),
                .DOA17 (port_a_data[17]), .DOA16 (port_a_data[16]), .DOA15 (port_a_data[15]), .DOA14 (port_a_data[14]),
                .DOA13 (port_a_data[13]), .DOA12 (port_a_data[12]), .DOA11 (port_a_data[11]), .DOA10 (port_a_data[10]),
                .DOA9 (port_a_data[9]), .DOA8 (port_a_data[8]), .DOA7 (port_a_data[7]), .DOA6 (port_a_data[6]),
                .DOA5 (port_a_data[5]), .DOA4 (port_a_data[4]), .DOA3 (port_a_data[3]), .DOA2 (port_a_data[2]),
                .DOA1 (port_a_data[1]), .DOA0 (port_a_data[0]),

                .CLKB (clk_core), .CEB (read_enable), .WEB (1'b0), .OCEB (word_load), .RSTB (1'b0),
                .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (read_pins[13]), .ADB12 (read_pins[12]), .ADB11 (read_pins[11]), .ADB10 (read_pins[10]),
                .ADB9 (read_pins[9]), .ADB8 (read_pins[8]), .ADB7 (read_pins[7]), .ADB6 (read_pins[6]),
                .ADB5 (read_pins[5]), .ADB4 (read_pins[4]), .ADB3 (read_pins[3]), .ADB2 (read_pins[2]),
                .ADB1 (read_pins[1]), .ADB0 (read_pins[0]),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
                .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
                .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
                .DOB17 (data_out[17]), .DOB16 (data_out[16]), .DOB15 (data_out[15]), .DOB14 (data_out[14]),
                .DOB13 (data_out[13]), .DOB12 (data_out[12]), .DOB11 (data_out[11]), .DOB10 (data_out[10]),
                .DOB9 (data_out[9]), .DOB8 (data_out[8]), .DOB7 (data_out[7]), .DOB6 (data_out[6]),
                .DOB5 (data_out[5]), .DOB4 (data_out[4]), .DOB3 (data_out[3]), .DOB2 (data_out[2]),
                .DOB1 (data_out[1]), .DOB0 (data_out[0])
            );
        end
    endgenerate

    // OUTPUT FOR THE NEXT CROSSING
    // A slot not written since reset reads as invalid.
    reg [8:0] filled = 9'd0;     // captures since reset, up to 256

    wire [WORD-1:0] selected = (delay == 8'd0) ? capture_word : forward ? write_hold : ring_word;
    wire            written = filled >= {1'b0, delay};

    // PAYLOAD SELECTION A TICK AHEAD
    // The ring output, the injection payload and the arrival frame load at the end of the tick
    // before the capture, so only their selects are taken ahead. Every other choice is resolved
    // into early_payload. The newest event bit of the link still picks the arrival frame in the
    // capture tick, so a frame that arrives in the last tick of a late window is kept.
    reg             take_ring = 1'b0;
    reg             take_injection = 1'b0;
    reg             take_arrival = 1'b0;
    reg [WIDTH-1:0] early_payload = {WIDTH{1'b0}};

    (* keep *) wire early_hold = delay != 8'd0 && forward;
    (* keep *) wire early_live = delay == 8'd0;

    always @(posedge clk_core) begin
        take_ring <= delay != 8'd0 && !forward;
        take_injection <= delay == 8'd0 && capture_injected;
        take_arrival <= delay == 8'd0 && capture_newest_next;
        early_payload <= ({WIDTH{early_hold}} & write_hold[WIDTH-1:0])
                       | ({WIDTH{early_live}} & capture_live_next);
    end

    wire [WIDTH-1:0] selected_payload = take_arrival ? arrival_payload
                                      : early_payload | ({WIDTH{take_ring}} & ring_word[WIDTH-1:0])
                                        | ({WIDTH{take_injection}} & injection_payload);

`ifdef TICK_CHECK_SCOPE
    integer checked_captures = 0;
    integer arrival_captures = 0;

    always @(posedge clk_core)
        if (!reset_core && capture) begin
            if (selected_payload !== selected[WIDTH-1:0]) begin
                $display("[%0t] FAIL: %m payload selected a tick ahead is %h, the capture selection gives %h",
                         $time, selected_payload, selected[WIDTH-1:0]);
                $fatal(1);
            end
            checked_captures <= checked_captures + 1;
            if (take_arrival)
                arrival_captures <= arrival_captures + 1;
        end

    final
        if ($test$plusargs("lookahead_counts"))
            $display("%m: payload look-ahead compared in %0d captures, %0d taken from a last-tick event",
                     checked_captures, arrival_captures);
`endif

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
            payload <= selected_payload;
            valid <= selected[WIDTH] && written;
            ready <= selected[WIDTH+1] && written;
            injected <= selected[WIDTH+2] && written;
        end
    end

endmodule
