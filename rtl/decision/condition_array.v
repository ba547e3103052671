// Sliced crossbar from the 40 fields to the elementary conditions.
module condition_array #(
    parameter CONDITIONS = 80,
    parameter FIELDS     = 40,
    parameter SLICES     = 3,
    parameter SLICE_EDGE = 6,            // edge that loads the top slice on the bus
    parameter COPIES     = 4,            // slice bus copies, each feeding a block of conditions
    parameter SELECT_SHARE = 1           // bus bits per select copy in each condition
) (
    input  wire                     clk,
    input  wire                     reset,
    input  wire                     crossing_marker, // high in tick phase 1
    input  wire [FIELDS*16-1:0]     field_value,  // held for the crossing
    input  wire [FIELDS-1:0]        field_valid,
    input  wire [CONDITIONS*6-1:0]  select,       // shadow settings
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
    // Every copy of the bus picks its own slices with its own slice counters, so
    // the only long wires are the field registers that reach all copies. keep
    // stops synthesis from merging the copies.
    wire [COPIES*FIELDS*BUS-1:0] slice_bus;
    wire [COPIES*SLICES-1:0]     block_ring;

    generate
        for (c = 0; c < COPIES; c = c + 1) begin : copy
            reg  [SLICES-1:0]     ring;      // one-hot phase of the current tick
            wire [FIELDS*BUS-1:0] bus_next;
            reg  [FIELDS*BUS-1:0] bus;
            wire [1:0]            tick_phase;

            tick_counter copy_tick (
                .clk             (clk),
                .crossing_marker (crossing_marker),
                .phase           (tick_phase)
            );

            (* keep *) always @(posedge clk) begin : phase
                integer n;
                for (n = 0; n < SLICES; n = n + 1)
                    ring[n] <= {30'd0, tick_phase} == (n + SLICES - 1) % SLICES;
            end

            assign block_ring[c*SLICES +: SLICES] = ring;

            // One slice counter per field keeps each counter next to its selectors.
            // The slice offset is picked from constants, because a product here is
            // mapped to a DSP block.
            for (f = 0; f < FIELDS; f = f + 1) begin : field_select
                (* fsm_encoding = "none" *)
                reg [1:0]     slice_low; // slice position counted from the least significant
                reg [BUS-1:0] picked;

                (* keep *) always @(posedge clk) begin : index
                    integer low, n;
                    for (n = 0; n < SLICES; n = n + 1)
                        if (ring[(SLICE_EDGE + n + SLICES - 2) % SLICES]) begin
                            low = SLICES - 1 - n;
                            slice_low <= low[1:0];
                        end
                end

                always @(*) begin : gather
                    integer position;
                    picked = field_slices[f*SLICES*BUS +: BUS];
                    for (position = 1; position < SLICES; position = position + 1)
                        if ({30'd0, slice_low} == position)
                            picked = field_slices[f*SLICES*BUS + position*BUS +: BUS];
                end

                assign bus_next[f*BUS +: BUS] = picked;
            end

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
                .SLICE_EDGE    (SLICE_EDGE),
                .SELECT_SHARE  (SELECT_SHARE)
            ) unit (
                .clk           (clk),
                .reset         (reset),
                .tick_ring     (block_ring[(i/BLOCK)*SLICES +: SLICES]),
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
