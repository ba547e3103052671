// Crossing records, accept queue and frame assembly into the derandomizer.
module frame_builder #(
    parameter RECORD_CROSSINGS = 6,    // from a decision crossing to its results at the inputs
    parameter STALE_BITS       = 14    // stale marks every 2**STALE_BITS crossings
) (
    input  wire         clk_core,
    input  wire         core_run,
    input  wire         reset_core,
    input  wire         crossing_marker,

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

    // TICK PHASE
    // The control below has one counter, and every delay line stage and the row outputs have
    // their own, so no phase strobe loads the whole builder.
    wire [1:0] tick_phase;

    tick_counter control_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    // KEPT-STATE RESET
    // The core reset is asserted asynchronously. The epoch, the queue's empty marks, the take
    // and the ring write are kept through it and read it as data, so they take a copy that is
    // synchronized on assertion too. The copy asserts and releases two ticks after the reset,
    // and a take in or after the tick in which it asserts gives an empty frame.
    reg [1:0] kept_sync = 2'b11;
    wire      reset_kept = kept_sync[1];

    always @(posedge clk_core)
        kept_sync <= {kept_sync[0], reset_core};

    // CROSSING NUMBER AND EPOCH
    // Both run outside the core reset. The epoch steps in the first tick of the kept copy of
    // every core reset.
    reg [15:0] crossing = 16'd0;
    reg [15:0] epoch = 16'd0;
    reg        reset_seen = 1'b0;

    always @(posedge clk_core)
        if (core_run) begin
            if (tick_phase == 2'd2)
                crossing <= crossing + 16'd1;
            reset_seen <= reset_kept;
            if (reset_kept && !reset_seen)
                epoch <= epoch + 16'd1;
        end

    // ACTIVE ACCEPT LATENCY
    // The apply comes in tick phase 0 and an accept in phase 2, so the latency loads from a
    // registered copy of the apply in phase 1, away from the commit controller. The shadow
    // stays frozen for 25 ticks after the apply.
    reg [7:0] accept_latency = LATENCY_RESET;
    reg       apply_here = 1'b0;

    always @(posedge clk_core) begin
        apply_here <= core_run && commit_apply && !reset_core;
        if (reset_core)
            accept_latency <= LATENCY_RESET;
        else if (apply_here)
            accept_latency <= shadow_accept_latency;
    end

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks the latency at every accept
    // against one loaded in the tick of the apply.
`ifdef TICK_CHECK_SCOPE
    reg [7:0] latency_check = LATENCY_RESET;

    always @(posedge clk_core) begin
        if (reset_core)
            latency_check <= LATENCY_RESET;
        else if (core_run && commit_apply)
            latency_check <= shadow_accept_latency;
        if (accept_pulse && accept_latency != latency_check) begin
            $display("[%0t] FAIL: %m accept latency loaded a tick late differs at an accept", $time);
            $fatal(1);
        end
    end
`endif

    // DELAY LINES
    // The orbit is taken in the last tick of decision crossing d, with the tag, and the source
    // flags in the last tick of d + 1. A core reset anywhere on the way clears the live bit.
    // Stage k of the line holds {orbit, source_injected, source_valid} in bits 44k to 44k + 43.
    wire [1:0]              first_phase;
    reg  [31:0]             orbit_first = 32'd0;
    reg                     live_first = 1'b0;
    wire [(CHAIN+1)*44-1:0] line;
    wire [CHAIN:0]          line_live;

    tick_counter first_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (first_phase)
    );

    always @(posedge clk_core)
        if (core_run && first_phase == 2'd2)
            orbit_first <= orbit;

    always @(posedge clk_core)
        if (reset_core)
            live_first <= 1'b0;
        else if (core_run && first_phase == 2'd2)
            live_first <= 1'b1;

    assign line[43:0]   = {orbit_first, source_injected, source_valid};
    assign line_live[0] = live_first;

    genvar stage;
    generate
        for (stage = 0; stage < CHAIN; stage = stage + 1) begin : delay_stage
            wire [1:0] stage_phase;
            reg [43:0] fields = 44'd0;
            reg        live = 1'b0;

            tick_counter stage_tick (
                .clk             (clk_core),
                .crossing_marker (crossing_marker),
                .phase           (stage_phase)
            );

            always @(posedge clk_core)
                if (core_run && stage_phase == 2'd2)
                    fields <= line[44*stage +: 44];

            always @(posedge clk_core)
                if (reset_core)
                    live <= 1'b0;
                else if (core_run && stage_phase == 2'd2)
                    live <= line_live[stage];

            assign line[44*(stage+1) +: 44] = fields;
            assign line_live[stage+1]       = live;
        end
    endgenerate

    wire [31:0] record_orbit    = line[CHAIN*44+12 +: 32];
    wire [5:0]  record_injected = line[CHAIN*44+6 +: 6];
    wire [5:0]  record_valid    = line[CHAIN*44 +: 6];
    wire        record_live     = line_live[CHAIN];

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
        .clk_core        (clk_core),
        .core_run        (core_run),
        .reset_kept      (reset_kept),
        .crossing_marker (crossing_marker),
        .record_live     (record_live),
        .record_slot     (record_crossing[7:0]),
        .record_rows     ({row_zero, row_one, row_two}),
        .read_address    (ring_address),
        .read_data       (ring_data)
    );

    // ACCEPT QUEUE
    // An entry holds the empty mark of an accept sampled in reset, its epoch and its target.
    wire [32:0] queue_head;
    reg  [7:0]  head = 8'd0;
    reg  [7:0]  tail = 8'd0;
    reg  [8:0]  level = 9'd0;
    reg  [31:0] overflow = 32'd0;        // lags a tick: the spills and drains before this tick's
    reg         spill_late = 1'b0;         // are added from these registers
    reg         drain_late = 1'b0;
    reg         owed = 1'b0;             // overflow_now != 0
    reg  [31:0] event_sequence = 32'd0;

    wire [15:0] target = crossing - {8'd0, accept_latency};
    wire        blocked = level[8] || owed;
    wire [35:0] queue_entry = {3'b000, reset_kept, epoch, target};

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

    // The queue and the stale counts take their phase 2 from a second copy of the copy state,
    // because the first copy sits by the derandomizer row outputs that it drives. Both copies
    // load the same terms, and keep stops synthesis from merging them.
    reg        copying_queue = 1'b0;
    reg        finishing_queue = 1'b0;
    reg  [1:0] own_phase_queue = 2'd0;
    wire       queue_phase_two = (copying_queue || finishing_queue) ? own_phase_queue == 2'd2
                                                                   : tick_phase == 2'd2;

    wire        push = accept_pulse && !blocked;
    // The count is brought up to date from registers only, so the take does not reach its adder.
    // The compares with 1 and with the saturation value are formed from flags of the late
    // count, registered from its next value, and the registered spill and drain.
    wire [31:0] overflow_now = overflow + {31'd0, spill_late} - {31'd0, drain_late};
    reg         late_zero = 1'b1, late_one = 1'b0, late_two = 1'b0;
    reg         late_full = 1'b0, late_below_full = 1'b0;
    wire        late_same = spill_late == drain_late;
    wire        late_up = spill_late && !drain_late;
    wire        late_down = drain_late && !spill_late;
    wire        now_one = (late_one && late_same) || (late_zero && late_up) || (late_two && late_down);
    wire        now_full = (late_full && late_same) || (late_below_full && late_up)
                        || (late_zero && late_down);
    wire        spill = accept_pulse && blocked && !now_full;

    // One accept per crossing, queue first, while the derandomizer has room for a frame
    // The room is taken a tick early. The sequence number moves only at a take and the read
    // frame only frees room, so the earlier value never overstates it.
    wire [7:0]  outstanding = event_sequence[7:0] - derandomizer_read_frame;
    reg         room = 1'b0;
    wire        take = queue_phase_two && room && (level != 9'd0 || owed);
    wire        pop = take && level != 9'd0;
    wire        drain = take && level == 9'd0;
    wire [8:0]  level_next = level + {8'd0, push} - {8'd0, pop};

    (* keep *) always @(posedge clk_core)
        if (core_run) begin
            own_phase_queue <= (copy_phase == 2'd2) ? 2'd0 : copy_phase + 2'd1;
            if (copy_phase == 2'd2) begin
                copying_queue <= take;
                finishing_queue <= copying;
            end
        end

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks the copy in every tick.
`ifdef TICK_CHECK_SCOPE
    always @(posedge clk_core)
        if (queue_phase_two != (copy_phase == 2'd2)) begin
            $display("[%0t] FAIL: %m queue copy of the copy phase differs from the first copy", $time);
            $fatal(1);
        end
`endif

    // HEAD ENTRY
    // The queue memory answers three ticks after its address, through its output register and
    // a fabric register, so the entry at the head is kept in a register of its own. The memory
    // reads the entry behind the head, addressed from the head after this tick's pop. Takes
    // are at least three ticks apart, because a take runs the copy phase through 0, 1 and 2,
    // so at a pop the memory output holds the new head. When that entry is the newest one it
    // can be younger than the memory's latency and comes from the last entry written instead,
    // and an entry pushed into an empty queue is taken from there a tick after its push.
    reg  [32:0] head_entry = 33'd0;
    reg  [32:0] last_entry = 33'd0;
    reg         head_from_last = 1'b0;
    reg  [7:0]  head_after = 8'd1;          // head + 1
    reg  [7:0]  head_second = 8'd2;         // head + 2

    always @(posedge clk_core)
        if (core_run) begin
            if (push)
                last_entry <= queue_entry[32:0];
            head_from_last <= push && (level == 9'd0 || (level == 9'd1 && pop));
            if (head_from_last)
                head_entry <= last_entry;
            else if (pop)
                head_entry <= level == 9'd2 ? last_entry : queue_head;
            if (pop) begin
                head_after <= head_second;
                head_second <= head_second + 8'd1;
            end
        end

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks the head entry against a copy
    // of the queue wherever it is used. The tick after a push into an empty queue is left out,
    // since the entry is loaded at its end.
`ifdef TICK_CHECK_SCOPE
    reg [32:0] queue_copy [0:255];
    reg        pushed_before = 1'b0;

    always @(posedge clk_core)
        if (core_run) begin
            if (push)
                queue_copy[tail] <= queue_entry[32:0];
            pushed_before <= push;
            if ((queue_phase_two || copy_phase == 2'd1) && level != 9'd0
                    && !(pushed_before && level == 9'd1) && head_entry != queue_copy[head]) begin
                $display("[%0t] FAIL: %m head entry differs from the queue entry at the head", $time);
                $fatal(1);
            end
        end
`endif

    always @(posedge clk_core)
        if (core_run) begin
            room <= outstanding < 8'd128;
            tail <= tail + {7'd0, push};
            head <= head + {7'd0, pop};
            level <= level_next;
            spill_late <= spill;
            drain_late <= drain;
            overflow <= overflow_now;
            late_zero <= overflow_now == 32'd0;
            late_one <= overflow_now == 32'd1;
            late_two <= overflow_now == 32'd2;
            late_full <= overflow_now == 32'hFFFFFFFF;
            late_below_full <= overflow_now == 32'hFFFFFFFE;
            if (spill && !drain)
                owed <= 1'b1;
            else if (drain && !spill)
                owed <= !now_one;
        end

    // QUEUE MEMORY
    // Two DP16KD columns of 1,024 x 18, of which 256 rows are used, written on port A at the
    // tail and read on port B at the head in every cycle. Both ports stay 18 bits wide because
    // yosys and nextpnr put the halves of a 36-bit read on opposite output pins.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] queue_word;               // top three bits left open
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0] write_pins = {2'b00, tail, 4'b0011};     // both byte enables set
    wire [7:0]  read_slot = pop ? head_second : head_after;
    wire [13:0] read_pins = {2'b00, read_slot, 4'b0000};

    reg [32:0] queue_out = 33'd0;

    always @(posedge clk_core)
        if (core_run)
            queue_out <= queue_word[32:0];

    assign queue_head = queue_out;

    genvar column;
    generate
        for (column = 0; column < 2; column = column + 1) begin : queue
            wire [17:0] data_in = queue_entry[18*column +: 18];
            wire [17:0] data_out;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] port_a_data;
            /* verilator lint_on UNUSEDSIGNAL */

            assign queue_word[18*column +: 18] = data_out;

            DP16KD #(
                .DATA_WIDTH_A (18),
                .DATA_WIDTH_B (18),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .GSR          ("AUTO")
            ) memory (
                .CLKA (clk_core), .CEA (core_run), .WEA (push), .OCEA (1'b1), .RSTA (1'b0),
                .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (write_pins[13]), .ADA12 (write_pins[12]), .ADA11 (write_pins[11]), .ADA10 (write_pins[10]),
                .ADA9 (write_pins[9]), .ADA8 (write_pins[8]), .ADA7 (write_pins[7]), .ADA6 (write_pins[6]),
                .ADA5 (write_pins[5]), .ADA4 (write_pins[4]), .ADA3 (write_pins[3]), .ADA2 (write_pins[2]),
                .ADA1 (write_pins[1]), .ADA0 (write_pins[0]),
                .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]), .DIA13 (data_in[13]),
                .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]), .DIA9 (data_in[9]), .DIA8 (data_in[8]),
                .DIA7 (data_in[7]), .DIA6 (data_in[6]), .DIA5 (data_in[5]), .DIA4 (data_in[4]), .DIA3 (data_in[3]),
                .DIA2 (data_in[2]), .DIA1 (data_in[1]), .DIA0 (data_in[0]),
                .DOA17 (port_a_data[17]), .DOA16 (port_a_data[16]), .DOA15 (port_a_data[15]), .DOA14 (port_a_data[14]),
                .DOA13 (port_a_data[13]), .DOA12 (port_a_data[12]), .DOA11 (port_a_data[11]), .DOA10 (port_a_data[10]),
                .DOA9 (port_a_data[9]), .DOA8 (port_a_data[8]), .DOA7 (port_a_data[7]), .DOA6 (port_a_data[6]),
                .DOA5 (port_a_data[5]), .DOA4 (port_a_data[4]), .DOA3 (port_a_data[3]), .DOA2 (port_a_data[2]),
                .DOA1 (port_a_data[1]), .DOA0 (port_a_data[0]),

                .CLKB (clk_core), .CEB (core_run), .WEB (1'b0), .OCEB (core_run), .RSTB (1'b0),
                .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (read_pins[13]), .ADB12 (read_pins[12]), .ADB11 (read_pins[11]), .ADB10 (read_pins[10]),
                .ADB9 (read_pins[9]), .ADB8 (read_pins[8]), .ADB7 (read_pins[7]), .ADB6 (read_pins[6]),
                .ADB5 (read_pins[5]), .ADB4 (read_pins[4]), .ADB3 (read_pins[3]), .ADB2 (read_pins[2]),
                .ADB1 (read_pins[1]), .ADB0 (read_pins[0]),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
                .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
                .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
                .DOB17 (data_out[17]), .DOB16 (data_out[16]), .DOB15 (data_out[15]), .DOB14 (data_out[14]),
                .DOB13 (data_out[13]), .DOB12 (data_out[12]), .DOB11 (data_out[11]), .DOB10 (data_out[10]),
                .DOB9 (data_out[9]), .DOB8 (data_out[8]), .DOB7 (data_out[7]), .DOB6 (data_out[6]),
                .DOB5 (data_out[5]), .DOB4 (data_out[4]), .DOB3 (data_out[3]), .DOB2 (data_out[2]),
                .DOB1 (data_out[1]), .DOB0 (data_out[0])
            );
        end
    endgenerate

    // STALE ENTRIES
    // At each mark the entries still left from those queued at the previous mark become stale.
    // Both counts are prefixes of the queue, so a pop takes one from each.
    // The counts are kept a tick late, from the registered pop and mark and the level, which
    // then holds the level after them, so the take does not reach their adders. A take needs
    // the count of its own tick. Takes are at least three ticks apart, so the tick before a
    // take has no pop, and the count is the late one, or the late remaining count after a mark.
    reg  [8:0] stale = 9'd0;
    reg  [8:0] remaining = 9'd0;
    reg        pop_late = 1'b0;
    reg        mark_late = 1'b0;

    // The crossing number moves only in phase 2, so its compare is registered in phase 1.
    reg        mark_crossing = 1'b0;
    wire       mark = tick_phase == 2'd2 && mark_crossing;

    always @(posedge clk_core)
        if (core_run)
            mark_crossing <= tick_phase == 2'd1 && crossing[STALE_BITS-1:0] == {STALE_BITS{1'b0}};

    wire       stale_head = mark_late ? remaining != 9'd0 : stale != 9'd0;
    wire [8:0] stale_after = stale - {8'd0, pop_late && stale != 9'd0};
    wire [8:0] remaining_after = remaining - {8'd0, pop_late && remaining != 9'd0};

    always @(posedge clk_core)
        if (core_run) begin
            pop_late <= pop;
            mark_late <= mark;
            if (mark_late) begin
                stale <= remaining_after;
                remaining <= level;
            end else begin
                stale <= stale_after;
                remaining <= remaining_after;
            end
        end

    // The RTL testbench build defines TICK_CHECK_SCOPE and keeps the counts of the tick as
    // well, and checks the late form at every take.
`ifdef TICK_CHECK_SCOPE
    reg  [8:0] stale_check = 9'd0;
    reg  [8:0] remaining_check = 9'd0;
    wire       stale_check_head = stale_check != 9'd0;
    wire [8:0] remaining_check_after = remaining_check - {8'd0, pop && remaining_check != 9'd0};

    always @(posedge clk_core)
        if (core_run) begin
            if (mark) begin
                stale_check <= remaining_check_after;
                remaining_check <= level_next;
            end else begin
                stale_check <= stale_check - {8'd0, pop && stale_check_head};
                remaining_check <= remaining_check_after;
            end
            if (take && (pop_late || stale_head != stale_check_head)) begin
                $display("[%0t] FAIL: %m late stale count differs from the count of the take's tick", $time);
                $fatal(1);
            end
            if (overflow_now == 32'd0 ? owed : !owed) begin
                $display("[%0t] FAIL: %m owed flag differs from the late overflow count", $time);
                $fatal(1);
            end
            if (now_one != (overflow_now == 32'd1) || now_full != (overflow_now == 32'hFFFFFFFF)) begin
                $display("[%0t] FAIL: %m overflow count flags differ from the late overflow count", $time);
                $fatal(1);
            end
        end
`endif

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
                entry_good <= pop && !head_entry[32] && head_entry[31:16] == epoch && !stale_head
                              && !reset_kept;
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
    // rows 0 and 1 take their slot from the head entry, which holds the same entry in phases 1
    // and 2, and row 2 from the entry taken.
    reg [9:0] ring_read = 10'd0;

    always @(posedge clk_core)
        if (core_run)
            case (copy_phase)
                2'd0:    ring_read <= {entry_key[23:16], 2'd2};
                2'd1:    ring_read <= {head_entry[7:0], 2'd0};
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
    // Rows are written only while a copy counts its own phase, which then steps 0, 1, 2 in
    // every tick with the run enable. The row select and the row index of the next tick are
    // therefore registered from this tick's phase, so the block RAM inputs do not wait on the
    // choice between the copy's phase and the tick phase.
    wire [191:0] record_row = full ? row_hold : 192'd0;
    reg          row_zero_write = 1'b0;         // copy_phase == 2
    reg  [1:0]   row_index = 2'd1;              // copy_phase + 1 in phases 0 and 1

    always @(posedge clk_core)
        if (core_run) begin
            row_zero_write <= copy_phase == 2'd1;
            row_index <= copy_phase == 2'd0 ? 2'd2 : 2'd1;
        end

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks both in every tick of a copy.
`ifdef TICK_CHECK_SCOPE
    always @(posedge clk_core)
        if ((copying || finishing) && (row_zero_write != (copy_phase == 2'd2)
                || (!row_zero_write && row_index != copy_phase + 2'd1))) begin
            $display("[%0t] FAIL: %m registered row select differs from the copy phase", $time);
            $fatal(1);
        end
`endif

    assign row_write    = core_run && (row_zero_write ? copying : finishing);
    assign row_address  = row_zero_write ? {copy_frame, 2'd0} : {finish_frame, row_index};
    assign row_data     = row_zero_write ? {4'hA, !full, 11'd0, record_row[175:96], copy_sequence,
                                            record_row[63:0]}
                                         : record_row;
    assign frame_commit = core_run && finishing && row_zero_write;

endmodule
