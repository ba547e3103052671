// Dual-clock packet FIFO of 64 frames from the memory domain to the Ethernet transmit domain.
module packet_fifo (
    // WRITE SIDE
    input  wire        clk_mem,
    input  wire        mem_run,
    output reg  [6:0]  space = 7'd64,       // free frames seen in clk_mem
    input  wire        write,
    input  wire [3:0]  write_beat,
    input  wire [31:0] write_data,
    input  wire        commit,

    // READ SIDE
    input  wire        clk_tx,
    input  wire        tx_run,
    output wire [6:0]  visible,             // committed frames seen in clk_tx, modulo 128
    input  wire [9:0]  read_address,        // frame in bits 9:4, beat in bits 3:0
    output reg  [31:0] read_data = 32'd0,   // two cycles after its address
    input  wire [6:0]  release_pointer
);

    function automatic [6:0] binary(input [6:0] gray);
        integer bit_index;
        begin
            binary[6] = gray[6];
            for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1)
                binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // MEMORY
    // 1,024 x 32 in two DP16KD of 1,024 x 18, one write and one read port.
    reg [31:0] memory [0:1023];

    // WRITE SIDE
    // The committed pointer sits outside the memory reset, so a frame cut by a reset is
    // written again whole and never committed twice.
    reg [6:0] committed = 7'd0;
    reg [6:0] committed_gray = 7'd0;

    always @(posedge clk_mem)
        if (mem_run && write)
            memory[{committed[5:0], write_beat}] <= write_data;

    always @(posedge clk_mem)
        if (mem_run && commit) begin
            committed      <= committed + 7'd1;
            committed_gray <= (committed + 7'd1) ^ ((committed + 7'd1) >> 1);
        end

    // SPACE
    wire [6:0] follower_gray_mem;
    wire [6:0] follower_mem = binary(follower_gray_mem);

    // A commit counts at once, so a writer that looks at the space in the cycle after its
    // commit never overfills the FIFO.
    always @(posedge clk_mem)
        if (mem_run)
            space <= 7'd64 - (committed + {6'd0, commit} - follower_mem);

    // READ SIDE
    // The block RAM output goes through a fabric register before the transmitter uses it,
    // so read_data follows read_address by two cycles.
    reg [31:0] read_word = 32'd0;

    always @(posedge clk_tx)
        if (tx_run) begin
            read_word <= memory[read_address];
            read_data <= read_word;
        end

    wire [6:0] committed_gray_tx;

    assign visible = binary(committed_gray_tx);

    // RELEASE FOLLOWER
    // The release pointer jumps by up to 16 frames, so only this follower, which steps one
    // frame per cycle, crosses back in Gray code.
    reg [6:0] follower = 7'd0;
    reg [6:0] follower_gray = 7'd0;

    always @(posedge clk_tx)
        if (tx_run && follower != release_pointer) begin
            follower      <= follower + 7'd1;
            follower_gray <= (follower + 7'd1) ^ ((follower + 7'd1) >> 1);
        end

    // POINTER CROSSINGS
    synchronizer #(.WIDTH(7)) committed_sync (
        .clk      (clk_tx),
        .async_in (committed_gray),
        .sync_out (committed_gray_tx)
    );

    synchronizer #(.WIDTH(7)) follower_sync (
        .clk      (clk_mem),
        .async_in (follower_gray),
        .sync_out (follower_gray_mem)
    );

endmodule
