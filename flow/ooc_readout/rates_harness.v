// Out-of-context harness of the rate counters on the core clock.
module rates_harness (
    input  wire clk,
    input  wire serial,
    output wire folded
);

    // CROSSING MARKER
    reg [1:0] tick_phase = 2'd0;
    reg       crossing_marker = 1'b0;

    always @(posedge clk) begin
        tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;
        crossing_marker <= tick_phase == 2'd0;
    end

    // INPUTS
    localparam INPUT_BITS = 4 + 80 + 80 + 32 + 1 + 16 + 2 + 7;

    wire [INPUT_BITS-1:0] loaded;

    ooc_shift_in #(.WIDTH(INPUT_BITS)) loader (
        .clk      (clk),
        .serial   (serial),
        .parallel (loaded)
    );

    // RATE COUNTERS
    wire        ack;
    wire        error;
    wire [31:0] read_data;
    wire [15:0] window_number;

    rate_counters #(
        .CONDITIONS (80),
        .CHANNELS   (32)
    ) rates (
        .clk                (clk),
        .reset              (loaded[0]),
        .crossing_marker    (crossing_marker),
        .crossing_adopted   (loaded[1]),
        .crossing_adoption  (loaded[2]),
        .crossing_boundary  (loaded[3]),
        .condition_value    (loaded[4 +: 80]),
        .condition_valid    (loaded[84 +: 80]),
        .channel_passed     (loaded[164 +: 32]),
        .commit_apply       (loaded[196]),
        .shadow_rate_window (loaded[197 +: 16]),
        .access_strobe      (loaded[213]),
        .access_write       (loaded[214]),
        .access_index       (loaded[215 +: 7]),
        .access_ack         (ack),
        .access_error       (error),
        .access_read_data   (read_data),
        .window_number      (window_number)
    );

    // OUTPUT FOLD
    ooc_fold_out #(.WIDTH(50)) fold (
        .clk      (clk),
        .parallel ({window_number, read_data, error, ack}),
        .folded   (folded)
    );

endmodule
