// Sliced crossbar from the 40 fields to the elementary conditions.
module condition_array #(
    parameter CONDITIONS = 80,
    parameter FIELDS     = 40,
    parameter SLICES     = 3,
    parameter SLICE_EDGE = 6,            // edge that loads the top slice on the bus
    parameter COPIES     = 4             // slice bus copies, each feeding a block of conditions
) (
    input  wire                     clk,
    input  wire                     reset,
    input  wire [SLICES-1:0]        tick_ring,
    input  wire [FIELDS*16-1:0]     field_value,  // held for the crossing
    input  wire [FIELDS-1:0]        field_valid,
    input  wire [CONDITIONS*6-1:0]  select,       // staged settings
    input  wire [CONDITIONS*2-1:0]  compare,
    input  wire [CONDITIONS*16-1:0] threshold,
    input  wire                     settings_early,
    output wire [CONDITIONS-1:0]    condition_value,
    output wire [CONDITIONS-1:0]    condition_valid
);

    localparam WIDTH = (16 + SLICES - 1) / SLICES;
    localparam BUS   = (SLICES*WIDTH > 16) ? WIDTH : WIDTH + 1;
    localparam BLOCK = (CONDITIONS + COPIES - 1) / COPIES;

    genvar c, f, i;
    integer n;

    // FIELD SLICES
    wire [FIELDS*SLICES*BUS-1:0] field_slices;

    generate
        for (f = 0; f < FIELDS; f = f + 1) begin : field
            slice_layout #(
                .SLICES (SLICES),
                .WIDTH  (WIDTH),
                .BUS    (BUS)
            ) layout (
                .value  (field_value[16*f +: 16]),
                .flag   (field_valid[f]),
                .slices (field_slices[f*SLICES*BUS +: SLICES*BUS])
            );
        end
    endgenerate

    // SLICE BUS
    // One slice selection feeds several register copies of the bus, each close
    // to its block of conditions. keep stops synthesis from merging the copies.
    (* fsm_encoding = "none" *)
    reg [1:0]            slice_low;      // slice position counted from the least significant
    reg [FIELDS*BUS-1:0] bus_next;

    always @(posedge clk) begin : index
        integer low;
        for (n = 0; n < SLICES; n = n + 1)
            if (tick_ring[(SLICE_EDGE + n + SLICES - 2) % SLICES]) begin
                low = SLICES - 1 - n;
                slice_low <= low[1:0];
            end
    end

    // The slice offset is picked from constants, because a product here is mapped to a DSP block.
    always @(*) begin : gather
        integer g, position;
        for (g = 0; g < FIELDS; g = g + 1) begin
            bus_next[g*BUS +: BUS] = field_slices[g*SLICES*BUS +: BUS];
            for (position = 1; position < SLICES; position = position + 1)
                if ({30'd0, slice_low} == position)
                    bus_next[g*BUS +: BUS] = field_slices[g*SLICES*BUS + position*BUS +: BUS];
        end
    end

    wire [COPIES*FIELDS*BUS-1:0] slice_bus;

    generate
        for (c = 0; c < COPIES; c = c + 1) begin : copy
            reg [FIELDS*BUS-1:0] bus;

            (* keep *) always @(posedge clk)
                bus <= bus_next;

            assign slice_bus[c*FIELDS*BUS +: FIELDS*BUS] = bus;
        end
    endgenerate

    // CONDITIONS
    generate
        for (i = 0; i < CONDITIONS; i = i + 1) begin : condition
            condition_unit #(
                .FIELDS        (FIELDS),
                .SLICES        (SLICES),
                .WIDTH         (WIDTH),
                .BUS           (BUS),
                .SLICE_EDGE    (SLICE_EDGE)
            ) unit (
                .clk           (clk),
                .reset         (reset),
                .tick_ring     (tick_ring),
                .slice_bus     (slice_bus[(i/BLOCK)*FIELDS*BUS +: FIELDS*BUS]),
                .select        (select[6*i +: 6]),
                .compare       (compare[2*i +: 2]),
                .threshold     (threshold[16*i +: 16]),
                .settings_early (settings_early),
                .value         (condition_value[i]),
                .valid         (condition_valid[i])
            );
        end
    endgenerate

endmodule
