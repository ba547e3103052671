`timescale 1ps/1ps
module tb_ehxplll;
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    // CROSSING PLL
    // 40 MHz in, VCO 480 MHz: CLKOP 120 MHz fed back, CLKOS 240 MHz, CLKOS2 the core clock
    // three VCO periods late, CLKOS3 80 MHz.
    localparam longint REF_A = 25000;
    reg  ref_a = 1'b0;
    bit  ref_a_on = 1'b1;
    reg  rst_a = 1'b0;
    wire core, edge_clk, core_late, slow, lock_a;

    always begin
        #(REF_A / 2);
        if (ref_a_on) ref_a = ~ref_a;
        else          ref_a = 1'b0;
    end

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(3),
        .CLKOP_DIV(4), .CLKOS_DIV(2), .CLKOS2_DIV(4), .CLKOS3_DIV(6),
        .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
        .CLKOP_CPHASE(3), .CLKOS_CPHASE(1), .CLKOS2_CPHASE(6), .CLKOS3_CPHASE(5),
        .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("ENABLED")
    ) pll_a (
        .CLKI(ref_a), .CLKFB(core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(rst_a),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(core), .CLKOS(edge_clk), .CLKOS2(core_late), .CLKOS3(slow), .LOCK(lock_a),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // OSCILLATOR PLL
    // 25 MHz in, divided by 5 at the PFD, VCO 600 MHz: CLKOP 120 MHz, CLKOS 600/7 MHz.
    localparam longint REF_B = 40000;
    reg  ref_b = 1'b0;
    bit  ref_b_on = 1'b1;
    wire mem_clk, odd_clk, lock_b;

    always begin
        #(REF_B / 2);
        if (ref_b_on) ref_b = ~ref_b;
        else          ref_b = 1'b0;
    end

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(24), .CLKOP_DIV(5), .CLKOS_DIV(7),
        .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
        .CLKOP_CPHASE(4), .CLKOS_CPHASE(6), .FEEDBK_PATH("INT_OP")
    ) pll_b (
        .CLKI(ref_b), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(mem_clk), .CLKOS(odd_clk), .CLKOS2(), .CLKOS3(), .LOCK(lock_b),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // EDGE RECORDS
    longint ref_a_edges = 0, ref_b_edges = 0;
    longint last_ref_a = 0, last_ref_b = 0;
    longint core_rise = -1, edge_rise = -1, late_rise = -1, slow_rise = -1, mem_rise = -1, odd_rise = -1;
    longint core_count = 0, edge_count = 0, slow_count = 0, mem_count = 0, odd_count = 0;
    longint edges_after_unlock = 0;

    always @(posedge ref_a) begin ref_a_edges++; last_ref_a = $time; end
    always @(posedge ref_b) begin ref_b_edges++; last_ref_b = $time; end

    always @(posedge core)      begin core_rise = $time; core_count++; if (!lock_a) edges_after_unlock++; end
    always @(posedge edge_clk)  begin edge_rise = $time; edge_count++; if (!lock_a) edges_after_unlock++; end
    always @(posedge core_late) begin late_rise = $time;               if (!lock_a) edges_after_unlock++; end
    always @(posedge slow)      begin slow_rise = $time; slow_count++; if (!lock_a) edges_after_unlock++; end
    always @(posedge mem_clk)   begin mem_rise = $time;  mem_count++;  end
    always @(posedge odd_clk)   begin odd_rise = $time;  odd_count++;  end

    // PERIOD AND PHASE CHECKS
    // Every clock is checked edge by edge against its exact period, allowing the 1 ps grid.
    function automatic bit near(input longint value, input longint target);
        near = value - target <= 1 && target - value <= 1;
    endfunction

    longint prev_core = -1, prev_edge = -1, prev_slow = -1, prev_mem = -1, prev_odd = -1;

    always @(negedge lock_a) begin
        prev_core = -1;
        prev_edge = -1;
        prev_slow = -1;
    end

    always @(negedge lock_b) begin
        prev_mem = -1;
        prev_odd = -1;
    end

    always @(posedge core) begin
        if (lock_a && prev_core >= 0 && !near($time - prev_core, 8333))
            fail($sformatf("CLKOP period %0d", $time - prev_core));
        // CLKOP is fed back, so one of every three CLKOP edges lands on a CLKI edge.
        if (lock_a && ref_a_on && ($time - last_ref_a) % 8333 > 1 && ($time - last_ref_a) % 8333 < 8332 &&
            ($time - last_ref_a) != 16667)
            fail($sformatf("CLKOP %0d ps after CLKI", $time - last_ref_a));
        prev_core = lock_a ? $time : -1;
    end

    always @(posedge edge_clk) begin
        if (lock_a && prev_edge >= 0 && !near($time - prev_edge, 4167))
            fail($sformatf("CLKOS period %0d", $time - prev_edge));
        prev_edge = lock_a ? $time : -1;
    end

    always @(posedge core_late)
        if (lock_a && core_rise >= 0 && !near($time - core_rise, 6250))
            fail($sformatf("CLKOS2 %0d ps after CLKOP", $time - core_rise));

    always @(posedge slow) begin
        if (lock_a && prev_slow >= 0 && !near($time - prev_slow, 12500))
            fail($sformatf("CLKOS3 period %0d", $time - prev_slow));
        prev_slow = lock_a ? $time : -1;
    end

    always @(posedge mem_clk) begin
        if (lock_b && prev_mem >= 0 && !near($time - prev_mem, 8333))
            fail($sformatf("pll_b CLKOP period %0d", $time - prev_mem));
        prev_mem = lock_b ? $time : -1;
    end

    always @(posedge odd_clk) begin
        if (lock_b && prev_odd >= 0 && !near($time - prev_odd, 11667))
            fail($sformatf("pll_b CLKOS period %0d", $time - prev_odd));
        prev_odd = lock_b ? $time : -1;
    end

    // LONG-TERM FREQUENCY
    task automatic check_span(input string name, input longint first, input longint last,
                              input longint edges, input longint expected);
        if (!near(last - first, expected))
            fail($sformatf("%s: %0d edges took %0d ps, expected %0d", name, edges, last - first, expected));
    endtask

    task automatic measure_spans;
        longint core0, edge0, slow0, mem0, odd0, n_core, n_edge, n_slow, n_mem, n_odd;
        @(posedge core);     #1; core0 = core_rise; n_core = core_count;
        @(posedge edge_clk); #1; edge0 = edge_rise; n_edge = edge_count;
        @(posedge slow);     #1; slow0 = slow_rise; n_slow = slow_count;
        @(posedge mem_clk);  #1; mem0  = mem_rise;  n_mem  = mem_count;
        @(posedge odd_clk);  #1; odd0  = odd_rise;  n_odd  = odd_count;
        #(20 * REF_B + 3);
        // 3 CLKOP, 6 CLKOS and 2 CLKOS3 periods per 25 ns; 24 and 120/7 periods per 200 ns
        check_span("CLKOP", core0, core_rise, core_count - n_core, (core_count - n_core) * REF_A / 3);
        check_span("CLKOS", edge0, edge_rise, edge_count - n_edge, (edge_count - n_edge) * REF_A / 6);
        check_span("CLKOS3", slow0, slow_rise, slow_count - n_slow, (slow_count - n_slow) * REF_A / 2);
        check_span("pll_b CLKOP", mem0, mem_rise, mem_count - n_mem, (mem_count - n_mem) * 5 * REF_B / 24);
        check_span("pll_b CLKOS", odd0, odd_rise, odd_count - n_odd, (odd_count - n_odd) * 5 * REF_B * 7 / 120);
    endtask

    // LOCK TIMING
    task automatic wait_lock_a(input longint start_edges);
        wait (lock_a);
        if (ref_a_edges - start_edges < 62 || ref_a_edges - start_edges > 67)
            fail($sformatf("pll_a locked after %0d reference cycles", ref_a_edges - start_edges));
    endtask

    // RANDOM PHASES
    // At each lock the 80 MHz CLKOS3 may sit 0, 4.17 or 8.33 ns from a CLKI edge, and pll_b may
    // pick any of five CLKI edges for its PFD.
    string  signature = "";
    integer slow_phase_seen [0:2];
    integer b_edge_seen [0:4];

    task automatic record_phases;
        longint phase;
        longint index;
        @(posedge slow);
        #1;
        phase = (slow_rise - last_ref_a + REF_A) % 12500;
        if (near(phase, 0) || near(phase, 12500)) slow_phase_seen[0]++;
        else if (near(phase, 4167))               slow_phase_seen[1]++;
        else if (near(phase, 8333))               slow_phase_seen[2]++;
        else fail($sformatf("CLKOS3 phase %0d", phase));
        do begin
            @(posedge mem_clk);
            #1;
        end while (mem_rise != last_ref_b);
        index = ((last_ref_b - REF_B / 2) / REF_B) % 5;
        b_edge_seen[index]++;
        signature = {signature, $sformatf(" %0d/%0d", (phase + 1) / 4167, index)};
    endtask

    function automatic integer distinct(input integer a, b, c, d, e);
        distinct = (a > 0) + (b > 0) + (c > 0) + (d > 0) + (e > 0);
    endfunction

    // SEQUENCE
    longint unlocked_at;
    longint stopped_at;

    initial begin
        for (int i = 0; i < 3; i++) slow_phase_seen[i] = 0;
        for (int i = 0; i < 5; i++) b_edge_seen[i] = 0;

        if (lock_a || lock_b) fail("LOCK high at start");
        wait_lock_a(0);
        wait (lock_b);
        record_phases();
        measure_spans();

        for (int round = 0; round < 12; round++) begin
            // Reference loss: LOCK must fall within three periods and the outputs must stop.
            @(negedge ref_a);
            ref_a_on  = 1'b0;
            ref_b_on  = 1'b0;
            stopped_at = $time;
            wait (!lock_a);
            unlocked_at = $time;
            if (unlocked_at - stopped_at > 4 * REF_A)
                fail($sformatf("LOCK fell %0d ps after the reference stopped", unlocked_at - stopped_at));
            #(REF_A / 2);
            edges_after_unlock = 0;
            #(10 * REF_A);
            if (edges_after_unlock != 0)
                fail($sformatf("%0d output edges while unlocked", edges_after_unlock));
            if (lock_b) fail("pll_b still locked without a reference");

            // Restart, after a reset pulse on odd rounds.
            if (round % 2) begin
                rst_a = 1'b1;
                #(3 * REF_A);
            end
            ref_a_on = 1'b1;
            ref_b_on = 1'b1;
            #(3 * REF_A);
            rst_a = 1'b0;
            @(posedge ref_a);
            wait_lock_a(ref_a_edges);
            wait (lock_b);
            record_phases();
            if (round == 5)
                measure_spans();
        end

        // Reset while locked: LOCK falls at once.
        rst_a = 1'b1;
        #1;
        if (lock_a) fail("LOCK still high during RST");
        rst_a = 1'b0;
        wait_lock_a(ref_a_edges);

        if (distinct(slow_phase_seen[0], slow_phase_seen[1], slow_phase_seen[2], 0, 0) < 2)
            fail("CLKOS3 came up in one phase at every lock");
        if (distinct(b_edge_seen[0], b_edge_seen[1], b_edge_seen[2], b_edge_seen[3], b_edge_seen[4]) < 2)
            fail("pll_b chose the same PFD edge at every lock");

        $display("SIGNATURE%s", signature);
        if (errors) $fatal(1, "FAIL tb_ehxplll: %0d errors", errors);
        $display("PASS tb_ehxplll");
        $finish;
    end

    initial begin
        #(200_000_000);
        $fatal(1, "FAIL tb_ehxplll: timeout");
    end

endmodule
