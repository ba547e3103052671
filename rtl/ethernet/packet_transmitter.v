// Packet builder and MAC transmit, one byte per transmit clock cycle.
module packet_transmitter (
    input  wire        clk_tx,
    input  wire        tx_run,
    input  wire        reset_tx,

    // SETTINGS COPY, STILL WHILE SENDING
    input  wire [47:0] destination_mac,
    input  wire [47:0] source_mac,
    input  wire [31:0] destination_ip,
    input  wire [31:0] source_ip,
    input  wire [15:0] destination_port,
    input  wire [15:0] source_port,
    input  wire [15:0] timeout,          // microseconds
    input  wire        enable,
    output reg         sending = 1'b0,

    // START CONDITIONS
    input  wire        link_up,
    input  wire        pause_toggle,     // synchronized in clk_tx
    input  wire [15:0] pause_quanta,

    // PACKET FIFO READ SIDE
    input  wire [6:0]  visible,
    output wire [9:0]  read_address,
    input  wire [31:0] read_data,
    output reg  [6:0]  release_pointer = 7'd0,

    // BYTES TO THE PINS
    output reg  [7:0]  tx_data = 8'd0,
    output reg         tx_enable = 1'b0
);

    localparam HEADER_START = 11'd8;    // first byte after the start delimiter
    localparam FRAMES_START = 11'd66;   // first frame byte
    localparam GAP_WAIT     = 4'd8;     // idle cycles seen before a start, 12 on the wire

    // STATE KEPT THROUGH A TRANSMIT RESET
    // The packet on the wire keeps its frame count and sequence number until its release,
    // so a packet cut by a reset is sent again with the same frames.
    reg  [4:0]  packet_frames = 5'd0;
    reg  [31:0] packet_sequence = 32'd0;
    reg         packet_kept = 1'b0;      // open since the cycle after its start
    reg         start_taken = 1'b0;      // start in the last cycle
    reg  [21:0] pause_timer = 22'd0;
    reg         pause_seen = 1'b0;
    reg  [6:0]  available = 7'd0;        // frames stamped with their arrival
    reg  [6:0]  expired = 7'd0;          // frames from the release pointer past the timeout
    reg  [6:0]  prescaler = 7'd0;
    reg  [16:0] microseconds = 17'd0;
    reg  [16:0] arrival [0:63];

    // STATE CLEARED BY A TRANSMIT RESET
    reg  [10:0] position = 11'd0;
    reg  [10:0] frames_end = 11'd0;
    reg  [9:0]  frame_address = 10'd0;
    reg  [23:0] word_rest = 24'd0;
    reg  [31:0] first_event = 32'd0;
    reg  [19:0] checksum_sum = 20'd0;
    reg  [7:0]  byte_data = 8'd0;
    reg         byte_valid = 1'b0;
    reg         byte_crc = 1'b0;
    reg         byte_fcs = 1'b0;
    reg         byte_last = 1'b0;
    reg  [7:0]  stage_data = 8'd0;
    reg  [31:0] stage_term = 32'd0;
    reg         stage_valid = 1'b0;
    reg         stage_crc = 1'b0;
    reg         stage_fcs = 1'b0;
    reg         stage_last = 1'b0;
    reg         out_last = 1'b0;
    reg  [31:0] crc = 32'hFFFFFFFF;
    reg  [3:0]  idle_count = 4'd0;

    // START RULE
    // The open flag is kept in two registers, so that neither the start terms nor the flag itself
    // are on the path into packet_kept. A start and the release never fall in the same cycle,
    // because the last bytes of the frame check sequence clear the idle count.
    wire        packet_open = packet_kept || start_taken;

    // The waiting count is a register formed from the next values of both pointers, so the
    // start terms read it rather than a subtraction.
    reg  [6:0]  waiting = 7'd0;              // available - release_pointer
    wire [6:0]  available_next = (tx_run && available != visible) ? available + 7'd1 : available;
    wire [6:0]  release_next = (tx_run && out_last) ? release_pointer + {2'b00, packet_frames}
                                                    : release_pointer;

    always @(posedge clk_tx)
        waiting <= available_next - release_next;

`ifdef TICK_CHECK_SCOPE
    always @(posedge clk_tx)
        if (waiting != available - release_pointer) begin
            $display("[%0t] FAIL: %m registered waiting count differs from the pointers", $time);
            $fatal(1);
        end
`endif

    wire [4:0]  take = waiting >= 7'd16 ? 5'd16 : waiting[4:0];
    wire [4:0]  frame_count = packet_open ? packet_frames : take;
    wire        full_packet = waiting >= 7'd16;

    // The start conditions are registered, so a start comes at most a cycle after they hold.
    // None of them can fall in that cycle without a new PAUSE, which is looked at directly,
    // because a release is followed by more than a cycle of gap.
    reg         start_ready = 1'b0;
    wire        start = !sending && idle_count >= GAP_WAIT && start_ready && pause_toggle == pause_seen;

    // ARRIVAL STAMPS AND TIMEOUT
    // Frames become visible one per cycle and each gets the microsecond of its arrival. The
    // frame checked is the oldest one not yet past the timeout, and it reaches that check
    // no older than the timeout, so its 17-bit age never wraps. The check takes two cycles:
    // the stamp and the time are read in the first, the age is compared in the second. It is
    // registered with the frame it was made for and counts only while that is still the frame
    // checked, and a check begun before the frame was stamped never counts.
    //
    // The time is read less the timeout and one, so the second cycle only subtracts the stamp
    // and tests bit 16. This holds while the age stays below 2**16 plus the timeout, which
    // it does because the frame checked is never older than the timeout by more than the few
    // cycles a check takes. The timeout is read with the time, a cycle before the compare.
    wire [6:0]  checked = release_pointer + expired;
    reg  [6:0]  read_frame = 7'd0;
    reg         read_stamped = 1'b0;
    reg  [16:0] read_arrival = 17'd0;
    reg  [16:0] read_limit = 17'd0;         // microseconds - timeout - 1
    reg         read_no_timeout = 1'b0;
    wire [16:0] overdue = read_limit - read_arrival;
    reg  [6:0]  check_frame = 7'd0;
    reg         check_expired = 1'b0;

    always @(posedge clk_tx)
        if (tx_run && available != visible)
            arrival[available[5:0]] <= microseconds;

    always @(posedge clk_tx)
        if (tx_run) begin
            prescaler <= prescaler == 7'd124 ? 7'd0 : prescaler + 7'd1;
            if (prescaler == 7'd124)
                microseconds <= microseconds + 17'd1;
            if (available != visible)
                available <= available + 7'd1;

            read_frame    <= checked;
            read_stamped  <= expired != waiting;
            read_arrival  <= arrival[checked[5:0]];
            read_limit    <= microseconds - {1'b0, timeout} - 17'd1;
            read_no_timeout <= timeout == 16'd0;
            check_frame   <= read_frame;
            check_expired <= read_stamped && (read_no_timeout || !overdue[16]);
            if (out_last)
                expired <= expired > {2'b00, packet_frames} ? expired - {2'b00, packet_frames} : 7'd0;
            else if (expired != waiting && check_expired && check_frame == checked)
                expired <= expired + 7'd1;
        end

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks the early compare against
    // the age compare with the timeout read in the same cycle. Only a stamped frame is
    // checked, because an unused slot can hold a stamp older than the compare's range.
`ifdef TICK_CHECK_SCOPE
    reg  [16:0] read_time = 17'd0;
    reg  [15:0] read_timeout = 16'd0;
    wire [16:0] checked_age = read_time - read_arrival;

    always @(posedge clk_tx)
        if (tx_run) begin
            read_time <= microseconds;
            read_timeout <= timeout;
            if (read_stamped && (read_no_timeout || !overdue[16])
                    != (read_timeout == 16'd0 || checked_age > {1'b0, read_timeout})) begin
                $display("[%0t] FAIL: %m early timeout compare differs from the age compare", $time);
                $fatal(1);
            end
        end
`endif

    // PACKET ON THE WIRE
    // The release follows the cycle in which the last byte of the frame check sequence
    // left, so a reset in that cycle sends the whole packet again.
    always @(posedge clk_tx)
        if (tx_run) begin
            if (start && !packet_open)
                packet_frames <= take;
            if (out_last) begin
                release_pointer <= release_pointer + {2'b00, packet_frames};
                packet_sequence <= packet_sequence + 32'd1;
            end
        end

    always @(posedge clk_tx) begin
        start_taken <= tx_run && start;
        if (tx_run && out_last)
            packet_kept <= 1'b0;
        else if (start_taken)
            packet_kept <= 1'b1;
    end

    always @(posedge clk_tx)
        if (tx_run)
            start_ready <= enable && link_up && pause_timer == 22'd0 && pause_toggle == pause_seen
                           && waiting != 7'd0 && (packet_open || full_packet || expired != 7'd0);

    // PAUSE TIMER
    always @(posedge clk_tx)
        if (tx_run) begin
            pause_seen <= pause_toggle;
            if (pause_toggle != pause_seen)
                pause_timer <= {pause_quanta, 6'd0};
            else if (pause_timer != 22'd0)
                pause_timer <= pause_timer - 22'd1;
        end

    // IPV4 HEADER CHECKSUM
    wire        in_preamble = sending && position < HEADER_START;
    wire [10:0] total_length = {packet_frames, 6'd0} + 11'd44;
    wire [10:0] udp_length = {packet_frames, 6'd0} + 11'd24;
    wire [15:0] header_checksum = ~checksum_sum[15:0];

    always @(posedge clk_tx)
        if (!reset_tx && in_preamble)
            case (position[2:0])
                3'd0: checksum_sum <= 20'h0C511 + {9'd0, total_length};
                3'd1: checksum_sum <= checksum_sum + {4'd0, source_ip[31:16]};
                3'd2: checksum_sum <= checksum_sum + {4'd0, source_ip[15:0]};
                3'd3: checksum_sum <= checksum_sum + {4'd0, destination_ip[31:16]};
                3'd4: checksum_sum <= checksum_sum + {4'd0, destination_ip[15:0]};
                default: checksum_sum <= {4'd0, checksum_sum[15:0]} + {16'd0, checksum_sum[19:16]};
            endcase

    // HEADER BYTES
    // Bytes 8 to 61 are loaded into a shift register in the last preamble byte, when the
    // checksum and the first event number are ready, and leave it one per cycle.
    wire [431:0] header_bytes = {destination_mac, source_mac,
                                 8'h08, 8'h00, 8'h45, 8'h00,
                                 5'd0, total_length, 16'd0,
                                 8'h40, 8'h00, 8'h40, 8'h11,
                                 header_checksum, source_ip, destination_ip,
                                 source_port, destination_port,
                                 5'd0, udp_length, 16'd0,
                                 8'h4C, 8'h30, 8'h01, 3'd0, packet_frames,
                                 packet_sequence, first_event};
    reg  [431:0] header_shift = 432'd0;
    reg          header_load = 1'b0;

    always @(posedge clk_tx) begin
        header_load <= !reset_tx && sending && position == HEADER_START - 11'd2;
        if (header_load)
            header_shift <= header_bytes;
        else
            header_shift <= {header_shift[423:0], 8'd0};
    end

    // FRAME WORDS
    // The event sequence number of the first frame (words 6 and 7, beat 3) is read during
    // the preamble, then the frames are read from beat 0 one word every four bytes. A word
    // reaches read_data two cycles after its address, well inside the four cycles that the
    // address is held.
    wire word_start = position[1:0] == 2'd2;

    assign read_address = in_preamble ? {release_pointer[5:0], 4'd3} : frame_address;

    // BYTE GENERATOR
    always @(posedge clk_tx)
        if (reset_tx) begin
            sending       <= 1'b0;
            position      <= 11'd0;
            frames_end    <= 11'd0;
            frame_address <= 10'd0;
            byte_valid    <= 1'b0;
            byte_crc      <= 1'b0;
            byte_fcs      <= 1'b0;
            byte_last     <= 1'b0;
        end else if (!sending) begin
            byte_valid    <= 1'b0;
            byte_crc      <= 1'b0;
            byte_fcs      <= 1'b0;
            byte_last     <= 1'b0;
            position      <= 11'd0;
            frame_address <= {release_pointer[5:0], 4'd0};
            if (start) begin
                sending    <= 1'b1;
                frames_end <= FRAMES_START + {frame_count, 6'd0};
            end
        end else begin
            position   <= position + 11'd1;
            byte_valid <= 1'b1;
            byte_crc   <= position >= HEADER_START && position < frames_end;
            byte_fcs   <= position >= frames_end;
            byte_last  <= position == frames_end + 11'd3;
            if (position == frames_end + 11'd3)
                sending <= 1'b0;
            if (position == 11'd4)
                first_event <= read_data;

            if (position < HEADER_START - 11'd1)
                byte_data <= 8'h55;
            else if (position < HEADER_START)
                byte_data <= 8'hD5;
            else if (position < FRAMES_START)
                byte_data <= header_shift[431:424];
            else if (position < frames_end) begin
                if (word_start) begin
                    byte_data     <= read_data[31:24];
                    word_rest     <= read_data[23:0];
                    frame_address <= frame_address + 10'd1;
                end else begin
                    byte_data <= word_rest[23:16];
                    word_rest <= {word_rest[15:0], 8'd0};
                end
            end
        end

    // FRAME CHECK SEQUENCE AND OUTPUT REGISTERS
    // The CRC step is linear in the register and the byte, so the byte's share is taken while
    // the byte waits a cycle in stage_data, and only the register's own share stays in the
    // loop.
    wire [31:0] crc_step;
    wire [31:0] data_term;

    ethernet_crc register_step (
        .crc_in  (crc),
        .data    (8'd0),
        .crc_out (crc_step)
    );

    ethernet_crc data_step (
        .crc_in  (32'd0),
        .data    (byte_data),
        .crc_out (data_term)
    );

    always @(posedge clk_tx) begin
        stage_data <= byte_data;
        stage_term <= data_term;
    end

    always @(posedge clk_tx)
        if (reset_tx) begin
            stage_valid <= 1'b0;
            stage_crc   <= 1'b0;
            stage_fcs   <= 1'b0;
            stage_last  <= 1'b0;
        end else begin
            stage_valid <= byte_valid;
            stage_crc   <= byte_crc;
            stage_fcs   <= byte_fcs;
            stage_last  <= byte_last;
        end

    always @(posedge clk_tx)
        if (reset_tx) begin
            tx_data    <= 8'd0;
            tx_enable  <= 1'b0;
            out_last   <= 1'b0;
            crc        <= 32'hFFFFFFFF;
            idle_count <= 4'd0;
        end else begin
            tx_enable <= stage_valid;
            out_last  <= stage_last;
            tx_data   <= !stage_valid ? 8'd0 : stage_fcs ? ~crc[7:0] : stage_data;
            if (stage_crc)
                crc <= crc_step ^ stage_term;
            else if (stage_fcs)
                crc <= {8'd0, crc[31:8]};
            else
                crc <= 32'hFFFFFFFF;
            if (tx_enable)
                idle_count <= 4'd0;
            else if (idle_count != 4'd15)
                idle_count <= idle_count + 4'd1;
        end

endmodule
