// Domain reset, taken at once and let go on the domain clock.
module reset_synchronizer (
    input  wire clk,
    input  wire reset_in,
    output wire reset_out
);

    (* async_reg = "true" *) reg [1:0] stage = 2'b11;

    always @(posedge clk or posedge reset_in)
        if (reset_in) stage <= 2'b11;
        else          stage <= {stage[0], 1'b0};

    assign reset_out = stage[1];

endmodule
