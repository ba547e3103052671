// Simulation model of the ECP5 4:1 DDR output register.
`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module ODDRX2F (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output wire Q
);
    parameter GSR = "ENABLED";

    // WORD CAPTURE
    reg [3:0] word_sclk = 4'd0;

    always @(posedge SCLK or posedge RST)
        if (RST) word_sclk <= 4'd0;
        else     word_sclk <= {D3, D2, D1, D0};

    // TRANSFER PHASE
    // The word moves into the ECLK domain on every other ECLK edge. That phase is set by the
    // first ECLK edge after RST and is not tied to SCLK, so SCLK must leave reset with it. At
    // power-up without a reset the phase is random.
    reg reset_eclk = 1'b0;
    reg toggle;
    reg update;

    initial begin : power_up
        integer unsigned state;
        string           path;
        if (!$value$plusargs("prim_seed=%d", state) && !$value$plusargs("seed=%d", state))
            state = 1;
        path = $sformatf("%m");
        for (int i = 0; i < path.len(); i++)
            state = state * 31 + path[i];
        state  = $urandom(state);
        toggle = state[0];
        update = state[1];
    end

    always @(posedge ECLK or posedge RST)
        if (RST) reset_eclk <= 1'b1;
        else     reset_eclk <= 1'b0;

    always @(posedge ECLK or posedge reset_eclk)
        if (reset_eclk) begin
            toggle <= 1'b0;
            update <= 1'b0;
        end else begin
            toggle <= ~toggle;
            update <= toggle;
        end

    // SERIALIZER
    // Bits leave in the order D0, D1, D2, D3, the even ones while ECLK is high.
    reg [3:0] word_eclk = 4'd0;
    reg [1:0] rise_bits = 2'd0;
    reg [1:0] fall_bits = 2'd0;
    reg       rise_out = 1'b0;
    reg       fall_out = 1'b0;

    always @(posedge ECLK or posedge RST)
        if (RST) begin
            word_eclk <= 4'd0;
            rise_bits <= 2'd0;
            fall_bits <= 2'd0;
            fall_out  <= 1'b0;
        end else begin
            if (update) begin
                word_eclk <= word_sclk;
                rise_bits <= {word_eclk[2], word_eclk[0]};
                fall_bits <= {word_eclk[3], word_eclk[1]};
            end else begin
                rise_bits <= {1'b0, rise_bits[1]};
                fall_bits <= {1'b0, fall_bits[1]};
            end
            fall_out <= fall_bits[0];
        end

    always @(negedge ECLK or posedge RST)
        if (RST) rise_out <= 1'b0;
        else     rise_out <= rise_bits[0];

    assign Q = ECLK ? rise_out : fall_out;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
