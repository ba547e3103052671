// Tick phase of the core clock, counted beside the logic that uses it.
module tick_counter #(
    parameter STAGES = 1                    // marker registers ahead of the counter
) (
    input  wire       clk,
    input  wire       crossing_marker,      // high in tick phase 1
    output reg  [1:0] phase = 2'd0
);

    // The marker reaches the counter STAGES ticks after phase 1, so the counter restarts at
    // the phase of the tick that follows.
    localparam integer RESTART = (STAGES + 2) % 3;

    // MARKER STAGES
    wire restart;

    generate
        if (STAGES == 0) begin : direct
            assign restart = crossing_marker;
        end else begin : staged
            reg [STAGES-1:0] marker_line = {STAGES{1'b0}};
            integer          stage;

            (* keep *) always @(posedge clk) begin
                marker_line[0] <= crossing_marker;
                for (stage = 1; stage < STAGES; stage = stage + 1)
                    marker_line[stage] <= marker_line[stage-1];
            end

            assign restart = marker_line[STAGES-1];
        end
    endgenerate

    // COUNTER
    // All copies load the same marker, so keep stops synthesis from merging them into one.
    (* keep *) always @(posedge clk)
        if (restart)
            phase <= RESTART[1:0];
        else
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;

    // SIMULATION CHECK
    // The top-level testbench defines the scope that holds the crossing block's phase and the
    // ticks to compare, and every copy compares itself with it.
`ifdef TICK_CHECK_SCOPE
    initial
        `TICK_CHECK_SCOPE.tick_copies = `TICK_CHECK_SCOPE.tick_copies + 1;

    always @(posedge clk)
        if (`TICK_CHECK_SCOPE.tick_compare && phase !== `TICK_CHECK_SCOPE.tick_reference) begin
            $display("[%0t] FAIL: tick phase copy %m is %0d, crossing block tick_phase is %0d", $time, phase,
                     `TICK_CHECK_SCOPE.tick_reference);
            $fatal(1);
        end
`endif

endmodule
