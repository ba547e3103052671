// Unpacking of the source payloads into the 24 base fields.
module field_preparation #(
    parameter STAGES = 4,                // 4 or 3 ticks, set by the muon sort
    parameter COPIES = 1                 // copies of the output registers
) (
    input  wire                  clk,
    input  wire [83:0]           calo_payload,
    input  wire [95:0]           muon_payload,
    input  wire [11:0]           pileup_payload,
    input  wire [5:0]            source_valid,
    output wire [COPIES*384-1:0] base_value,  // copy c, field f at [384c + 16f +: 16]
    output wire [COPIES*24-1:0]  base_valid
);

    genvar q, s, k;

    // MUON CANDIDATES
    wire [63:0] pt;
    wire [31:0] position;

    generate
        for (q = 0; q < 8; q = q + 1) begin : candidate
            assign pt[8*q +: 8]       = muon_payload[12*q +: 8];
            assign position[4*q +: 4] = muon_payload[12*q+8 +: 4];
        end
    endgenerate

    wire [COPIES*64-1:0] sorted_pt;
    wire [COPIES*6-1:0]  top_position;
    wire [COPIES*9-1:0]  top_pair_sum;

    muon_sort #(
        .STAGES       (STAGES),
        .COPIES       (COPIES)
    ) sort (
        .clk          (clk),
        .pt           (pt),
        .position     (position),
        .sorted_pt    (sorted_pt),
        .top_position (top_position),
        .top_pair_sum (top_pair_sum)
    );

    // FIRST TICK FIELDS
    reg [383:0] early_value;
    reg [23:0]  early_valid;
    reg [3:0]   count;
    integer     c;

    always @(*) begin
        count = 4'd0;
        for (c = 0; c < 8; c = c + 1)
            count = count + (pt[8*c +: 8] != 8'd0);
    end

    always @(posedge clk) begin
        early_value <= 384'd0;
        early_value[0*16 +: 8]   <= calo_payload[7:0];
        early_value[1*16 +: 8]   <= calo_payload[19:12];
        early_value[2*16 +: 8]   <= calo_payload[31:24];
        early_value[3*16 +: 8]   <= calo_payload[43:36];
        early_value[4*16 +: 8]   <= calo_payload[55:48];
        early_value[5*16 +: 14]  <= {calo_payload[83:82], calo_payload[71:60]};
        early_value[6*16 +: 10]  <= calo_payload[81:72];
        early_value[16*16 +: 8]  <= pt[7:0]   > pt[15:8]  ? pt[7:0]   : pt[15:8];
        early_value[17*16 +: 8]  <= pt[23:16] > pt[31:24] ? pt[23:16] : pt[31:24];
        early_value[18*16 +: 8]  <= pt[39:32] > pt[47:40] ? pt[39:32] : pt[47:40];
        early_value[19*16 +: 8]  <= pt[55:48] > pt[63:56] ? pt[55:48] : pt[63:56];
        early_value[20*16 +: 4]  <= count;
        early_value[22*16 +: 8]  <= pileup_payload[7:0];
        early_value[23*16 +: 4]  <= pileup_payload[11:8];

        early_valid[6:0]   <= {7{source_valid[0]}};
        early_valid[15:7]  <= {9{&source_valid[4:1]}};
        early_valid[19:16] <= source_valid[4:1];
        early_valid[21:20] <= {2{&source_valid[4:1]}};
        early_valid[23:22] <= {2{source_valid[5]}};
    end

    // ALIGNMENT WITH THE SORT
    reg [(STAGES-2)*408-1:0] middle;
    wire [383:0]             value_middle = middle[(STAGES-3)*408 +: 384];
    wire [23:0]              valid_middle = middle[(STAGES-3)*408 + 384 +: 24];
    integer                  m;

    always @(posedge clk) begin
        middle[407:0] <= {early_valid, early_value};
        for (m = 1; m < STAGES - 2; m = m + 1)
            middle[m*408 +: 408] <= middle[(m-1)*408 +: 408];
    end

    // BASE FIELDS
    // The last registers are copied, each copy feeding part of the selectors.
    generate
        for (k = 0; k < COPIES; k = k + 1) begin : copy
            reg [383:0] value_hold;
            reg [23:0]  valid_hold;

            (* keep *) always @(posedge clk) begin
                value_hold <= value_middle;
                valid_hold <= valid_middle;
            end

            for (s = 0; s < 24; s = s + 1) begin : field
                if (s >= 7 && s <= 14) begin : sorted
                    assign base_value[384*k + 16*s +: 16] = {8'd0, sorted_pt[64*k + 8*(s-7) +: 8]};
                end else if (s == 15) begin : pair_sum
                    assign base_value[384*k + 16*s +: 16] = {7'd0, top_pair_sum[9*k +: 9]};
                end else if (s == 21) begin : top
                    assign base_value[384*k + 16*s +: 16] = {10'd0, top_position[6*k +: 6]};
                end else begin : direct
                    assign base_value[384*k + 16*s +: 16] = value_hold[16*s +: 16];
                end
            end

            assign base_valid[24*k +: 24] = valid_hold;
        end
    endgenerate

endmodule
