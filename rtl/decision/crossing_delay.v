// Delay of data held for a crossing, in registers that load once per crossing.
module crossing_delay #(
    parameter WIDTH  = 16,
    parameter DEPTH  = 1,                // registers in the chain, 0 for a plain wire
    parameter SLICES = 3,
    parameter CHUNK  = 32                // bits served by one copy of the load strobe
) (
    input  wire              clk,
    input  wire [SLICES-1:0] tick_ring,
    input  wire [WIDTH-1:0]  data_in,
    output wire [WIDTH-1:0]  data_out
);

    localparam CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

    genvar d, c;

    // Every register loads at the edge that starts a crossing.
    generate
        if (DEPTH == 0) begin : direct
            assign data_out = data_in;
        end else begin : chain
            wire [(DEPTH+1)*WIDTH-1:0] stage;
            assign stage[WIDTH-1:0] = data_in;

            for (d = 0; d < DEPTH; d = d + 1) begin : step
                for (c = 0; c < CHUNKS; c = c + 1) begin : part
                    localparam LOW  = c*CHUNK;
                    localparam SIZE = (WIDTH - LOW < CHUNK) ? WIDTH - LOW : CHUNK;
                    reg            load;
                    reg [SIZE-1:0] hold;

                    (* keep *) always @(posedge clk)
                        load <= tick_ring[(2*SLICES - 2) % SLICES];

                    always @(posedge clk)
                        if (load)
                            hold <= stage[d*WIDTH + LOW +: SIZE];

                    assign stage[(d+1)*WIDTH + LOW +: SIZE] = hold;
                end
            end

            assign data_out = stage[DEPTH*WIDTH +: WIDTH];
        end
    endgenerate

endmodule
