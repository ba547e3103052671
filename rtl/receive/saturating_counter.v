// Sixteen-bit event counter that stops at its top value.
module saturating_counter (
    input  wire        clk,
    input  wire        clear,
    input  wire        increment,
    output reg  [15:0] count = 16'd0
);

    always @(posedge clk)
        if (clear)
            count <= {15'd0, increment};
        else if (increment && count != 16'hFFFF)
            count <= count + 16'd1;

endmodule
