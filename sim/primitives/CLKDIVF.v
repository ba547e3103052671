// Simulation model of the ECP5 edge clock divider.
`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module CLKDIVF (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    localparam integer RATIO = DIV == "4.0" ? 4 : 2;

    initial begin
        if (DIV != "2.0" && DIV != "4.0") begin
            $display("%m: DIV %s is not modelled", DIV);
            $finish;
        end
        CDIVX = 1'b0;
    end

    // SEED
    integer unsigned rng_state;
    bit              seeded = 1'b0;

    task automatic draw(input integer range, output integer value);
        integer unsigned seed;
        string           path;
        if (!seeded) begin
            if (!$value$plusargs("prim_seed=%d", seed) && !$value$plusargs("seed=%d", seed))
                seed = 1;
            path = $sformatf("%m");
            rng_state = seed;
            for (int i = 0; i < path.len(); i++)
                rng_state = rng_state * 31 + path[i];
            seeded = 1'b1;
        end
        rng_state = $urandom(rng_state);
        value = rng_state % range;
    endtask

    // DIVIDER
    // The count after a reset is random, so CDIVX can start on any CLKI edge. A rising ALIGNWD
    // holds the count for one CLKI cycle, which moves CDIVX one CLKI period later.
    integer count = 0;
    bit     running = 1'b0;
    bit     align_last = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX   = 1'b0;
            running = 1'b0;
        end else begin
            if (!running) begin
                draw(RATIO, count);
                running = 1'b1;
            end else if (!(ALIGNWD && !align_last)) begin
                count = (count + 1) % RATIO;
            end
            align_last = ALIGNWD;
            CDIVX = count < RATIO / 2;
        end
    end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
