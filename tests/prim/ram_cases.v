// Block RAM shapes that yosys maps to DP16KD, for comparing the netlist with this RTL.
`ifndef RAM_INIT_DIR
`define RAM_INIT_DIR "."
`endif

module ram_cases #(
    parameter INIT_DIR = `RAM_INIT_DIR
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [15:0] addr_a,
    input  wire [15:0] addr_b,
    input  wire [35:0] data_a,
    input  wire [35:0] data_b,
    input  wire [3:0]  we_a,
    input  wire        we_b,
    input  wire        en_b,
    output reg  [17:0] q18_a,
    output reg  [17:0] q18_b,
    output reg  [8:0]  q9_a,
    output reg  [8:0]  q9_b,
    output reg  [3:0]  q4_a,
    output reg  [3:0]  q4_b,
    output reg  [1:0]  q2_b,
    output reg         q1_b,
    output reg  [17:0] qt_a,
    output reg  [17:0] qt_b
);
    // 1024 x 18, byte writes and old data on port A, enable and reset on port B
    (* ram_style = "block" *) reg [17:0] m18 [0:1023];
    initial $readmemh({INIT_DIR, "/m18.hex"}, m18);

    always @(posedge clk) begin
        q18_a <= m18[addr_a[9:0]];
        if (we_a[0]) m18[addr_a[9:0]][8:0]  <= data_a[8:0];
        if (we_a[1]) m18[addr_a[9:0]][17:9] <= data_a[17:9];
    end

    always @(posedge clk)
        if (rst)       q18_b <= 18'd0;
        else if (en_b) q18_b <= m18[addr_b[9:0]];

    // 2048 x 9, new data on port A
    (* ram_style = "block" *) reg [8:0] m9 [0:2047];
    initial $readmemh({INIT_DIR, "/m9.hex"}, m9);

    always @(posedge clk)
        if (we_a[0]) begin
            m9[addr_a[10:0]] <= data_a[8:0];
            q9_a <= data_a[8:0];
        end else begin
            q9_a <= m9[addr_a[10:0]];
        end

    always @(posedge clk)
        q9_b <= m9[addr_b[10:0]];

    // 4096 x 4, output held during writes on port A, port B on the falling edge
    (* ram_style = "block" *) reg [3:0] m4 [0:4095];
    initial $readmemh({INIT_DIR, "/m4.hex"}, m4);

    always @(posedge clk)
        if (we_a[1]) m4[addr_a[11:0]] <= data_a[3:0];
        else         q4_a <= m4[addr_a[11:0]];

    always @(negedge clk)
        q4_b <= m4[addr_b[11:0]];

    // 8192 x 2 and 16384 x 1, simple dual port
    (* ram_style = "block" *) reg [1:0] m2 [0:8191];
    (* ram_style = "block" *) reg       m1 [0:16383];
    initial $readmemh({INIT_DIR, "/m2.hex"}, m2);
    initial $readmemh({INIT_DIR, "/m1.hex"}, m1);

    always @(posedge clk) begin
        if (we_a[2]) m2[addr_a[12:0]] <= data_a[1:0];
        if (we_a[3]) m1[addr_a[13:0]] <= data_a[0];
        q2_b <= m2[addr_b[12:0]];
        q1_b <= m1[addr_b[13:0]];
    end

    // 1024 x 18 written from both ports, A at even and B at odd addresses
    (* ram_style = "block" *) reg [17:0] mt [0:1023];
    initial $readmemh({INIT_DIR, "/mt.hex"}, mt);

    wire [9:0] even_a = {addr_a[9:1], 1'b0};
    wire [9:0] odd_b  = {addr_b[9:1], 1'b1};

    always @(posedge clk) begin
        qt_a <= mt[even_a];
        if (we_a[2]) mt[even_a] <= data_a[17:0];
    end

    always @(posedge clk) begin
        qt_b <= mt[odd_b];
        if (we_b) mt[odd_b] <= data_b[17:0];
    end

endmodule
