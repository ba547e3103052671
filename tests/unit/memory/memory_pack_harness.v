// Memory domain on its own pins with the derandomizer and packet FIFO ports kept alive.
module memory_pack_harness (
    input  wire        osc_25m,
    input  wire [7:0]  harness_level,
    input  wire [6:0]  harness_space,
    input  wire        harness_data,
    input  wire        harness_core_reset,
    output reg         harness_out = 1'b0,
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

    wire clk_mem;
    wire mem_locked;
    wire mem_run;

    oscillator_clocks oscillator (
        .osc_25m        (osc_25m),
        .clk_mem        (clk_mem),
        .mem_locked     (mem_locked),
        .clk_tx         (),
        .clk_tx_shifted (),
        .tx_locked      ()
    );

    synchronizer lock_sync (.clk(clk_mem), .async_in(mem_locked), .sync_out(mem_run));

    // PORT STAND-INS
    // A shift register feeds the row data and every output of the frame mover reaches a pin,
    // so synthesis keeps the whole data path and both I/O registers of each data pin.
    reg  [191:0] row_data = 192'd0;
    reg  [7:0]   level = 8'd0;
    reg  [6:0]   space = 7'd0;
    reg          core_reset = 1'b0;
    wire [1:0]   read_row;
    wire         fetched_frame;
    wire         release_frame;
    wire         fifo_write;
    wire [3:0]   fifo_beat;
    wire [31:0]  fifo_data;
    wire         fifo_commit;
    wire         sdram_ready;
    wire         throttle_level;

    always @(posedge clk_mem) begin
        row_data <= {row_data[190:0], harness_data ^ read_row[0] ^ read_row[1]};
        level <= harness_level;
        space <= harness_space;
        core_reset <= harness_core_reset;
        harness_out <= ^{fetched_frame, release_frame, fifo_write, fifo_beat, fifo_data, fifo_commit,
                         sdram_ready, throttle_level};
    end

    memory_domain memory (
        .clk_mem                (clk_mem),
        .mem_run                (mem_run),
        .reset_mem              (!mem_run),
        .mem_pin_reset          (!mem_locked),
        .core_reset_mem         (core_reset),
        .derandomizer_level     (level),
        .derandomizer_read_row  (read_row),
        .derandomizer_read_data (row_data),
        .derandomizer_fetched   (fetched_frame),
        .derandomizer_release   (release_frame),
        .packet_fifo_space      (space),
        .packet_fifo_write      (fifo_write),
        .packet_fifo_beat       (fifo_beat),
        .packet_fifo_data       (fifo_data),
        .packet_fifo_commit     (fifo_commit),
        .readout_settings       ({214'd0, row_data[31:0]}),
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

endmodule
