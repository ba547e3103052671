// Crossing records, accept queue and frame assembly into the derandomizer.
module frame_builder #(
    parameter RECORD_CROSSINGS = 6,    // from a decision crossing to its results at the inputs
    parameter STALE_BITS       = 14    // stale marks every 2**STALE_BITS crossings
) (
    input  wire         clk_core,
    input  wire         core_run,
    input  wire         reset_core,
    input  wire [1:0]   tick_phase,

    // CURRENT CROSSING
    input  wire [31:0]  orbit,                  // orbit of the current local crossing
    input  wire [5:0]   source_valid,           // of the decision crossing before the current one
    input  wire [5:0]   source_injected,

    // DECISION RESULTS, HELD FOR CROSSING d + RECORD_CROSSINGS
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  tag,
    input  wire [15:0]  decision_word,
    input  wire [79:0]  condition_value,
    input  wire [79:0]  condition_valid,
    input  wire [31:0]  channel_fired,
    input  wire [31:0]  channel_passed,
    input  wire [383:0] base_fields,
    /* verilator lint_on UNUSEDSIGNAL */

    // ACCEPTS AND SETTINGS
    input  wire         accept_pulse,           // tick phase 2 of the accepted crossing
    input  wire [7:0]   shadow_accept_latency,
    input  wire         commit_apply,
    input  wire         clear_counters,

    // DERANDOMIZER WRITE SIDE
    input  wire [7:0]   derandomizer_read_frame,
    output wire         row_write,
    output wire [8:0]   row_address,
    output wire [191:0] row_data,
    output wire         frame_commit,

    // STATUS
    output reg  [15:0]  frames_empty = 16'd0
);

    localparam [7:0]  LATENCY_RESET = 8'd20;
    localparam        CHAIN         = RECORD_CROSSINGS - 1;
    localparam [15:0] RECORD_OFFSET = RECORD_CROSSINGS;

    // CROSSING NUMBER AND EPOCH
    // Both run outside the core reset. The epoch steps in the first tick of every core reset.
    reg [15:0] crossing = 16'd0;
    reg [15:0] epoch = 16'd0;
    reg        reset_seen = 1'b0;

    always @(posedge clk_core)
        if (core_run) begin
            if (tick_phase == 2'd2)
                crossing <= crossing + 16'd1;
            reset_seen <= reset_core;
            if (reset_core && !reset_seen)
                epoch <= epoch + 16'd1;
        end

    // ACTIVE ACCEPT LATENCY
    reg [7:0] accept_latency = LATENCY_RESET;

    always @(posedge clk_core)
        if (reset_core)
            accept_latency <= LATENCY_RESET;
        else if (core_run && commit_apply)
            accept_latency <= shadow_accept_latency;

    // DELAY LINES
    // The orbit is taken in the last tick of decision crossing d, with the tag, and the source
    // flags in the last tick of d + 1. A core reset anywhere on the way clears the live bit.
    reg [31:0]         orbit_first = 32'd0;
    reg                live_first = 1'b0;
    reg [CHAIN*44-1:0] chain = {(CHAIN*44){1'b0}};
    reg [CHAIN-1:0]    chain_live = {CHAIN{1'b0}};

    always @(posedge clk_core)
        if (core_run && tick_phase == 2'd2) begin
            orbit_first <= orbit;
            chain <= {chain[(CHAIN-1)*44-1:0], orbit_first, source_injected, source_valid};
        end

    always @(posedge clk_core)
        if (reset_core) begin
            live_first <= 1'b0;
            chain_live <= {CHAIN{1'b0}};
        end else if (core_run && tick_phase == 2'd2) begin
            live_first <= 1'b1;
            chain_live <= {chain_live[CHAIN-2:0], live_first};
        end

    wire [31:0] record_orbit    = chain[CHAIN*44-1 -: 32];
    wire [5:0]  record_injected = chain[(CHAIN-1)*44+6 +: 6];
    wire [5:0]  record_valid    = chain[(CHAIN-1)*44 +: 6];
    wire        record_live     = chain_live[CHAIN-1];

    // RECORD ROWS
    // Row 0 keeps the tag of crossing and epoch where the frame has words 6 and 7.
    wire [15:0] record_crossing = crossing - RECORD_OFFSET;

    wire [191:0] row_zero = {16'd0,
                             4'd0, tag[11:0],
                             record_orbit,
                             decision_word,
                             2'd0, record_injected, 2'd0, record_valid,
                             record_crossing, epoch,
                             condition_value[79:16]};
    wire [191:0] row_one  = {condition_value[15:0],
                             condition_valid,
                             channel_fired,
                             channel_passed,
                             base_fields[16*0 +: 16], base_fields[16*1 +: 16]};
    wire [191:0] row_two  = {base_fields[16*2 +: 16], base_fields[16*3 +: 16],
                             base_fields[16*4 +: 16], base_fields[16*5 +: 16],
                             base_fields[16*6 +: 16],
                             base_fields[16*21 +: 16],
                             base_fields[16*7 +: 8], base_fields[16*8 +: 8],
                             base_fields[16*22 +: 8], 4'd0, base_fields[16*23 +: 4],
                             64'd0};

    wire [9:0]   ring_address;
    wire [191:0] ring_data;

    crossing_ring ring (
        .clk_core     (clk_core),
        .core_run     (core_run),
        .reset_core   (reset_core),
        .tick_phase   (tick_phase),
        .record_live  (record_live),
        .record_slot  (record_crossing[7:0]),
        .record_rows  ({row_zero, row_one, row_two}),
        .read_address (ring_address),
        .read_data    (ring_data)
    );

    // ACCEPT QUEUE
    // An entry holds the empty mark of an accept sampled in reset, its epoch and its target.
    (* no_rw_check *)
    reg  [32:0] queue [0:255];
    reg  [32:0] queue_head = 33'd0;
    reg  [7:0]  head = 8'd0;
    reg  [7:0]  tail = 8'd0;
    reg  [8:0]  level = 9'd0;
    reg  [31:0] overflow = 32'd0;
    reg         owed = 1'b0;             // overflow != 0
    reg  [31:0] event_sequence = 32'd0;
    integer     entry;

    initial
        for (entry = 0; entry < 256; entry = entry + 1)
            queue[entry] = 33'd0;

    wire [15:0] target = crossing - {8'd0, accept_latency};
    wire        blocked = level[8] || owed;

    // COPY PHASE
    // A copy counts its own phase from the take to the commit, because a loss of lock forces
    // the tick phase to 0 two edges before the run enable falls and the marker sets it again
    // after the relock. Between copies the count follows the tick phase.
    reg        copying = 1'b0;
    reg        finishing = 1'b0;
    reg  [1:0] own_phase = 2'd0;
    wire [1:0] copy_phase = (copying || finishing) ? own_phase : tick_phase;

    always @(posedge clk_core)
        if (core_run)
            own_phase <= (copy_phase == 2'd2) ? 2'd0 : copy_phase + 2'd1;

    wire        push = accept_pulse && !blocked;
    wire        spill = accept_pulse && blocked && overflow != 32'hFFFFFFFF;

    // One accept per crossing, queue first, while the derandomizer has room for a frame
    // The room is taken a tick early. The sequence number moves only at a take and the read
    // frame only frees room, so the earlier value never overstates it.
    wire [7:0]  outstanding = event_sequence[7:0] - derandomizer_read_frame;
    reg         room = 1'b0;
    wire        take = copy_phase == 2'd2 && room && (level != 9'd0 || owed);
    wire        pop = take && level != 9'd0;
    wire        drain = take && level == 9'd0;
    wire [8:0]  level_next = level + {8'd0, push} - {8'd0, pop};

    // The head entry is read in every tick and copied once more into the fabric. Head and
    // entry change only at the end of phase 2, so both copies hold it in phase 2.
    reg  [32:0] head_entry = 33'd0;

    always @(posedge clk_core)
        if (core_run) begin
            if (push)
                queue[tail] <= {reset_core, epoch, target};
            queue_head <= queue[head];
            head_entry <= queue_head;
            room <= outstanding < 8'd128;
            tail <= tail + {7'd0, push};
            head <= head + {7'd0, pop};
            level <= level_next;
            overflow <= overflow + {31'd0, spill} - {31'd0, drain};
            if (spill && !drain)
                owed <= 1'b1;
            else if (drain && !spill)
                owed <= overflow != 32'd1;
        end

    // STALE ENTRIES
    // At each mark the entries still left from those queued at the previous mark become stale.
    // Both counts are prefixes of the queue, so a pop takes one from each.
    reg  [8:0] stale = 9'd0;
    reg  [8:0] remaining = 9'd0;

    // The crossing number moves only in phase 2, so its compare is registered in phase 1.
    reg        mark_crossing = 1'b0;
    wire       mark = tick_phase == 2'd2 && mark_crossing;

    always @(posedge clk_core)
        if (core_run)
            mark_crossing <= tick_phase == 2'd1 && crossing[STALE_BITS-1:0] == {STALE_BITS{1'b0}};

    wire       stale_head = stale != 9'd0;
    wire [8:0] stale_after = stale - {8'd0, pop && stale_head};
    wire [8:0] remaining_after = remaining - {8'd0, pop && remaining != 9'd0};

    always @(posedge clk_core)
        if (core_run) begin
            if (mark) begin
                stale <= remaining_after;
                remaining <= level_next;
            end else begin
                stale <= stale_after;
                remaining <= remaining_after;
            end
        end

    // COPY
    // A frame taken in the phase 2 tick that ends crossing c - 1 addresses ring rows 0 to 2
    // in that tick and phases 0 and 1 of c, finds them at the ring output in phases 1 and 2
    // of c and phase 0 of c + 1, writes derandomizer row 0 in phase 2 of c and rows 1 and 2
    // in phases 0 and 1 of c + 1, and is committed in phase 2 of c + 1.
    reg         entry_good = 1'b0;
    reg [31:0]  entry_key = 32'd0;          // target and epoch
    reg [6:0]   copy_frame = 7'd0;
    reg [6:0]   finish_frame = 7'd0;
    reg [31:0]  copy_sequence = 32'd0;
    reg         full = 1'b0;
    reg [191:0] row_hold = 192'd0;

    always @(posedge clk_core)
        if (core_run) begin
            if (copy_phase == 2'd2) begin
                copying <= take;
                finishing <= copying;
                finish_frame <= copy_frame;
            end

            if (take) begin
                entry_good <= pop && !head_entry[32] && head_entry[31:16] == epoch && !stale_head;
                entry_key <= {head_entry[15:0], head_entry[31:16]};
                copy_frame <= event_sequence[6:0];
                copy_sequence <= event_sequence;
                event_sequence <= event_sequence + 32'd1;
            end

            if (copy_phase == 2'd1)
                full <= copying && entry_good && ring_data[95:64] == entry_key;

            row_hold <= ring_data;
        end

    // RING ADDRESS
    // The ring answers two ticks after its address, so rows 0, 1 and 2 are addressed in phase
    // 2 of the take and phases 0 and 1 after it. The address is registered a tick ahead, so
    // rows 0 and 1 take their slot from the queue head, which holds the same entry in phases 1
    // and 2, and row 2 from the entry taken.
    reg [9:0] ring_read = 10'd0;

    always @(posedge clk_core)
        if (core_run)
            case (copy_phase)
                2'd0:    ring_read <= {entry_key[23:16], 2'd2};
                2'd1:    ring_read <= {queue_head[7:0], 2'd0};
                default: ring_read <= {head_entry[7:0], 2'd1};
            endcase

    assign ring_address = ring_read;

    // EMPTY FRAME COUNT
    // The count steps one tick after the copy finds its frame empty.
    reg frame_empty = 1'b0;

    always @(posedge clk_core)
        frame_empty <= core_run && copy_phase == 2'd1 && copying
                       && !(entry_good && ring_data[95:64] == entry_key);

    always @(posedge clk_core)
        if (clear_counters)
            frames_empty <= {15'd0, frame_empty};
        else if (frame_empty && frames_empty != 16'hFFFF)
            frames_empty <= frames_empty + 16'd1;

    // DERANDOMIZER ROWS
    wire [191:0] record_row = full ? row_hold : 192'd0;
    wire         row_zero_write = copy_phase == 2'd2;

    assign row_write    = core_run && (row_zero_write ? copying : finishing && copy_phase != 2'd3);
    assign row_address  = row_zero_write ? {copy_frame, 2'd0} : {finish_frame, copy_phase + 2'd1};
    assign row_data     = row_zero_write ? {4'hA, !full, 11'd0, record_row[175:96], copy_sequence,
                                            record_row[63:0]}
                                         : record_row;
    assign frame_commit = core_run && finishing && copy_phase == 2'd2;

endmodule
