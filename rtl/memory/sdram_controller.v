// SDR SDRAM controller moving one 16-beat frame per access, with its pin registers.
module sdram_controller #(
    parameter INIT_CYCLES = 24000
) (
    input  wire        clk,
    input  wire        run,
    input  wire        reset,
    input  wire        pin_reset,

    // ACCESS REQUESTS
    output wire        ready,           // initialization done
    input  wire        write_request,
    input  wire [19:0] write_frame,
    input  wire        read_request,
    input  wire [19:0] read_frame,
    output reg         read_start = 1'b0,

    // WRITE BEATS
    output reg         fetch_valid = 1'b0,
    output reg  [3:0]  fetch_beat = 4'd0,
    input  wire [31:0] write_data,      // beat fetched two cycles earlier
    output reg         write_done = 1'b0,
    output wire        write_release,   // the frame has left the pins

    // READ BEATS
    output reg         read_valid = 1'b0,
    output reg  [3:0]  read_beat = 4'd0,
    output reg  [31:0] read_data = 32'd0,

    // PINS
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // TIMING IN CYCLES
    // A command register loaded at edge c reaches the pad at edge c + 3 through the ODDRX1F and
    // is sampled by the SDRAM at c + 3.5. With CAS latency 3 the data of a read beat in cycle c
    // are launched by the SDRAM clock edge at c + 5.5, captured 1.5 cycles later at c + 7 and
    // leave the IDDRX1F Q0 register in cycle c + 8.
    localparam FRAME_LAST     = 5'd22;  // next ACTIVE 23 cycles after this one
    localparam REFRESH_LAST   = 5'd7;   // tRFC
    localparam FIRST_COLUMN   = 5'd3;   // tRCD
    localparam SECOND_COLUMN  = 5'd11;
    localparam LAST_BEAT      = 5'd18;
    localparam RELEASE_DELAY  = 6;      // release in cycle 24, past the pins and the run lag
    localparam READ_CAPTURE   = 8;
    localparam PRECHARGE_WAIT = 2;      // tRP 3
    localparam REFRESH_WAIT   = 7;      // tRFC 8
    localparam MODE_WAIT      = 4;      // tMRD 2 after the command reaches the pad
    localparam INIT_REFRESHES = 4'd8;
    localparam REFRESH_PERIOD = 10'd936;  // 937 cycles, 7.8 us
    localparam MODE           = 13'h033;  // CAS latency 3, sequential bursts of 8

    localparam [3:0] COMMAND_NOP       = 4'b0111;
    localparam [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam [3:0] COMMAND_READ      = 4'b0101;
    localparam [3:0] COMMAND_WRITE     = 4'b0100;
    localparam [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam [3:0] COMMAND_MODE      = 4'b0000;
    localparam [3:0] COMMAND_DESELECT  = 4'b1111;

    localparam [2:0] POWER_UP      = 3'd0;
    localparam [2:0] PRECHARGE_ALL = 3'd1;
    localparam [2:0] INIT_REFRESH  = 3'd2;
    localparam [2:0] LOAD_MODE     = 3'd3;
    localparam [2:0] RUNNING       = 3'd4;

    localparam WAIT_BITS = INIT_CYCLES < 128 ? 7 : $clog2(INIT_CYCLES + 1);

    // COMMAND REGISTERS
    reg        cke = 1'b0;
    reg [3:0]  command = COMMAND_DESELECT;
    reg [1:0]  bank = 2'd0;
    reg [12:0] address = 13'd0;
    reg [3:0]  mask = 4'hF;
    reg [31:0] data_out = 32'd0;

    // SEQUENCER
    reg [2:0]           state = POWER_UP;
    reg [WAIT_BITS-1:0] wait_count = {WAIT_BITS{1'b0}};
    reg [3:0]           refresh_count = 4'd0;
    reg [9:0]           refresh_timer = 10'd0;
    reg                 refresh_pending = 1'b0;
    reg                 slot_busy = 1'b0;
    reg                 slot_refresh = 1'b0;
    reg                 slot_write = 1'b0;
    reg [4:0]           slot_cycle = 5'd0;
    reg [19:0]          slot_frame = 20'd0;

    // The slot is free when idle or in its last cycle. The flag is registered from the next
    // state of the slot, so the choice of the next access starts from a register.
    reg  slot_free = 1'b1;
    wire slot_ending = slot_cycle == (slot_refresh ? REFRESH_LAST - 5'd1 : FRAME_LAST - 5'd1);
    wire next_cycle_column = !slot_refresh && (slot_cycle == FIRST_COLUMN - 5'd1 ||
                                               slot_cycle == SECOND_COLUMN - 5'd1);
    wire second_column = slot_cycle == SECOND_COLUMN - 5'd1;
    wire start_write = state == RUNNING && slot_free && !refresh_pending && write_request;
    wire data_phase = slot_busy && !slot_refresh && slot_cycle >= FIRST_COLUMN &&
                      slot_cycle <= LAST_BEAT;

    assign ready = state == RUNNING;

    always @(posedge clk)
        if (reset) begin
            cke <= 1'b0;
            command <= COMMAND_DESELECT;
            bank <= 2'd0;
            address <= 13'd0;
            mask <= 4'hF;
            state <= POWER_UP;
            wait_count <= INIT_CYCLES[WAIT_BITS-1:0];
            refresh_count <= 4'd0;
            refresh_timer <= 10'd0;
            refresh_pending <= 1'b0;
            slot_busy <= 1'b0;
            slot_refresh <= 1'b0;
            slot_write <= 1'b0;
            slot_cycle <= 5'd0;
            slot_frame <= 20'd0;
            slot_free <= 1'b1;
            read_start <= 1'b0;
        end else if (run) begin
            cke <= 1'b1;
            command <= COMMAND_NOP;
            read_start <= 1'b0;
            if (wait_count != {WAIT_BITS{1'b0}})
                wait_count <= wait_count - 1'b1;

            case (state)
                // The SDRAM sees SDRAM_INIT_CYCLES rising edges with CKE high and NOP
                // before the precharge.
                POWER_UP:
                    if (wait_count == {WAIT_BITS{1'b0}}) begin
                        command <= COMMAND_PRECHARGE;
                        address <= 13'h0400;
                        wait_count <= PRECHARGE_WAIT[WAIT_BITS-1:0];
                        state <= PRECHARGE_ALL;
                    end
                PRECHARGE_ALL, INIT_REFRESH:
                    if (wait_count == {WAIT_BITS{1'b0}}) begin
                        if (refresh_count == INIT_REFRESHES) begin
                            command <= COMMAND_MODE;
                            address <= MODE;
                            wait_count <= MODE_WAIT[WAIT_BITS-1:0];
                            state <= LOAD_MODE;
                        end else begin
                            command <= COMMAND_REFRESH;
                            refresh_count <= refresh_count + 1'b1;
                            wait_count <= REFRESH_WAIT[WAIT_BITS-1:0];
                            state <= INIT_REFRESH;
                        end
                    end
                LOAD_MODE:
                    if (wait_count == {WAIT_BITS{1'b0}}) begin
                        mask <= 4'h0;
                        state <= RUNNING;
                    end
                default: begin
                    // refresh interval
                    if (refresh_timer == REFRESH_PERIOD) begin
                        refresh_timer <= 10'd0;
                        refresh_pending <= 1'b1;
                    end else begin
                        refresh_timer <= refresh_timer + 1'b1;
                    end

                    // slot sequence
                    if (slot_busy)
                        slot_cycle <= slot_cycle + 1'b1;
                    if (next_cycle_column) begin
                        command <= slot_write ? COMMAND_WRITE : COMMAND_READ;
                        address <= {2'b00, second_column, 1'b0, slot_frame[6:2], second_column,
                                    3'b000};
                    end

                    // next access, refresh first
                    slot_free <= slot_free ? !(refresh_pending || write_request || read_request)
                                           : slot_ending;
                    if (slot_free) begin
                        slot_cycle <= 5'd0;
                        slot_busy <= 1'b1;
                        slot_refresh <= 1'b0;
                        if (refresh_pending) begin
                            command <= COMMAND_REFRESH;
                            refresh_pending <= 1'b0;
                            slot_refresh <= 1'b1;
                        end else if (start_write) begin
                            command <= COMMAND_ACTIVE;
                            bank <= write_frame[1:0];
                            address <= write_frame[19:7];
                            slot_frame <= write_frame;
                            slot_write <= 1'b1;
                        end else if (read_request) begin
                            command <= COMMAND_ACTIVE;
                            bank <= read_frame[1:0];
                            address <= read_frame[19:7];
                            slot_frame <= read_frame;
                            slot_write <= 1'b0;
                            read_start <= 1'b1;
                        end else begin
                            slot_busy <= 1'b0;
                        end
                    end
                end
            endcase
        end

    // WRITE DATA
    // The row of beat k is fetched in cycle k, its data arrive in cycle k + 2 and leave
    // the data register in cycle k + 3 together with the column command of beat 0.
    reg [3:0] write_phase = 4'd0;     // beat in the data register 1 to 4 cycles ago

    // RELEASE
    // The last beat reaches the pad in cycle 21, and when the PLL loses lock the pins stop at
    // once while the run enable falls two edges later. The derandomizer therefore frees a frame
    // only in cycle 24, and the reset drops a release still on its way.
    reg [RELEASE_DELAY-1:0] release_line = {RELEASE_DELAY{1'b0}};

    assign write_release = release_line[RELEASE_DELAY-1];
    reg       output_enable = 1'b0;

    always @(posedge clk)
        if (reset) begin
            fetch_valid <= 1'b0;
            fetch_beat <= 4'd0;
            write_done <= 1'b0;
            write_phase <= 4'd0;
            release_line <= {RELEASE_DELAY{1'b0}};
        end else if (run) begin
            if (start_write) begin
                fetch_valid <= 1'b1;
                fetch_beat <= 4'd0;
            end else if (fetch_valid) begin
                fetch_valid <= fetch_beat != 4'd15;
                fetch_beat <= fetch_beat + 1'b1;
            end
            write_done <= slot_write && slot_busy && slot_cycle == LAST_BEAT - 5'd1;
            release_line <= {release_line[RELEASE_DELAY-2:0], write_done};
            write_phase <= {write_phase[2:0], data_phase && slot_write};
        end

    always @(posedge clk)
        if (run)
            data_out <= write_data;

    // The enable is a fabric register, so it opens one cycle before the first beat reaches the
    // pad and closes one cycle after the last, to cover its slower path to the pad.
    always @(posedge clk or posedge pin_reset)
        if (pin_reset)  output_enable <= 1'b0;
        else if (reset) output_enable <= 1'b0;
        else if (run)   output_enable <= |write_phase[2:0];

    // READ DATA
    reg [READ_CAPTURE-1:0] read_phase = {READ_CAPTURE{1'b0}};
    wire [31:0]            data_in;

    always @(posedge clk)
        if (reset) begin
            read_phase <= {READ_CAPTURE{1'b0}};
            read_valid <= 1'b0;
            read_beat <= 4'd0;
        end else if (run) begin
            read_phase <= {read_phase[READ_CAPTURE-2:0], data_phase && !slot_write};
            read_valid <= read_phase[READ_CAPTURE-1];
            if (read_valid)
                read_beat <= read_beat + 1'b1;
        end

    always @(posedge clk)
        if (run)
            read_data <= data_in;

    // PIN REGISTERS
    // The RST of an ODDRX1F clears it, so only the pins whose reset state is low use it. The
    // others take their high reset state from the command register within three cycles, and
    // the held sdram_clk keeps the SDRAM from taking a command meanwhile.
    ODDRX1F clock_register (.D0(1'b0), .D1(1'b1), .SCLK(clk), .RST(pin_reset), .Q(sdram_clk));
    ODDRX1F cke_register (.D0(cke), .D1(cke), .SCLK(clk), .RST(pin_reset), .Q(sdram_cke));
    ODDRX1F cs_register (.D0(command[3]), .D1(command[3]), .SCLK(clk), .RST(1'b0),
                         .Q(sdram_cs_n));
    ODDRX1F ras_register (.D0(command[2]), .D1(command[2]), .SCLK(clk), .RST(1'b0),
                          .Q(sdram_ras_n));
    ODDRX1F cas_register (.D0(command[1]), .D1(command[1]), .SCLK(clk), .RST(1'b0),
                          .Q(sdram_cas_n));
    ODDRX1F we_register (.D0(command[0]), .D1(command[0]), .SCLK(clk), .RST(1'b0),
                         .Q(sdram_we_n));

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : bank_pins
            ODDRX1F bank_register (.D0(bank[i]), .D1(bank[i]), .SCLK(clk), .RST(pin_reset),
                                   .Q(sdram_ba[i]));
        end

        for (i = 0; i < 13; i = i + 1) begin : address_pins
            ODDRX1F address_register (.D0(address[i]), .D1(address[i]), .SCLK(clk),
                                      .RST(pin_reset), .Q(sdram_a[i]));
        end

        for (i = 0; i < 4; i = i + 1) begin : mask_pins
            ODDRX1F mask_register (.D0(mask[i]), .D1(mask[i]), .SCLK(clk), .RST(1'b0),
                                   .Q(sdram_dqm[i]));
        end

        // Input and output registers of a data pin share the I/O cell reset, so neither uses it.
        for (i = 0; i < 32; i = i + 1) begin : data_pins
            wire data_pad;

            ODDRX1F output_register (.D0(data_out[i]), .D1(data_out[i]), .SCLK(clk), .RST(1'b0),
                                     .Q(data_pad));
            IDDRX1F input_register (.D(sdram_dq[i]), .SCLK(clk), .RST(1'b0), .Q0(data_in[i]),
                                    .Q1());

            assign sdram_dq[i] = output_enable ? data_pad : 1'bz;
        end
    endgenerate

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks the registered flag.
`ifdef TICK_CHECK_SCOPE
    always @(posedge clk)
        if (slot_free != (!slot_busy || slot_cycle == (slot_refresh ? REFRESH_LAST : FRAME_LAST))) begin
            $display("[%0t] FAIL: %m registered slot_free differs from the slot state", $time);
            $fatal(1);
        end
`endif

endmodule
