// Ring of 256 crossing records in three 192-bit rows each.
module crossing_ring (
    input  wire         clk_core,
    input  wire         core_run,
    input  wire         reset_core,
    input  wire         crossing_marker,

    // RECORD OF THE CURRENT CROSSING
    input  wire         record_live,      // the decision crossing and every tick since are out of reset
    input  wire [7:0]   record_slot,
    input  wire [575:0] record_rows,      // rows 0, 1, 2 from the top

    // READ PORT
    // A row addressed in tick t is on read_data in tick t + 2: the block RAM's own register,
    // then a fabric register, so nothing in the reader starts at the block RAM's slow output.
    input  wire [9:0]   read_address,     // slot, row
    output reg  [191:0] read_data = 192'd0
);

    (* no_rw_check *)
    reg [191:0] rows [0:1023];
    integer     entry;

    // Block RAM starts at zero, and epoch 0 never matches a queued accept.
    initial
        for (entry = 0; entry < 1024; entry = entry + 1)
            rows[entry] = 192'd0;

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
            write_pending <= record_live && !reset_core && tick_phase != 2'd3;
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
    // Only the writes stop in a core reset. The read port and its registers keep running, so
    // a copy that a reset cuts still reads whole rows.
    reg [191:0] read_word = 192'd0;

    always @(posedge clk_core) begin
        if (core_run && write_pending && !reset_core)
            rows[write_address] <= write_row;
        if (core_run) begin
            read_word <= rows[read_address];
            read_data <= read_word;
        end
    end

endmodule
