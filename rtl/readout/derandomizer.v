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

    // MEMORY
    // Six PDPW16KD, 512 x 36. Frame f holds rows 4f to 4f + 2.
    (* no_rw_check *)
    reg [191:0] rows [0:511];
    integer     entry;

    initial
        for (entry = 0; entry < 512; entry = entry + 1)
            rows[entry] = 192'd0;

    // WRITE SIDE
    // No reset: the pointers survive a core reset and hold while the core PLL is unlocked.
    reg [7:0] write_frame = 8'd0;
    reg [7:0] write_gray = 8'd0;
    wire [7:0] write_next = write_frame + 8'd1;

    always @(posedge clk_core)
        if (core_run) begin
            if (row_write)
                rows[row_address] <= row_data;
            if (frame_commit) begin
                write_frame <= write_next;
                write_gray <= to_gray(write_next);
            end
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
    reg  [191:0] row_out = 192'd0;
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
            row_out <= rows[{fetch_frame[6:0], read_row}];
            read_data <= row_out;
        end

endmodule
