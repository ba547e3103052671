// One compound generator: two selected base fields and one operation.
module compound_generator #(
    parameter STAGES = 2                 // 2 registers the result, 1 leaves it combinational
) (
    input  wire           clk,
    input  wire           reset,
    input  wire [383:0]   base_value,
    input  wire [23:0]    base_valid,
    input  wire [14:0]    setting,         // shadow: op, select B, select A
    input  wire           settings_early,  // one tick ahead of the select load
    output reg  [15:0]    result,
    output reg            result_valid
);

    // LOCAL STROBES
    reg reset_local, load_select, load_late;

    (* keep *) always @(posedge clk) begin
        reset_local <= reset;
        load_select <= settings_early;
        load_late   <= load_select;
    end

    // ACTIVE SETTINGS
    // The operation is kept as the controls of the two stages. The first set
    // loads with the selects, the second one tick later, when the commit
    // crossing reaches the adders.
    wire [2:0] op = setting[14:12];

    reg [5:0] select_a, select_b;
    reg       subtract;                  // x adder forms a - b, else a + b
    reg       low_a, low_b;              // result part when x[16] ^ flip is set
    reg       high_a, high_b, high_ones; // and when it is clear
    reg       pass;
    reg       x_used, r_used, flip;

    always @(posedge clk)
        if (reset_local) begin
            select_a  <= 6'd0;
            select_b  <= 6'd0;
            subtract  <= 1'b1;
            low_a     <= 1'b1;
            low_b     <= 1'b0;
            high_a    <= 1'b1;
            high_b    <= 1'b0;
            high_ones <= 1'b0;
            pass      <= 1'b1;
            x_used    <= 1'b0;
            r_used    <= 1'b0;
            flip      <= 1'b0;
        end else begin
            if (load_select) begin
                select_a  <= setting[5:0];
                select_b  <= setting[11:6];
                subtract  <= op != 3'd1;
                low_a     <= op == 3'd0 || op == 3'd5;
                low_b     <= op == 3'd4;
                high_a    <= op == 3'd0 || op == 3'd4;
                high_b    <= op == 3'd5;
                high_ones <= op == 3'd1;
                pass      <= op == 3'd0;
            end
            if (load_late) begin
                x_used <= op == 3'd1 || op == 3'd2 || op == 3'd3;
                r_used <= op == 3'd3;
                flip   <= op == 3'd1;
            end
        end

    // OPERAND SELECTION
    // Besides the operands, this stage prepares the parts of the result that
    // need no adder, so only a two-way choice is left after the carry chains.
    wire [1023:0] value_padded = {640'd0, base_value};
    wire [63:0]   valid_padded = {40'd0, base_valid};
    wire [15:0]   a_next       = value_padded[16*select_a +: 16];
    wire [15:0]   b_next       = value_padded[16*select_b +: 16];
    wire          a_valid      = valid_padded[select_a];
    wire          b_valid      = valid_padded[select_b];

    reg [15:0] a, b, b_steered, low_part, high_part;
    reg        carry_in, valid_out;

    always @(posedge clk) begin
        a         <= a_next;
        b         <= b_next;
        b_steered <= subtract ? ~b_next : b_next;
        carry_in  <= subtract;
        low_part  <= ({16{low_a}} & a_next) | ({16{low_b}} & b_next);
        valid_out <= pass ? a_valid : a_valid & b_valid;
    end

    always @(posedge clk)
        if (high_ones)
            high_part <= 16'hffff;
        else
            high_part <= ({16{high_a}} & a_next) | ({16{high_b}} & b_next);

    // ARITHMETIC AND RESULT
    // x is a + b or a - b, r is b - a. x[16] is the carry of the sum or the
    // no-borrow of the difference; flip turns it into "no overflow" for the sum.
    wire [17:0] x_wide = {1'b0, a, 1'b1} + {1'b0, b_steered, carry_in};
    wire [16:0] x      = x_wide[17:1];
    wire [15:0] r      = b - a;
    wire        take_low = x[16] ^ flip;

    wire [15:0] value_next = take_low ? low_part | ({16{x_used}} & x[15:0])
                                      : high_part | ({16{r_used}} & r);

    generate
        if (STAGES >= 2) begin : result_register
            always @(posedge clk) begin
                result       <= value_next;
                result_valid <= valid_out;
            end
        end else begin : result_direct
            always @(*) begin
                result       = value_next;
                result_valid = valid_out;
            end
        end
    endgenerate

endmodule
