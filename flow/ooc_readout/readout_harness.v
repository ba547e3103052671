// Out-of-context harness of the frame builder and the derandomizer on both of their clocks.
module readout_harness (
    input  wire clk_core,
    input  wire clk_mem,
    input  wire serial_core,
    input  wire serial_mem,
    output wire folded_core,
    output wire folded_mem
);

    // CROSSING MARKER
    reg [1:0] tick_phase = 2'd0;
    reg       crossing_marker = 1'b0;

    always @(posedge clk_core) begin
        tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;
        crossing_marker <= tick_phase == 2'd0;
    end

    // CORE INPUTS
    localparam CORE_BITS = 2 + 32 + 12 + 32 + 160 + 64 + 384 + 1 + 8 + 2;

    wire [CORE_BITS-1:0] core_in;

    ooc_shift_in #(.WIDTH(CORE_BITS)) core_loader (
        .clk      (clk_core),
        .serial   (serial_core),
        .parallel (core_in)
    );

    // MEMORY INPUTS
    wire [4:0] mem_in;

    ooc_shift_in #(.WIDTH(5)) mem_loader (
        .clk      (clk_mem),
        .serial   (serial_mem),
        .parallel (mem_in)
    );

    // FRAME BUILDER
    wire         row_write;
    wire [8:0]   row_address;
    wire [191:0] row_data;
    wire         frame_commit;
    wire [7:0]   read_frame_core;
    wire [7:0]   level_core;
    wire [15:0]  frames_empty;

    frame_builder #(
        .RECORD_CROSSINGS (6)
    ) frames (
        .clk_core                (clk_core),
        .core_run                (core_in[0]),
        .reset_core              (core_in[1]),
        .crossing_marker         (crossing_marker),
        .orbit                   (core_in[2 +: 32]),
        .source_valid            (core_in[34 +: 6]),
        .source_injected         (core_in[40 +: 6]),
        .tag                     (core_in[46 +: 16]),
        .decision_word           (core_in[62 +: 16]),
        .condition_value         (core_in[78 +: 80]),
        .condition_valid         (core_in[158 +: 80]),
        .channel_fired           (core_in[238 +: 32]),
        .channel_passed          (core_in[270 +: 32]),
        .base_fields             (core_in[302 +: 384]),
        .accept_pulse            (core_in[686]),
        .shadow_accept_latency   (core_in[687 +: 8]),
        .commit_apply            (core_in[695]),
        .clear_counters          (core_in[696]),
        .derandomizer_read_frame (read_frame_core),
        .row_write               (row_write),
        .row_address             (row_address),
        .row_data                (row_data),
        .frame_commit            (frame_commit),
        .frames_empty            (frames_empty)
    );

    // DERANDOMIZER
    wire [7:0]   level_mem;
    wire [191:0] read_data;

    derandomizer derandomizer (
        .clk_core        (clk_core),
        .core_run        (core_in[0]),
        .row_write       (row_write),
        .row_address     (row_address),
        .row_data        (row_data),
        .frame_commit    (frame_commit),
        .read_frame_core (read_frame_core),
        .level_core      (level_core),
        .clk_mem         (clk_mem),
        .mem_run         (mem_in[0]),
        .level_mem       (level_mem),
        .read_row        (mem_in[2:1]),
        .read_data       (read_data),
        .fetched_frame   (mem_in[4]),
        .release_frame   (mem_in[3])
    );

    // OUTPUT FOLDS
    ooc_fold_out #(.WIDTH(32)) core_fold (
        .clk      (clk_core),
        .parallel ({frames_empty, level_core, read_frame_core}),
        .folded   (folded_core)
    );

    ooc_fold_out #(.WIDTH(200)) mem_fold (
        .clk      (clk_mem),
        .parallel ({level_mem, read_data}),
        .folded   (folded_mem)
    );

endmodule
