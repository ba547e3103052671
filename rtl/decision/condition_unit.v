// One elementary condition: field selection slice by slice and a running comparison.
module condition_unit #(
    parameter FIELDS     = 40,
    parameter SLICES     = 3,
    parameter WIDTH      = 6,
    parameter BUS        = 6,
    parameter SLICE_EDGE = 6,            // edge that loads the top slice on the bus
    parameter SELECT_SHARE = 1           // bus bits that share one copy of the select
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire [SLICES-1:0]     tick_ring,      // one-hot phase of the current tick
    input  wire [FIELDS*BUS-1:0] slice_bus,      // field f at [f*BUS +: BUS]
    input  wire [5:0]            select,         // shadow settings
    input  wire [1:0]            compare,
    input  wire [15:0]           threshold,
    input  wire                  settings_early, // one tick ahead of the select load
    output reg                   value,
    output reg                   valid
);

    localparam FLAG_BIT = (SLICES*WIDTH > 16) ? 16 - (SLICES-1)*WIDTH : WIDTH;

    genvar p, b;
    integer n, m;

    // PHASE STROBES
    reg [SLICES-1:0] pick;               // threshold slice for the bus slice now selected
    reg              first, last;

    (* keep *) always @(posedge clk) begin
        for (n = 0; n < SLICES; n = n + 1)
            pick[n] <= tick_ring[(SLICE_EDGE + n - 1) % SLICES];
        first <= tick_ring[SLICE_EDGE % SLICES];
        last  <= tick_ring[(SLICE_EDGE + SLICES - 1) % SLICES];
    end

    // LOCAL STROBES
    reg reset_local, load_select, load_late;

    (* keep *) always @(posedge clk) begin
        reset_local <= reset;
        load_select <= settings_early;
        load_late   <= load_select;
    end

    // ACTIVE SETTINGS
    // The compare code and the select check act one tick after the select,
    // when the commit crossing reaches the comparison.
    reg [15:0] active_threshold;
    reg [1:0]  active_compare;
    reg        select_ok;

    always @(posedge clk)
        if (reset_local) begin
            active_threshold <= 16'd0;
            active_compare   <= 2'd0;
            select_ok        <= 1'b1;
        end else begin
            if (load_select)
                active_threshold <= threshold;
            if (load_late) begin
                active_compare <= compare;
                select_ok      <= select < FIELDS;
            end
        end

    // FIELD SELECTION
    // Each group of SELECT_SHARE bus bits has its own copy of the select to keep the fanout local.
    localparam SELECT_COPIES = (BUS + SELECT_SHARE - 1) / SELECT_SHARE;

    reg [BUS-1:0] selected;

    generate
        for (b = 0; b < SELECT_COPIES; b = b + 1) begin : select_copies
            reg [5:0] copy;

            (* keep *) always @(posedge clk)
                if (reset_local)
                    copy <= 6'd0;
                else if (load_select)
                    copy <= select;
        end

        for (b = 0; b < BUS; b = b + 1) begin : bit_select
            wire [63:0] column;

            for (p = 0; p < 64; p = p + 1) begin : gather
                if (p < FIELDS) begin : field
                    assign column[p] = slice_bus[p*BUS + b];
                end else begin : none
                    assign column[p] = 1'b0;
                end
            end

            always @(posedge clk)
                selected[b] <= column[select_copies[b / SELECT_SHARE].copy];
        end
    endgenerate

    // THRESHOLD SLICE
    wire [SLICES*BUS-1:0] threshold_slices;
    reg  [BUS-1:0]        threshold_slice;

    slice_layout #(
        .SLICES (SLICES),
        .WIDTH  (WIDTH),
        .BUS    (BUS)
    ) layout (
        .value  (active_threshold),
        .flag   (1'b1),
        .slices (threshold_slices)
    );

    reg  [BUS-1:0]        threshold_pick;

    always @(*) begin
        threshold_pick = {BUS{1'b0}};
        for (m = 0; m < SLICES; m = m + 1)
            if (pick[m])
                threshold_pick = threshold_pick | threshold_slices[(SLICES-1-m)*BUS +: BUS];
    end

    always @(posedge clk)
        threshold_slice <= threshold_pick;

    // RUNNING COMPARISON
    wire slice_higher = selected > threshold_slice;
    wire slice_equal  = ~|(selected ^ threshold_slice); // kept off the comparator's carry chain
    wire field_ok     = selected[FLAG_BIT] & select_ok;

    reg higher, equal, field_valid;

    always @(posedge clk)
        if (first) begin
            higher      <= slice_higher;
            equal       <= slice_equal;
            field_valid <= field_ok;
        end else if (equal) begin
            higher      <= slice_higher;
            equal       <= slice_equal;
        end

    // OUTCOME VERDICTS
    // The compare code and the field's validity are turned into the verdict for each
    // outcome at the first slice, so the last slice only chooses among three registers.
    // The code loads with select_ok, before the first slice of the commit crossing.
    reg pass_higher, pass_lower, pass_equal;

    always @(posedge clk)
        if (first) begin
            pass_higher <= field_ok & (active_compare == 2'd0 || active_compare == 2'd3);
            pass_lower  <= field_ok & (active_compare == 2'd1 || active_compare == 2'd3);
            pass_equal  <= field_ok & (active_compare == 2'd2);
        end

    // FINAL COMPARE
    wire verdict_open    = slice_higher ? pass_higher : slice_equal ? pass_equal : pass_lower;
    wire verdict_decided = higher ? pass_higher : pass_lower;

    always @(posedge clk)
        if (last) begin
            value <= equal ? verdict_open : verdict_decided;
            valid <= field_valid;
        end

endmodule
