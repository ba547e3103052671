// Loader from the staging image into the committed image and the shadow chains.
module settings_loader #(
    parameter WORDS = 527
) (
    input  wire        clk_core,
    input  wire        reset_core,
    input  wire        copy_first,      // sampled in reset: copy the staging image before the reload
    input  wire        start,           // commit load taken in this tick

    // STAGING IMAGE
    output wire [9:0]  stage_address,
    input  wire [15:0] stage_data,      // two ticks after its address

    // CHAINS
    output reg         shift_root = 1'b0,
    output reg  [15:0] shift_word = 16'd0,
    output reg         loaded = 1'b0     // chains hold the whole load
);

    localparam       LAST      = WORDS - 1;
    localparam [9:0] LAST_WORD = LAST[9:0];

    localparam [1:0] OP_LOAD   = 2'd0,   // staging to committed and chains
                     OP_COPY   = 2'd1,   // staging to committed
                     OP_RELOAD = 2'd2;   // committed to chains

    // ADDRESS SEQUENCE
    // The image is read from the last word down, so the first word read ends at the tail.
    // A reset leaves the address on the last word, so the reload reads it in the first tick
    // after the release.
    reg       issuing = 1'b0;
    reg [1:0] op = OP_RELOAD;
    reg [9:0] address = LAST_WORD;

    always @(posedge clk_core)
        if (reset_core) begin
            issuing <= 1'b1;
            op <= copy_first ? OP_COPY : OP_RELOAD;
            address <= LAST_WORD;
        end else if (start) begin
            issuing <= 1'b1;
            op <= OP_LOAD;
            address <= LAST_WORD;
        end else if (issuing) begin
            if (address != 10'd0) begin
                address <= address - 10'd1;
            end else if (op == OP_COPY) begin
                op <= OP_RELOAD;
                address <= LAST_WORD;
            end else begin
                issuing <= 1'b0;
            end
        end

    assign stage_address = address;

    // COMMITTED IMAGE
    reg [15:0] committed [0:1023];
    reg [15:0] committed_out = 16'd0;
    reg [15:0] committed_data = 16'd0;
    reg [9:0]  write_address = 10'd0;
    reg        write_word = 1'b0;
    integer    entry;

    initial
        for (entry = 0; entry < 1024; entry = entry + 1)
            committed[entry] = 16'd0;

    always @(posedge clk_core) begin
        if (write_word)
            committed[write_address] <= shift_word;
        committed_out <= committed[address];
        committed_data <= committed_out;
    end

    // WORD PIPELINE
    // Both images answer two ticks after the address, and the word is registered once more
    // with the root of the shift enable.
    reg [1:0]  valid = 2'b00;
    reg [1:0]  last = 2'b00;
    reg [3:0]  op_late = 4'd0;
    reg [19:0] address_late = 20'd0;
    reg [3:0]  ending = 4'd0;            // last shift passing the enable tree

    wire [1:0] op_now = op_late[3:2];
    wire       shifts = op_now != OP_COPY;
    wire       writes = op_now != OP_RELOAD;

    always @(posedge clk_core)
        if (reset_core) begin
            valid <= 2'b00;
            shift_root <= 1'b0;
            write_word <= 1'b0;
            ending <= 4'd0;
            loaded <= 1'b0;
        end else begin
            valid <= {valid[0], issuing && !start};
            last <= {last[0], address == 10'd0 && op != OP_COPY};
            op_late <= {op_late[1:0], op};
            address_late <= {address_late[9:0], address};

            shift_word <= (op_now == OP_RELOAD) ? committed_data : stage_data;
            shift_root <= valid[1] && shifts;
            write_word <= valid[1] && writes;
            write_address <= address_late[19:10];

            ending <= {ending[2:0], valid[1] && last[1] && shifts};
            if (start)
                loaded <= 1'b0;
            else if (ending[3])
                loaded <= 1'b1;
        end

endmodule
