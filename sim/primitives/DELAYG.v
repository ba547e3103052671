// Simulation model of the ECP5 fixed input delay.
`timescale 1ps/1ps
module DELAYG (
    input  wire A,
    output wire Z
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    // TAP SETTING
    // SCLK_CENTERED is the 39 taps that nextpnr-ecp5 writes for the mode. The data pass
    // without delay, because the models of the clock paths leave out the clock tree that the
    // delay balances, and the setting is kept in taps for the testbench to check.
    localparam integer TAPS = DEL_MODE == "SCLK_CENTERED" ? 39
                            : DEL_MODE == "USER_DEFINED" ? DEL_VALUE : -1;

    wire [7:0] taps = TAPS[7:0];

    initial
        if (TAPS < 0 || TAPS > 127) begin
            $display("%m: DEL_MODE %s with DEL_VALUE %0d is not modelled", DEL_MODE, DEL_VALUE);
            $finish(1);
        end

    assign Z = A;

endmodule
