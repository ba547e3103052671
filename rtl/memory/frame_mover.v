// Frame ring in the SDRAM between the derandomizer and the packet FIFO.
module frame_mover (
    input  wire         clk,
    input  wire         run,
    input  wire         reset,

    // DERANDOMIZER READ SIDE
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   derandomizer_level,     // checks only
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         derandomizer_waiting,   // level != 0 in the next cycle
    output wire [1:0]   derandomizer_read_row,
    input  wire [191:0] derandomizer_read_data,
    output wire         derandomizer_fetched,   // frame read out, cycle 18 of its write
    output wire         derandomizer_release,   // frame whole at the pins, cycle 24

    // PACKET FIFO WRITE SIDE
    input  wire [6:0]   packet_fifo_space,
    output wire         packet_fifo_write,
    output wire [3:0]   packet_fifo_beat,
    output wire [31:0]  packet_fifo_data,
    output reg          packet_fifo_commit = 1'b0,

    // CONTROLLER
    output reg          write_request = 1'b0,
    output wire [19:0]  write_frame,
    output reg          read_request = 1'b0,
    output wire [19:0]  read_frame,
    input  wire         read_start,
    input  wire         fetch_valid,
    input  wire [3:0]   fetch_beat,
    output reg  [31:0]  write_data,
    input  wire         write_done,
    input  wire         write_release,
    input  wire         read_valid,
    input  wire [3:0]   read_beat,
    input  wire [31:0]  read_data,

    output wire [20:0]  ring_level
);

    // RING POINTERS
    // The read issue pointer steps when a read starts, and a frame leaves the ring when its
    // last beat reaches the packet FIFO, so a frame still on its way there is neither read
    // twice nor counted as free space. The requests use only counts that step with the
    // pointers, so that none of them waits on a pointer compare:
    //   level   frames in the ring, written and not yet through to the packet FIFO
    //   flight  reads started and not yet through, 0 to 2
    //   unread  write_pointer - read_issue, and unread_any = unread != 0
    reg [20:0] write_pointer = 21'd0;
    reg [20:0] read_issue = 21'd0;
    reg [20:0] level = 21'd0;
    reg [1:0]  flight = 2'd0;
    reg [20:0] unread = 21'd0;
    reg        unread_any = 1'b0;
    reg [2:0]  settle = 3'd0;

    wire read_in_flight = flight != 2'd0;
    wire last_beat = read_valid && read_beat == 4'd15;

    assign ring_level = level;

    // The derandomizer level takes up to three cycles to show a release, and the packet FIFO
    // space with its register here up to four to show a commit, so no access is chosen on them
    // before then.
    wire [20:0] level_after = level + {20'd0, write_done} - {20'd0, last_beat};
    wire [2:0]  settle_after = last_beat ? 3'd4 : write_done ? 3'd3
                             : settle != 3'd0 ? settle - 3'd1 : 3'd0;
    wire        unread_any_after = (write_done && !read_start) ? 1'b1
                                 : (read_start && !write_done) ? unread != 21'd1 : unread_any;

    always @(posedge clk)
        if (reset) begin
            write_pointer <= 21'd0;
            read_issue <= 21'd0;
            level <= 21'd0;
            flight <= 2'd0;
            unread <= 21'd0;
            unread_any <= 1'b0;
            packet_fifo_commit <= 1'b0;
            settle <= 3'd0;
        end else if (run) begin
            if (write_done)
                write_pointer <= write_pointer + 1'b1;
            if (read_start)
                read_issue <= read_issue + 1'b1;
            level <= level_after;
            flight <= flight + {1'b0, read_start} - {1'b0, last_beat};
            unread <= unread + {20'd0, write_done} - {20'd0, read_start};
            unread_any <= unread_any_after;
            packet_fifo_commit <= last_beat;
            settle <= settle_after;
        end

    // REQUESTS
    // The packet FIFO sits by the Ethernet pins, so its space is taken through a register here.
    // A late view of a read by the transmitter only understates the room. The two compares take
    // the space alone, so that they can sit by the FIFO and the reads in flight enter only the
    // last LUT before the read request, beside the controller. Both are kept as nets for that.
    reg  fifo_room = 1'b0;
    (* keep *) wire room_idle = packet_fifo_space != 7'd0;
    (* keep *) wire room_busy = packet_fifo_space[6:1] != 6'd0;
    wire fifo_room_next = read_in_flight ? room_busy : room_idle;

    always @(posedge clk)
        fifo_room <= fifo_room_next;

    // Both requests are registers formed from the next state of their terms, so the choice of
    // an access in the controller starts from them and not from the counts.
    wire settle_next = reset ? 1'b1 : run ? settle_after == 3'd0 : settle == 3'd0;
    wire full_next   = reset ? 1'b0 : run ? level_after[20] : level[20];
    wire unread_next = reset ? 1'b0 : run ? unread_any_after : unread_any;

    always @(posedge clk) begin
        write_request <= settle_next && derandomizer_waiting && !full_next;
        read_request  <= settle_next && unread_next && fifo_room_next;
    end

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks both requests in every cycle.
`ifdef TICK_CHECK_SCOPE
    always @(posedge clk)
        if (write_request != (settle == 3'd0 && derandomizer_level != 8'd0 && !ring_level[20])
                || read_request != (settle == 3'd0 && unread_any && fifo_room)) begin
            $display("[%0t] FAIL: %m registered request differs from the counts", $time);
            $fatal(1);
        end
`endif

    assign write_frame   = write_pointer[19:0];
    assign read_frame    = read_issue[19:0];

    // WRITE BEATS
    // Row r holds beats 6r to 6r + 5, word 12r in bits 191:176.
    reg [3:0] fetched_beat = 4'd0;
    reg [3:0] select_beat = 4'd0;

    assign derandomizer_read_row = !fetch_valid     ? 2'd0 :
                                   fetch_beat < 4'd6  ? 2'd0 :
                                   fetch_beat < 4'd12 ? 2'd1 : 2'd2;
    assign derandomizer_fetched = write_done;
    assign derandomizer_release = write_release;

    always @(posedge clk)
        if (run) begin
            fetched_beat <= fetch_beat;
            select_beat <= fetched_beat;
        end

    always @(*)
        case (select_beat)
            4'd0, 4'd6, 4'd12: write_data = derandomizer_read_data[191:160];
            4'd1, 4'd7, 4'd13: write_data = derandomizer_read_data[159:128];
            4'd2, 4'd8, 4'd14: write_data = derandomizer_read_data[127:96];
            4'd3, 4'd9, 4'd15: write_data = derandomizer_read_data[95:64];
            4'd4, 4'd10:       write_data = derandomizer_read_data[63:32];
            default:           write_data = derandomizer_read_data[31:0];
        endcase

    // READ BEATS
    assign packet_fifo_write = read_valid;
    assign packet_fifo_beat  = read_beat;
    assign packet_fifo_data  = read_data;

endmodule
