module ooc_fold_out #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] parallel,
    output wire             folded
);

    localparam LEVELS = WIDTH <= 1 ? 0 : WIDTH <= 4 ? 1 : WIDTH <= 16 ? 2 : WIDTH <= 64 ? 3
                      : WIDTH <= 256 ? 4 : WIDTH <= 1024 ? 5 : WIDTH <= 4096 ? 6 : 7;
    localparam SPAN   = WIDTH + 3;

    genvar l, i;

    // Level 0 registers the inputs, each later level XORs groups of four.
    wire [(LEVELS+1)*SPAN-1:0] tree;
    reg  [WIDTH-1:0]           captured;

    always @(posedge clk)
        captured <= parallel;

    assign tree[SPAN-1:0] = {3'b000, captured};

    generate
        for (l = 0; l < LEVELS; l = l + 1) begin : level
            for (i = 0; i < SPAN; i = i + 1) begin : node
                if (4*i + 3 < SPAN) begin : fold
                    reg x;
                    always @(posedge clk)
                        x <= ^tree[l*SPAN + 4*i +: 4];
                    assign tree[(l+1)*SPAN + i] = x;
                end else begin : empty
                    assign tree[(l+1)*SPAN + i] = 1'b0;
                end
            end
        end
    endgenerate

    assign folded = tree[LEVELS*SPAN];

endmodule
