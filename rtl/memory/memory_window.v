// Indirect window to the injection and spy memories of the six sources.
module memory_window (
    input  wire         clk_core,
    input  wire         reset_core,
    input  wire         crossing_marker,
    input  wire [11:0]  bunch_count,

    // WINDOW
    input  wire         window_strobe,          // MEM_CONTROL to MEM_DATA only
    input  wire         window_write,
    input  wire [1:0]   window_register,        // address bits 1:0, held after the strobe
    input  wire [15:0]  window_write_data,
    output reg          window_ack = 1'b0,
    output reg          window_error = 1'b0,
    output reg  [15:0]  window_read_data = 16'd0,

    // RECEIVE PATH
    input  wire [5:0]   active_inject,
    output wire [191:0] injection_payload,      // payload layout of the receive path
    input  wire [191:0] decision_payload,       // alignment memory outputs
    input  wire [5:0]   decision_valid,
    input  wire [5:0]   decision_injected
);

    localparam [1:0] MEM_CONTROL = 2'd0,
                     MEM_SELECT  = 2'd1,
                     MEM_ADDRESS = 2'd2,
                     MEM_DATA    = 2'd3;

    // ENTRY REGISTERS
    // The window has no latency bound, so the strobe and the held address and data are
    // taken into registers beside the memories before any decoding.
    reg        strobe = 1'b0;
    reg        write = 1'b0;
    reg [1:0]  register_index = 2'd0;
    reg [15:0] write_data = 16'd0;

    always @(posedge clk_core) begin
        strobe <= window_strobe && !reset_core;
        if (window_strobe) begin
            write <= window_write;
            register_index <= window_register;
            write_data <= window_write_data;
        end
    end

    // WINDOW REGISTERS
    reg        select_spy = 1'b0;
    reg [2:0]  select_source = 3'd0;
    reg [10:0] crossing = 11'd0;
    reg [2:0]  word = 3'd0;

    // SPY STATE
    reg        spy_armed = 1'b0;
    reg        spy_running = 1'b0;
    reg        spy_done = 1'b0;
    reg        spy_write = 1'b0;       // tick phase 0, frames of the last decision crossing
    reg [10:0] spy_address = 11'd0;

    wire spy_busy = spy_armed || spy_running;

    // REFUSALS
    // Decided in the tick after the strobe, from registers that only a window access changes, apart
    // from the end of a capture and a commit, whose order against the access is free.
    wire [7:0] inject_by_source = {2'b00, active_inject};
    wire       source_missing = select_source > 3'd5;
    wire       data_refused = source_missing
                           || (select_spy && (write || spy_busy))
                           || (!select_spy && inject_by_source[select_source]);
    wire       arm_refused = write && write_data[0] && spy_busy;

    reg refused;

    always @* begin
        case (register_index)
            MEM_CONTROL: refused = arm_refused;
            MEM_DATA:    refused = data_refused;
            default:     refused = 1'b0;
        endcase
    end

    // ACCESS PIPELINE
    // A memory read passes the entry and address registers, the block RAM, its output
    // register, a fabric register, the word and the source selection, so every access is
    // answered seven ticks after its strobe. Bus writes reach the injection memory at the end
    // of the third tick after the strobe.
    reg [4:0] access = 5'd0;
    reg       access_refused = 1'b0;
    reg [5:0] injection_write = 6'd0;

    always @(posedge clk_core) begin
        if (reset_core) begin
            access <= 5'd0;
            injection_write <= 6'd0;
        end else begin
            access <= {access[3:0], strobe};
            if (strobe)
                access_refused <= refused;
            injection_write <= (strobe && write && register_index == MEM_DATA && !data_refused)
                               ? 6'd1 << select_source : 6'd0;
        end
    end

    wire served = access[4] && !access_refused;

    // SOURCES
    wire [127:0] source_read;

    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : source
            localparam FRAME_BITS = (s == 0) ? 96 : (s == 5) ? 24 : 36;
            localparam PAYLOAD_BITS = FRAME_BITS - 12;
            localparam PAYLOAD_FIRST = (s == 0) ? 0 : (s == 5) ? 180 : 84 + 24 * (s - 1);

            source_memories #(.FRAME_BITS(FRAME_BITS)) memories (
                .clk_core          (clk_core),
                .crossing_marker   (crossing_marker),
                .bunch_address     (bunch_count[10:0]),
                .injection_payload (injection_payload[PAYLOAD_FIRST +: PAYLOAD_BITS]),
                .spy_write         (spy_write),
                .spy_address       (spy_address),
                .spy_payload       (decision_payload[PAYLOAD_FIRST +: PAYLOAD_BITS]),
                .spy_valid         (decision_valid[s]),
                .spy_injected      (decision_injected[s]),
                .window_crossing   (crossing),
                .window_word       (word),
                .window_spy        (select_spy),
                .window_write      (injection_write[s]),
                .window_write_data (write_data),
                .window_read_data  (source_read[16*s +: 16])
            );
        end
    endgenerate

    assign source_read[127:96] = 32'd0;

    // ANSWER AND REGISTER WRITES
    // Only an access that ends without an error changes a register or steps the address.
    always @(posedge clk_core) begin
        if (reset_core) begin
            window_ack <= 1'b0;
            window_error <= 1'b0;
            window_read_data <= 16'd0;
            select_spy <= 1'b0;
            select_source <= 3'd0;
            crossing <= 11'd0;
            word <= 3'd0;
        end else begin
            window_ack <= access[4];
            window_error <= access[4] && access_refused;
            window_read_data <= 16'd0;

            if (served && !write)
                case (register_index)
                    MEM_CONTROL: window_read_data <= {14'd0, spy_done, spy_busy};
                    MEM_SELECT:  window_read_data <= {11'd0, select_spy, 1'b0, select_source};
                    MEM_ADDRESS: window_read_data <= {1'b0, word, 1'b0, crossing};
                    MEM_DATA:    window_read_data <= source_read[16*select_source +: 16];
                endcase

            if (served && write)
                case (register_index)
                    MEM_SELECT: begin
                        select_spy <= write_data[4];
                        select_source <= write_data[2:0];
                    end
                    MEM_ADDRESS: begin
                        word <= write_data[14:12];
                        crossing <= write_data[10:0];
                    end
                    default: ;
                endcase

            if (served && register_index == MEM_DATA) begin
                word <= word + 3'd1;
                if (word == 3'd7)
                    crossing <= crossing + 11'd1;
            end
        end
    end

    // SPY CAPTURE
    // The alignment memories hold the frames of decision crossing d through crossing d + 1,
    // so the capture starts in the last tick of a decision crossing with BC = 0 and writes
    // in tick phase 0 of each following crossing.
    wire [1:0] tick_phase;

    tick_counter spy_tick (
        .clk             (clk_core),
        .crossing_marker (crossing_marker),
        .phase           (tick_phase)
    );

    wire arm = served && write && register_index == MEM_CONTROL && write_data[0];
    wire spy_start = spy_armed && tick_phase == 2'd2 && bunch_count == 12'd0;

    always @(posedge clk_core) begin
        if (reset_core) begin
            spy_armed <= 1'b0;
            spy_running <= 1'b0;
            spy_done <= 1'b0;
            spy_write <= 1'b0;
            spy_address <= 11'd0;
        end else begin
            spy_write <= tick_phase == 2'd2 && (spy_running || spy_start);

            if (arm) begin
                spy_armed <= 1'b1;
                spy_done <= 1'b0;
            end else if (spy_start) begin
                spy_armed <= 1'b0;
                spy_running <= 1'b1;
            end

            if (spy_write) begin
                spy_address <= spy_address + 11'd1;
                if (spy_address == 11'd2047) begin
                    spy_running <= 1'b0;
                    spy_done <= 1'b1;
                end
            end
        end
    end

endmodule
