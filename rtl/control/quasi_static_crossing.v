// Copy of a quasi-static value in another clock domain, taken when two samples agree.
module quasi_static_crossing #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             enable,     // run enable of the destination domain
    input  wire [WIDTH-1:0] value,
    output reg  [WIDTH-1:0] copy = RESET_VALUE
);

    localparam GROUP   = 8;                         // bits per equality flag
    localparam FLAGS   = (WIDTH + GROUP - 1) / GROUP;
    localparam SPAN    = 16;                        // flags per agreement flag
    localparam AGREES  = (FLAGS + SPAN - 1) / SPAN;

    // SAMPLES
    // The value changes in one source tick and its bits arrive within one destination period
    // of each other, so two equal samples in a row are never a torn mixture. Only
    // configuration clears the copy, so no reset or stopped clock can lose a change.
    (* async_reg = "true" *) reg [WIDTH-1:0] first = RESET_VALUE;
    (* async_reg = "true" *) reg [WIDTH-1:0] second = RESET_VALUE;
    reg [WIDTH-1:0] third = RESET_VALUE;
    reg [WIDTH-1:0] fourth = RESET_VALUE;

    // AGREEMENT
    // The compare of second and third is registered per group of bits and then per span of
    // groups, so the copy loads two cycles later from fourth, which by then holds the sample
    // that those flags found equal to the one before it.
    wire [FLAGS-1:0]  same_now;
    wire [AGREES-1:0] agree_now;
    reg  [FLAGS-1:0]  same = {FLAGS{1'b0}};
    reg  [AGREES-1:0] agree = {AGREES{1'b0}};

    genvar index;
    generate
        for (index = 0; index < FLAGS; index = index + 1) begin : groups
            localparam LOW  = index * GROUP;
            localparam HIGH = (LOW + GROUP < WIDTH ? LOW + GROUP : WIDTH) - 1;
            assign same_now[index] = second[HIGH:LOW] == third[HIGH:LOW];
        end
        for (index = 0; index < AGREES; index = index + 1) begin : spans
            localparam LOW  = index * SPAN;
            localparam HIGH = (LOW + SPAN < FLAGS ? LOW + SPAN : FLAGS) - 1;
            assign agree_now[index] = &same[HIGH:LOW];
        end
    endgenerate

    always @(posedge clk)
        if (enable) begin
            first  <= value;
            second <= first;
            third  <= second;
            fourth <= third;
            same   <= same_now;
            agree  <= agree_now;
            if (&agree)
                copy <= fourth;
        end

endmodule
