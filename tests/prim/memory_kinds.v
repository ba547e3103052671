// The three block RAM users of the readout and receive paths side by side on random inputs.
module memory_kinds (
    input  wire         clk_core,
    input  wire         clk_mem,
    input  wire [1023:0] core_random,
    input  wire [7:0]   mem_random,
    output wire [321:0] core_observed,
    output wire [199:0] mem_observed
);

    // CROSSING TICKS
    reg [1:0] tick_phase = 2'd0;
    reg       crossing_marker = 1'b0;            // high in tick phase 1
    reg [7:0] crossing_index = 8'd0;

    always @(posedge clk_core) begin
        tick_phase <= tick_phase == 2'd2 ? 2'd0 : tick_phase + 2'd1;
        crossing_marker <= tick_phase == 2'd0;
        if (tick_phase == 2'd2)
            crossing_index <= crossing_index + 8'd1;
    end

    wire reset_core = &core_random[5:0];                  // one tick in 64
    wire core_run   = |core_random[7:6];

    // ALIGNMENT MEMORY
    // The delay is taken once per 256 crossings, so every setting runs for a while.
    reg  [7:0]  delay = 8'd0;
    wire [83:0] payload;
    wire        valid, injected, ready;

    always @(posedge clk_core)
        if (tick_phase == 2'd2 && crossing_index == 8'd255)
            delay <= core_random[815:808];

    alignment_memory #(.WIDTH(84)) alignment (
        .clk_core         (clk_core),
        .reset_core       (reset_core),
        .tick_phase       (tick_phase),
        .crossing_index   (crossing_index),
        .delay            (delay),
        .capture          (tick_phase == 2'd2),
        .capture_payload  (core_random[96:13]),
        .capture_valid    (core_random[97]),
        .capture_injected (core_random[98]),
        .capture_ready    (core_random[99]),
        .injection_payload   (core_random[899:816]),
        .arrival_payload     (core_random[983:900]),
        .capture_live_next   ({core_random[1023:984], core_random[143:100]}),
        .capture_newest_next (core_random[802]),
        .payload          (payload),
        .valid            (valid),
        .injected         (injected),
        .ready            (ready)
    );

    // FRAME BUILDER AND DERANDOMIZER
    wire         row_write, frame_commit;
    wire [8:0]   row_address;
    wire [191:0] row_data;
    wire [15:0]  frames_empty;
    wire [7:0]   read_frame_core, level_core, level_mem;
    wire [191:0] read_data;

    frame_builder #(.STALE_BITS(6)) builder (
        .clk_core                (clk_core),
        .core_run                (core_run),
        .reset_core              (reset_core),
        .crossing_marker         (crossing_marker),
        .orbit                   (core_random[131:100]),
        .source_valid            (core_random[137:132]),
        .source_injected         (core_random[143:138]),
        .tag                     (core_random[159:144]),
        .decision_word           (core_random[175:160]),
        .condition_value         (core_random[255:176]),
        .condition_valid         (core_random[335:256]),
        .channel_fired           (core_random[367:336]),
        .channel_passed          (core_random[399:368]),
        .base_fields             (core_random[783:400]),
        .accept_pulse            (tick_phase == 2'd2 && core_random[784]),
        .shadow_accept_latency   ({3'd0, core_random[789:785]}),
        .commit_apply            (&core_random[795:790]),
        .clear_counters          (&core_random[801:796]),
        .derandomizer_read_frame (read_frame_core),
        .row_write               (row_write),
        .row_address             (row_address),
        .row_data                (row_data),
        .frame_commit            (frame_commit),
        .frames_empty            (frames_empty)
    );

    // The memory side fetches a waiting frame row by row and releases it a few cycles later.
    reg [2:0] release_delay = 3'd0;
    wire      fetched_frame = level_mem != 8'd0 && mem_random[0];

    always @(posedge clk_mem)
        release_delay <= {release_delay[1:0], fetched_frame};

    derandomizer derandomizer (
        .clk_core        (clk_core),
        .core_run        (core_run),
        .row_write       (row_write),
        .row_address     (row_address),
        .row_data        (row_data),
        .frame_commit    (frame_commit),
        .read_frame_core (read_frame_core),
        .level_core      (level_core),
        .clk_mem         (clk_mem),
        .mem_run         (|mem_random[7:6]),
        .level_mem       (level_mem),
        .read_row        (mem_random[2:1]),
        .read_data       (read_data),
        .fetched_frame   (fetched_frame),
        .release_frame   (release_delay[2])
    );

    assign core_observed = {payload, valid, injected, ready, row_write, row_address, row_data, frame_commit,
                            frames_empty, read_frame_core, level_core};
    assign mem_observed  = {level_mem, read_data};

endmodule
