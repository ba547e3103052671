// Stable sort of the eight muon candidates by transverse momentum.
module muon_sort #(
    parameter STAGES = 4,                // 4 with the selection registered, 3 without it
    parameter COPIES = 1                 // copies of the output registers
) (
    input  wire                 clk,
    input  wire [63:0]          pt,            // candidate i = 2q + c at [8i+7:8i]
    input  wire [31:0]          position,      // candidate i at [4i+3:4i]
    output wire [COPIES*64-1:0] sorted_pt,     // rank r at [8r+7:8r], highest first
    output wire [COPIES*6-1:0]  top_position,  // quadrant and position of rank 0
    output wire [COPIES*9-1:0]  top_pair_sum   // ranks 0 and 1 added
);

    genvar i, j, r;

    // PAIRWISE ORDER
    // Candidate i goes ahead of a later candidate j unless j is strictly higher,
    // which keeps equal values in candidate order.
    reg  [63:0] ahead;                   // bit 8i+j, valid for i < j
    reg  [63:0] pt_order;
    reg  [31:0] position_order;

    integer a, b;

    always @(posedge clk)
        for (a = 0; a < 8; a = a + 1)
            for (b = 0; b < 8; b = b + 1)
                ahead[8*a+b] <= a < b && pt[8*a +: 8] >= pt[8*b +: 8];

    always @(posedge clk) begin
        pt_order       <= pt;
        position_order <= position;
    end

    // RANK DECODE
    wire [63:0] slot_next;               // bit 8r+i: candidate i has rank r
    reg  [63:0] slot;
    reg  [63:0] pt_rank;
    reg  [31:0] position_rank;

    generate
        for (i = 0; i < 8; i = i + 1) begin : rank_of
            wire [7:0] beaten_by;
            for (j = 0; j < 8; j = j + 1) begin : beaten
                if (j < i) begin : earlier
                    assign beaten_by[j] = ahead[8*j+i];
                end else if (j > i) begin : later
                    assign beaten_by[j] = ~ahead[8*i+j];
                end else begin : self
                    assign beaten_by[j] = 1'b0;
                end
            end
            wire [3:0] rank = {3'd0, beaten_by[0]} + {3'd0, beaten_by[1]} + {3'd0, beaten_by[2]}
                            + {3'd0, beaten_by[3]} + {3'd0, beaten_by[4]} + {3'd0, beaten_by[5]}
                            + {3'd0, beaten_by[6]} + {3'd0, beaten_by[7]};
            for (r = 0; r < 8; r = r + 1) begin : decode
                assign slot_next[8*r+i] = rank == r;
            end
        end

    endgenerate

    always @(posedge clk) begin
        slot          <= slot_next;
        pt_rank       <= pt_order;
        position_rank <= position_order;
    end

    // SELECTION BY RANK
    reg [63:0] pick_next;
    reg [5:0]  position_next;
    reg [63:0] pick;
    reg [5:0]  pick_position;
    integer    k, n;

    always @(*) begin
        pick_next     = 64'd0;
        position_next = 6'd0;
        for (k = 0; k < 8; k = k + 1)
            for (n = 0; n < 8; n = n + 1)
                if (slot[8*k+n])
                    pick_next[8*k +: 8] = pick_next[8*k +: 8] | pt_rank[8*n +: 8];
        for (n = 0; n < 8; n = n + 1)
            if (slot[n])
                position_next = position_next | {n[2:1], position_rank[4*n +: 4]};
    end

    generate
        if (STAGES >= 4) begin : pick_register
            always @(posedge clk) begin
                pick          <= pick_next;
                pick_position <= position_next;
            end
        end else begin : pick_direct
            always @(*) begin
                pick          = pick_next;
                pick_position = position_next;
            end
        end
    endgenerate

    wire [8:0] pair_sum = {1'b0, pick[7:0]} + {1'b0, pick[15:8]};
    genvar c;

    generate
        for (c = 0; c < COPIES; c = c + 1) begin : copy
            reg [63:0] sorted_hold;
            reg [5:0]  position_hold;
            reg [8:0]  sum_hold;

            (* keep *) always @(posedge clk) begin
                sorted_hold   <= pick;
                position_hold <= pick_position;
                sum_hold      <= pair_sum;
            end

            assign sorted_pt[64*c +: 64]  = sorted_hold;
            assign top_position[6*c +: 6] = position_hold;
            assign top_pair_sum[9*c +: 9] = sum_hold;
        end
    endgenerate

endmodule
