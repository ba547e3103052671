// Toggle crossing for single-cycle event pulses.
module pulse_crossing #(
    parameter WIDTH = 1
) (
    input  wire             source_clk,
    input  wire [WIDTH-1:0] source_pulse,

    input  wire             destination_clk,
    input  wire             destination_reset,
    output reg  [WIDTH-1:0] destination_pulse = {WIDTH{1'b0}}
);

    wire [WIDTH-1:0] toggle_sync;

    // The toggle has no reset, so neither side's reset can fake an event.
    reg  [WIDTH-1:0] source_toggle = {WIDTH{1'b0}};
    reg  [WIDTH-1:0] toggle_seen = {WIDTH{1'b0}};

    always @(posedge source_clk)
        source_toggle <= source_toggle ^ source_pulse;

    synchronizer #(.WIDTH(WIDTH)) toggle_synchronizer (
        .clk      (destination_clk),
        .async_in (source_toggle),
        .sync_out (toggle_sync)
    );

    // Events that arrive during reset are dropped
    always @(posedge destination_clk) begin
        toggle_seen <= toggle_sync;
        if (destination_reset)
            destination_pulse <= {WIDTH{1'b0}};
        else
            destination_pulse <= toggle_sync ^ toggle_seen;
    end

endmodule
