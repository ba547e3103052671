// Simulation model of the ECP5 programmable input delay.
`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module DELAYF (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z = 1'b0,
    output wire CFLAG
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    localparam integer TAP_PS = 25;
    localparam integer INITIAL_TAP = DEL_MODE == "USER_DEFINED" ? DEL_VALUE : 0;

    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $display("%m: DEL_MODE %s is modelled as zero taps", DEL_MODE);
    end

    // TAP COUNTER
    // A step is taken on the falling edge of MOVE, in the direction held at that edge
    // (0 adds a tap). The count stops at 0 and 127, and CFLAG shows the end it has hit.
    reg [6:0] tap = INITIAL_TAP[6:0];
    reg       down = 1'b0;

    always @(negedge MOVE or negedge LOADN) begin
        if (!LOADN) begin
            tap  <= INITIAL_TAP[6:0];
            down <= 1'b0;
        end else begin
            down <= DIRECTION;
            if (!DIRECTION && tap != 7'd127)
                tap <= tap + 7'd1;
            else if (DIRECTION && tap != 7'd0)
                tap <= tap - 7'd1;
        end
    end

    assign CFLAG = (!down && tap == 7'd127) || (down && tap == 7'd0);

    // TRANSPORT DELAY
    // Each change of A is queued with its due time, so pulses shorter than the delay survive.
    // A queue is used because intra-assignment delays are not handled alike by every simulator.
    longint due [0:63];
    reg     value [0:63];
    integer tail = 0;
    integer head = 0;

    always @(A) begin
        if (tail - head == 64)
            $display("%m: more than 64 edges in flight");
        due[tail % 64]   = $time + tap * TAP_PS;
        value[tail % 64] = A;
        tail = tail + 1;
    end

    always begin
        wait (head != tail);
        if (due[head % 64] > $time)
            #(due[head % 64] - $time);
        Z = value[head % 64];
        head = head + 1;
    end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
