// Out-of-context harness of the memory domain on the SDRAM pins.
module memory_harness (
    input  wire        clk_mem,
    input  wire        serial,
    output wire        folded,

    // SDRAM AND THROTTLE PINS
    output wire        throttle_out,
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

    // INPUTS
    localparam INPUT_BITS = 3 + 8 + 192 + 7 + 246;

    wire [INPUT_BITS-1:0] loaded;

    ooc_shift_in #(.WIDTH(INPUT_BITS)) loader (
        .clk      (clk_mem),
        .serial   (serial),
        .parallel (loaded)
    );

    wire mem_run = loaded[0];

    // MEMORY DOMAIN
    wire [1:0]  read_row;
    wire        fetched_frame;
    wire        release_frame;
    wire        fifo_write;
    wire [3:0]  fifo_beat;
    wire [31:0] fifo_data;
    wire        fifo_commit;
    wire        sdram_ready;
    wire        throttle_level;

    memory_domain memory (
        .clk_mem                (clk_mem),
        .mem_run                (mem_run),
        .reset_mem              (!mem_run),
        .mem_pin_reset          (loaded[1]),
        .core_reset_mem         (loaded[2]),
        .derandomizer_level     (loaded[3 +: 8]),
        .derandomizer_read_row  (read_row),
        .derandomizer_read_data (loaded[11 +: 192]),
        .derandomizer_fetched   (fetched_frame),
        .derandomizer_release   (release_frame),
        .packet_fifo_space      (loaded[203 +: 7]),
        .packet_fifo_write      (fifo_write),
        .packet_fifo_beat       (fifo_beat),
        .packet_fifo_data       (fifo_data),
        .packet_fifo_commit     (fifo_commit),
        .readout_settings       (loaded[210 +: 246]),
        .throttle_out           (throttle_out),
        .sdram_clk              (sdram_clk),
        .sdram_cke              (sdram_cke),
        .sdram_cs_n             (sdram_cs_n),
        .sdram_ras_n            (sdram_ras_n),
        .sdram_cas_n            (sdram_cas_n),
        .sdram_we_n             (sdram_we_n),
        .sdram_ba               (sdram_ba),
        .sdram_a                (sdram_a),
        .sdram_dqm              (sdram_dqm),
        .sdram_dq               (sdram_dq),
        .sdram_ready            (sdram_ready),
        .throttle_level         (throttle_level)
    );

    // OUTPUT FOLD
    ooc_fold_out #(.WIDTH(43)) fold (
        .clk      (clk_mem),
        .parallel ({throttle_level, sdram_ready, fifo_commit, fifo_data, fifo_beat, fifo_write,
                    fetched_frame, release_frame, read_row}),
        .folded   (folded)
    );

endmodule
