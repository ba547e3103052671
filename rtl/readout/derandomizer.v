// Dual-clock frame FIFO of 128 frames from the core into the memory domain.
module derandomizer (
    // CORE SIDE
    input  wire         clk_core,
    input  wire         core_run,
    input  wire         row_write,
    input  wire [8:0]   row_address,             // frame, row
    input  wire [191:0] row_data,
    input  wire         frame_commit,
    output reg  [7:0]   read_frame_core = 8'd0,  // read pointer seen in the core
    output reg  [7:0]   level_core = 8'd0,

    // MEMORY SIDE
    input  wire         clk_mem,
    input  wire         mem_run,
    output reg  [7:0]   level_mem = 8'd0,
    input  wire [1:0]   read_row,
    output reg  [191:0] read_data = 192'd0,
    input  wire         fetched_frame,           // read out, the next frame may be fetched
    input  wire         release_frame            // whole in the SDRAM, its slot is free
);

    function [7:0] to_gray(input [7:0] binary);
        to_gray = binary ^ {1'b0, binary[7:1]};
    endfunction

    function [7:0] from_gray(input [7:0] gray);
        integer bit_index;
        begin
            from_gray[7] = gray[7];
            for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // WRITE SIDE
    // No reset: the pointers survive a core reset and hold while the core PLL is unlocked.
    reg [7:0] write_frame = 8'd0;
    reg [7:0] write_gray = 8'd0;
    wire [7:0] write_next = write_frame + 8'd1;

    always @(posedge clk_core)
        if (core_run && frame_commit) begin
            write_frame <= write_next;
            write_gray <= to_gray(write_next);
        end

    // READ POINTER INTO THE CORE
    reg [7:0] read_gray = 8'd0;
    (* async_reg = "true" *) reg [7:0] read_gray_first = 8'd0;
    (* async_reg = "true" *) reg [7:0] read_gray_core = 8'd0;

    always @(posedge clk_core)
        if (core_run) begin
            read_gray_first <= read_gray;
            read_gray_core <= read_gray_first;
            read_frame_core <= from_gray(read_gray_core);
            level_core <= write_frame - read_frame_core;
        end

    // WRITE POINTER INTO THE MEMORY DOMAIN
    (* async_reg = "true" *) reg [7:0] write_gray_first = 8'd0;
    (* async_reg = "true" *) reg [7:0] write_gray_mem = 8'd0;

    always @(posedge clk_mem)
        if (mem_run) begin
            write_gray_first <= write_gray;
            write_gray_mem <= write_gray_first;
        end

    // READ SIDE
    // The fetch pointer moves on when a frame has been read out and the read pointer when it is
    // whole in the SDRAM, a few cycles later. While the run enable is low the fetch pointer
    // falls back to the read pointer, so a frame cut at the pins is fetched again. The level
    // is taken from the fetch pointer after a fetch, so it never counts a fetched frame.
    reg  [7:0]   read_frame = 8'd0;
    reg  [7:0]   fetch_frame = 8'd0;
    wire [191:0] row_out;
    wire [7:0]   read_next = read_frame + 8'd1;
    wire [7:0]   fetch_next = fetch_frame + 8'd1;
    wire [7:0]   fetch_after = fetched_frame ? fetch_next : fetch_frame;

    always @(posedge clk_mem)
        if (!mem_run)
            fetch_frame <= read_frame;
        else begin
            if (fetched_frame)
                fetch_frame <= fetch_next;
            if (release_frame) begin
                read_frame <= read_next;
                read_gray <= to_gray(read_next);
            end
            level_mem <= from_gray(write_gray_mem) - fetch_after;
            read_data <= row_out;
        end

    // MEMORY
    // Eleven DP16KD columns of 1,024 x 18, written on port A and read on port B. Frame f holds
    // rows 4f to 4f + 2. Both ports stay 18 bits wide because yosys and nextpnr put the halves
    // of a 36-bit read on opposite output pins.
    localparam COLUMNS = 11;

    wire [18*COLUMNS-1:0] write_word = {{(18*COLUMNS-192){1'b0}}, row_data};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18*COLUMNS-1:0] read_word;          // top six bits left open
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0]           write_pins = {1'b0, row_address, 4'b0011};    // both byte enables set
    wire [13:0]           read_pins = {1'b0, fetch_frame[6:0], read_row, 4'b0000};

    assign row_out = read_word[191:0];

    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : rows
            wire [17:0] data_in = write_word[18*column +: 18];
            wire [17:0] data_out;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] port_a_data;
            /* verilator lint_on UNUSEDSIGNAL */

            assign read_word[18*column +: 18] = data_out;

            DP16KD #(
                .DATA_WIDTH_A (18),
                .DATA_WIDTH_B (18),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("NOREG"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .GSR          ("AUTO")
            ) memory (
                .CLKA (clk_core), .CEA (core_run), .WEA (row_write), .OCEA (1'b1), .RSTA (1'b0),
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

                .CLKB (clk_mem), .CEB (mem_run), .WEB (1'b0), .OCEB (1'b1), .RSTB (1'b0),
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

endmodule
