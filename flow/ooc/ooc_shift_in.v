module ooc_shift_in #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             serial,
    output reg  [WIDTH-1:0] parallel
);

    always @(posedge clk)
        parallel <= {parallel[WIDTH-2:0], serial};

endmodule
