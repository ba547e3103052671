// Simulation model of the ECP5 1:2 DDR input register.
`timescale 1ps/1ps
module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    parameter GSR = "ENABLED";

    // Q0 is the bit taken on a rising edge, Q1 the bit taken on the falling edge after it.
    // Both are presented together on the next rising edge.
    reg rise_bit;
    reg fall_bit;

    initial begin
        rise_bit = 1'b0;
        fall_bit = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_bit <= 1'b0;
            Q0       <= 1'b0;
            Q1       <= 1'b0;
        end else begin
            rise_bit <= D;
            Q0       <= rise_bit;
            Q1       <= fall_bit;
        end

    always @(negedge SCLK or posedge RST)
        if (RST) fall_bit <= 1'b0;
        else     fall_bit <= D;

endmodule
