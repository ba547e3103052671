// Ring of 256 crossing records in three 192-bit rows each.
module crossing_ring (
    input  wire         clk_core,
    input  wire         core_run,
    input  wire         reset_kept,       // core reset synchronized on assertion
    input  wire         crossing_marker,

    // RECORD OF THE CURRENT CROSSING
    input  wire         record_live,      // the decision crossing and every tick since are out of reset
    input  wire [7:0]   record_slot,
    input  wire [575:0] record_rows,      // rows 0, 1, 2 from the top

    // READ PORT
    // A row addressed in tick t is on read_data in tick t + 2, from the block RAM's output
    // register, so nothing in the reader starts at the block RAM's slow array output.
    input  wire [9:0]   read_address,     // slot, row
    output wire [191:0] read_data
);

    // WRITE REGISTER
    // Row r is taken in tick phase r and written one tick later, so rows 0, 1 and 2 are
    // written in phases 1, 2 and 0. The builder addresses row r one tick before phase r
    // (rows 0, 1 and 2 in phases 2, 0 and 1), so a read and a write in the same tick are
    // always on different rows.
    wire [1:0] tick_phase;
    reg        write_pending = 1'b0;
    reg [9:0]  write_address = 10'd0;

    tick_counter write_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    always @(posedge clk_core)
        if (core_run) begin
            write_pending <= record_live && !reset_kept && tick_phase != 2'd3;
            write_address <= {record_slot, tick_phase};
        end

    // Each third of the row selects with its own tick counter
    wire [191:0] write_row;

    genvar part;
    generate
        for (part = 0; part < 3; part = part + 1) begin : row_part
            wire [1:0] part_phase;
            reg [63:0] row_bits = 64'd0;

            tick_counter part_tick (
                .clk             (clk_core),
                .crossing_marker (crossing_marker),
                .phase           (part_phase)
            );

            always @(posedge clk_core)
                if (core_run)
                    case (part_phase)
                        2'd0:    row_bits <= record_rows[384 + 64*part +: 64];
                        2'd1:    row_bits <= record_rows[192 + 64*part +: 64];
                        default: row_bits <= record_rows[64*part +: 64];
                    endcase

            assign write_row[64*part +: 64] = row_bits;
        end
    endgenerate

    // MEMORY
    // Eleven DP16KD columns of 1,024 x 18, written on port A and read on port B through the
    // output register. Both ports stay 18 bits wide because yosys and nextpnr put the halves of
    // a 36-bit read on opposite output pins. Only the writes stop in a core reset. The read
    // port and its register keep running, so a copy that a reset cuts still reads whole rows.
    localparam COLUMNS = 11;

    wire [18*COLUMNS-1:0] write_word = {{(18*COLUMNS-192){1'b0}}, write_row};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18*COLUMNS-1:0] read_word;          // top six bits left open
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0]           write_pins = {write_address, 4'b0011};    // both byte enables set
    wire [13:0]           read_pins = {read_address, 4'b0000};
    wire                  write_enable = write_pending && !reset_kept;

    assign read_data = read_word[191:0];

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
                .REGMODE_B    ("OUTREG"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .GSR          ("AUTO")
            ) memory (
                .CLKA (clk_core), .CEA (core_run), .WEA (write_enable), .OCEA (1'b1), .RSTA (1'b0),
                .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (write_pins[13]), .ADA12 (write_pins[12]), .ADA11 (write_pins[11]),
                .ADA10 (write_pins[10]), .ADA9 (write_pins[9]), .ADA8 (write_pins[8]), .ADA7 (write_pins[7]),
                .ADA6 (write_pins[6]), .ADA5 (write_pins[5]), .ADA4 (write_pins[4]), .ADA3 (write_pins[3]),
                .ADA2 (write_pins[2]), .ADA1 (write_pins[1]), .ADA0 (write_pins[0]),
                .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]),
                .DIA13 (data_in[13]), .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]),
                .DIA9 (data_in[9]), .DIA8 (data_in[8]), .DIA7 (data_in[7]), .DIA6 (data_in[6]),
                .DIA5 (data_in[5]), .DIA4 (data_in[4]), .DIA3 (data_in[3]), .DIA2 (data_in[2]),
                .DIA1 (data_in[1]), .DIA0 (data_in[0]),
                .DOA17 (port_a_data[17]), .DOA16 (port_a_data[16]), .DOA15 (port_a_data[15]),
                .DOA14 (port_a_data[14]), .DOA13 (port_a_data[13]), .DOA12 (port_a_data[12]),
                .DOA11 (port_a_data[11]), .DOA10 (port_a_data[10]), .DOA9 (port_a_data[9]),
                .DOA8 (port_a_data[8]), .DOA7 (port_a_data[7]), .DOA6 (port_a_data[6]),
                .DOA5 (port_a_data[5]), .DOA4 (port_a_data[4]), .DOA3 (port_a_data[3]),
                .DOA2 (port_a_data[2]), .DOA1 (port_a_data[1]), .DOA0 (port_a_data[0]),

                .CLKB (clk_core), .CEB (core_run), .WEB (1'b0), .OCEB (core_run), .RSTB (1'b0),
                .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (read_pins[13]), .ADB12 (read_pins[12]), .ADB11 (read_pins[11]),
                .ADB10 (read_pins[10]), .ADB9 (read_pins[9]), .ADB8 (read_pins[8]), .ADB7 (read_pins[7]),
                .ADB6 (read_pins[6]), .ADB5 (read_pins[5]), .ADB4 (read_pins[4]), .ADB3 (read_pins[3]),
                .ADB2 (read_pins[2]), .ADB1 (read_pins[1]), .ADB0 (read_pins[0]),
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
