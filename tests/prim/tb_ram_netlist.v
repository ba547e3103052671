`timescale 1ps/1ps
module tb_ram_netlist;
    integer errors = 0;
    integer compared = 0;

    localparam longint T = 8000;
    reg clk = 1'b0;
    always #(T / 2) clk = ~clk;

    reg         rst = 1'b0;
    reg  [15:0] addr_a = 16'd0, addr_b = 16'd0;
    reg  [35:0] data_a = 36'd0, data_b = 36'd0;
    reg  [3:0]  we_a = 4'd0;
    reg         we_b = 1'b0, en_b = 1'b0;

    // RTL reference and the yosys netlist with the DP16KD model, on the same stimulus
    wire [100:0] rtl, net;

    ram_cases #(.INIT_DIR(`INIT_DIR)) reference (
        .clk(clk), .rst(rst), .addr_a(addr_a), .addr_b(addr_b), .data_a(data_a), .data_b(data_b),
        .we_a(we_a), .we_b(we_b), .en_b(en_b),
        .q18_a(rtl[17:0]), .q18_b(rtl[35:18]), .q9_a(rtl[44:36]), .q9_b(rtl[53:45]), .q4_a(rtl[57:54]),
        .q4_b(rtl[61:58]), .q2_b(rtl[63:62]), .q1_b(rtl[64]), .qt_a(rtl[82:65]), .qt_b(rtl[100:83]));

    ram_cases_net mapped (
        .clk(clk), .rst(rst), .addr_a(addr_a), .addr_b(addr_b), .data_a(data_a), .data_b(data_b),
        .we_a(we_a), .we_b(we_b), .en_b(en_b),
        .q18_a(net[17:0]), .q18_b(net[35:18]), .q9_a(net[44:36]), .q9_b(net[53:45]), .q4_a(net[57:54]),
        .q4_b(net[61:58]), .q2_b(net[63:62]), .q1_b(net[64]), .qt_a(net[82:65]), .qt_b(net[100:83]));

    // STIMULUS
    // Addresses stay in a small window half the time so that reads often meet recent writes.
    integer unsigned state = 32'h1234_5678;

    function automatic [31:0] next(input [31:0] value);
        next = value ^ (value << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
    endfunction

    // Inputs change and outputs are compared a quarter period after the rising edge, away from
    // both clock edges, because one port reads on the falling edge.
    always @(posedge clk) begin
        #(T / 4);
        if (rtl !== net) begin
            for (int i = 0; i < 101; i++)
                if (rtl[i] !== 1'bx && rtl[i] !== net[i]) begin
                    errors++;
                    if (errors < 20)
                        $display("ERROR at %0t: output bit %0d is %b in the netlist, %b in the RTL", $time, i,
                                 net[i], rtl[i]);
                end
        end
        compared++;
        state  = next(state);
        addr_a = state[20] ? {6'd0, state[9:0] & 10'h00f} : state[15:0];
        state  = next(state);
        addr_b = state[20] ? {6'd0, state[9:0] & 10'h00f} : state[15:0];
        state  = next(state);
        data_a = {state[3:0], state};
        state  = next(state);
        data_b = {state[3:0], state};
        state  = next(state);
        we_a   = state[3:0] & {4{state[7]}};
        we_b   = state[8];
        en_b   = state[9] | state[10];
        rst    = state[11] & state[12] & state[13];
    end

    initial begin
        #(10000 * T);
        if (errors) $fatal(1, "FAIL tb_ram_netlist: %0d mismatches in %0d cycles", errors, compared);
        $display("PASS tb_ram_netlist: %0d cycles", compared);
        $finish;
    end
endmodule
