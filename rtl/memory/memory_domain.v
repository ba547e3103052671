// Memory domain: SDRAM frame buffer between the derandomizer and the packet FIFO, and the throttle.
module memory_domain #(
    parameter SDRAM_INIT_CYCLES = 24000
) (
    input  wire         clk_mem,
    input  wire         mem_run,
    input  wire         reset_mem,
    input  wire         mem_pin_reset,
    input  wire         core_reset_mem,

    // DERANDOMIZER READ SIDE
    input  wire [7:0]   derandomizer_level,
    output wire [1:0]   derandomizer_read_row,
    input  wire [191:0] derandomizer_read_data,
    output wire         derandomizer_fetched,
    output wire         derandomizer_release,

    // PACKET FIFO WRITE SIDE
    input  wire [6:0]   packet_fifo_space,
    output wire         packet_fifo_write,
    output wire [3:0]   packet_fifo_beat,
    output wire [31:0]  packet_fifo_data,
    output wire         packet_fifo_commit,

    // SETTINGS
    input  wire [245:0] readout_settings,

    // PINS
    output wire         throttle_out,
    output wire         sdram_clk,
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [1:0]   sdram_ba,
    output wire [12:0]  sdram_a,
    output wire [3:0]   sdram_dqm,
    inout  wire [31:0]  sdram_dq,

    // STATUS
    output wire         sdram_ready,
    output wire         throttle_level
);

    // CONTROLLER
    wire        write_request;
    wire [19:0] write_frame;
    wire        read_request;
    wire [19:0] read_frame;
    wire        read_start;
    wire        fetch_valid;
    wire [3:0]  fetch_beat;
    wire [31:0] write_data;
    wire        write_done;
    wire        write_release;
    wire        read_valid;
    wire [3:0]  read_beat;
    wire [31:0] read_data;
    wire [20:0] ring_level;

    sdram_controller #(
        .INIT_CYCLES (SDRAM_INIT_CYCLES)
    ) controller (
        .clk           (clk_mem),
        .run           (mem_run),
        .reset         (reset_mem),
        .pin_reset     (mem_pin_reset),
        .ready         (sdram_ready),
        .write_request (write_request),
        .write_frame   (write_frame),
        .read_request  (read_request),
        .read_frame    (read_frame),
        .read_start    (read_start),
        .fetch_valid   (fetch_valid),
        .fetch_beat    (fetch_beat),
        .write_data    (write_data),
        .write_done    (write_done),
        .write_release (write_release),
        .read_valid    (read_valid),
        .read_beat     (read_beat),
        .read_data     (read_data),
        .sdram_clk     (sdram_clk),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_a       (sdram_a),
        .sdram_dqm     (sdram_dqm),
        .sdram_dq      (sdram_dq)
    );

    // DERANDOMIZER LEVEL COPY
    // The mover and the throttle take the level from a copy of their own, because the level
    // register sits beside the derandomizer. The copy shows a fetch two cycles after it, inside
    // the three cycles that the mover waits.
    reg [7:0] level_copy = 8'd0;
    reg       level_any = 1'b0;              // level_copy != 0

    always @(posedge clk_mem)
        if (mem_run) begin
            level_copy <= derandomizer_level;
            level_any  <= derandomizer_level != 8'd0;
        end

    // FRAME RING
    frame_mover mover (
        .clk                    (clk_mem),
        .run                    (mem_run),
        .reset                  (reset_mem),
        .derandomizer_level     (level_copy),
        .derandomizer_waiting   (mem_run ? derandomizer_level != 8'd0 : level_any),
        .derandomizer_read_row  (derandomizer_read_row),
        .derandomizer_read_data (derandomizer_read_data),
        .derandomizer_fetched   (derandomizer_fetched),
        .derandomizer_release   (derandomizer_release),
        .packet_fifo_space      (packet_fifo_space),
        .packet_fifo_write      (packet_fifo_write),
        .packet_fifo_beat       (packet_fifo_beat),
        .packet_fifo_data       (packet_fifo_data),
        .packet_fifo_commit     (packet_fifo_commit),
        .write_request          (write_request),
        .write_frame            (write_frame),
        .read_request           (read_request),
        .read_frame             (read_frame),
        .read_start             (read_start),
        .fetch_valid            (fetch_valid),
        .fetch_beat             (fetch_beat),
        .write_data             (write_data),
        .write_done             (write_done),
        .write_release          (write_release),
        .read_valid             (read_valid),
        .read_beat              (read_beat),
        .read_data              (read_data),
        .ring_level             (ring_level)
    );

    // THROTTLE SETTINGS
    wire [31:0] throttle_settings;

    quasi_static_crossing #(
        .WIDTH       (32),
        .RESET_VALUE ({16'd16, 16'd32})
    ) settings_copy (
        .clk    (clk_mem),
        .enable (mem_run),
        .value  (readout_settings[31:0]),
        .copy   (throttle_settings)
    );

    wire [15:0] throttle_high = throttle_settings[15:0];
    wire [15:0] throttle_low  = throttle_settings[31:16];

    // THROTTLE
    localparam [20:0] SDRAM_HIGH = 21'd1047552;
    localparam [20:0] SDRAM_LOW  = 21'd983040;

    reg derandomizer_full = 1'b0;
    reg sdram_full = 1'b0;
    reg throttle = 1'b1;

    always @(posedge clk_mem)
        if (reset_mem) begin
            derandomizer_full <= 1'b0;
            sdram_full <= 1'b0;
        end else if (mem_run) begin
            if ({8'd0, level_copy} >= throttle_high)
                derandomizer_full <= 1'b1;
            else if ({8'd0, level_copy} <= throttle_low)
                derandomizer_full <= 1'b0;

            if (ring_level >= SDRAM_HIGH)
                sdram_full <= 1'b1;
            else if (ring_level <= SDRAM_LOW)
                sdram_full <= 1'b0;
        end

    always @(posedge clk_mem or posedge mem_pin_reset)
        if (mem_pin_reset)  throttle <= 1'b1;
        else if (reset_mem) throttle <= 1'b1;
        else if (mem_run)   throttle <= !sdram_ready || core_reset_mem || derandomizer_full ||
                                        sdram_full;

    assign throttle_out   = throttle;
    assign throttle_level = throttle;

endmodule
