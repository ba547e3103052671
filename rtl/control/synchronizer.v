// Two-flop synchronizer for independent level signals.
module synchronizer #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    // No reset: the chain settles within two clocks of the source settling.
    (* async_reg = "true" *) reg [WIDTH-1:0] stage1 = {WIDTH{1'b0}};
    (* async_reg = "true" *) reg [WIDTH-1:0] stage2 = {WIDTH{1'b0}};

    always @(posedge clk) begin
        stage1 <= async_in;
        stage2 <= stage1;
    end

    assign sync_out = stage2;

endmodule
