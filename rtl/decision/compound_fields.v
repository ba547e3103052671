// The 16 compound generators.
module compound_fields #(
    parameter STAGES = 2,
    parameter COPIES = 1                 // copies of the base fields, shared out among the generators
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire [COPIES*384-1:0] base_value,
    input  wire [COPIES*24-1:0]  base_valid,
    input  wire [16*15-1:0]      settings,
    input  wire                  settings_early,
    output wire [16*16-1:0]      compound_value,
    output wire [15:0]           compound_valid
);

    genvar g;

    generate
        for (g = 0; g < 16; g = g + 1) begin : generator
            compound_generator #(
                .STAGES         (STAGES)
            ) unit (
                .clk            (clk),
                .reset          (reset),
                .base_value     (base_value[384*(g*COPIES/16) +: 384]),
                .base_valid     (base_valid[24*(g*COPIES/16) +: 24]),
                .setting        (settings[15*g +: 15]),
                .settings_early (settings_early),
                .result         (compound_value[16*g +: 16]),
                .result_valid   (compound_valid[g])
            );
        end
    endgenerate

endmodule
