// Out-of-context harness of the injection and spy memories and their window on the core clock.
module memories_harness (
    input  wire clk,
    input  wire serial,
    output wire folded
);

    // CROSSING GRID
    reg [1:0]  tick_phase = 2'd0;
    reg        crossing_marker = 1'b0;
    reg [11:0] bunch_count = 12'd0;

    always @(posedge clk) begin
        tick_phase <= (tick_phase == 2'd2) ? 2'd0 : tick_phase + 2'd1;
        crossing_marker <= tick_phase == 2'd0;
        if (tick_phase == 2'd2)
            bunch_count <= (bunch_count == 12'd3563) ? 12'd0 : bunch_count + 12'd1;
    end

    // INPUTS
    localparam INPUT_BITS = 1 + 2 + 2 + 16 + 6 + 192 + 6 + 6;

    wire [INPUT_BITS-1:0] loaded;

    ooc_shift_in #(.WIDTH(INPUT_BITS)) loader (
        .clk      (clk),
        .serial   (serial),
        .parallel (loaded)
    );

    // MEMORY WINDOW
    wire         ack;
    wire         error;
    wire [15:0]  read_data;
    wire [191:0] injection_payload;

    memory_window memories (
        .clk_core          (clk),
        .reset_core        (loaded[0]),
        .crossing_marker   (crossing_marker),
        .bunch_count       (bunch_count),
        .window_strobe     (loaded[1]),
        .window_write      (loaded[2]),
        .window_register   (loaded[3 +: 2]),
        .window_write_data (loaded[5 +: 16]),
        .window_ack        (ack),
        .window_error      (error),
        .window_read_data  (read_data),
        .active_inject     (loaded[21 +: 6]),
        .injection_payload (injection_payload),
        .decision_payload  (loaded[27 +: 192]),
        .decision_valid    (loaded[219 +: 6]),
        .decision_injected (loaded[225 +: 6])
    );

    // OUTPUT FOLD
    ooc_fold_out #(.WIDTH(210)) fold (
        .clk      (clk),
        .parallel ({injection_payload, read_data, error, ack}),
        .folded   (folded)
    );

endmodule
