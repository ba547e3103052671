// Split of a 16-bit value and its flag into the crossbar slices, most significant first.
module slice_layout #(
    parameter SLICES = 3,
    parameter WIDTH  = 6,                // value bits per slice
    parameter BUS    = 6                 // WIDTH, plus one where no slice has a spare bit
) (
    input  wire [15:0]           value,
    input  wire                  flag,   // sits just above the value in the top slice
    output wire [SLICES*BUS-1:0] slices  // slice p at [(SLICES-1-p)*BUS +: BUS]
);

    wire [16:0] extended = {flag, value};

    genvar p, b;

    generate
        for (p = 0; p < SLICES; p = p + 1) begin : slice
            for (b = 0; b < BUS; b = b + 1) begin : bit_position
                if (b < WIDTH && (SLICES-1-p)*WIDTH + b <= 16) begin : carried
                    assign slices[(SLICES-1-p)*BUS + b] = extended[(SLICES-1-p)*WIDTH + b];
                end else if (b == WIDTH && p == 0) begin : spare_flag
                    assign slices[(SLICES-1-p)*BUS + b] = flag;
                end else begin : zero
                    assign slices[(SLICES-1-p)*BUS + b] = 1'b0;
                end
            end
        end
    endgenerate

endmodule
