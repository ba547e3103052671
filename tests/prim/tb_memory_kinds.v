`timescale 1ps/1ps
module tb_memory_kinds;
    localparam longint CORE = 8333;
    localparam longint MEMORY = 10309;

    // The clocks never share an edge, because 2,777 ps is no multiple of their common 13 ps.
    reg clk_core = 1'b0;
    reg clk_mem = 1'b0;
    always #(CORE / 2) clk_core = ~clk_core;
    initial begin
        #2777;
        forever #(MEMORY / 2) clk_mem = ~clk_mem;
    end

    reg  [1023:0] core_random = 1024'd0;
    reg  [7:0]    mem_random = 8'd0;
    wire [321:0]  core_observed;
    wire [199:0]  mem_observed;

    memory_kinds kinds (
        .clk_core      (clk_core),
        .clk_mem       (clk_mem),
        .core_random   (core_random),
        .mem_random    (mem_random),
        .core_observed (core_observed),
        .mem_observed  (mem_observed)
    );

    function automatic [63:0] next(input [63:0] value);
        next = value ^ (value << 13);
        next = next ^ (next >> 7);
        next = next ^ (next << 17);
    endfunction

    // TRACE
    // Outputs are written and inputs changed a quarter period after each rising edge, so the RTL
    // and the netlist see the same inputs at every edge and are read away from both edges.
    integer      trace;
    reg [63:0]   core_state = 64'h9E37_79B9_7F4A_7C15;
    reg [63:0]   mem_state = 64'hD1B5_4A32_D192_ED03;
    integer      core_cycles = 0;
    integer      cycles = 6000;

    initial begin
        string name;
        if (!$value$plusargs("trace=%s", name))
            $fatal(1, "FAIL tb_memory_kinds: no +trace file");
        void'($value$plusargs("cycles=%d", cycles));
        trace = $fopen(name, "w");
    end

    always @(posedge clk_core) begin
        #(CORE / 4);
        $fdisplay(trace, "core %h", core_observed);
        for (int word = 0; word < 16; word++) begin
            core_state = next(core_state);
            core_random[64*word +: 64] = core_state;
        end
        core_cycles++;
        if (core_cycles == cycles) begin
            $fclose(trace);
            $display("DONE tb_memory_kinds: %0d core cycles", core_cycles);
            $finish;
        end
    end

    always @(posedge clk_mem) begin
        #(MEMORY / 4);
        $fdisplay(trace, "memory %h", mem_observed);
        mem_state = next(mem_state);
        mem_random = mem_state[7:0];
    end
endmodule
