// Simulation model of the ECP5 general-purpose PLL.
`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module EHXPLLL (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";
    parameter SIM_LOCK_CYCLES = 64;     // reference cycles from a steady CLKI to LOCK

    // OUTPUT TABLE
    // Phases are kept in eighths of a VCO period, the FPHASE step.
    function automatic integer out_div(input integer k);
        case (k)
            0:       out_div = CLKOP_DIV;
            1:       out_div = CLKOS_DIV;
            2:       out_div = CLKOS2_DIV;
            default: out_div = CLKOS3_DIV;
        endcase
    endfunction

    function automatic integer out_phase(input integer k);
        case (k)
            0:       out_phase = 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;
            1:       out_phase = 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE;
            2:       out_phase = 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE;
            default: out_phase = 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;
        endcase
    endfunction

    localparam [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

    localparam integer FB_INDEX =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
    localparam integer FB_DIV = FB_INDEX == 1 ? CLKOS_DIV : FB_INDEX == 2 ? CLKOS2_DIV :
                                FB_INDEX == 3 ? CLKOS3_DIV : CLKOP_DIV;
    localparam longint UNITS_PER_PFD = 64'd8 * CLKFB_DIV * FB_DIV;

    initial begin
        if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "CLKOS" && FEEDBK_PATH != "CLKOS2" &&
            FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OP" && FEEDBK_PATH != "INT_OS" &&
            FEEDBK_PATH != "INT_OS2" && FEEDBK_PATH != "INT_OS3")
            $display("%m: FEEDBK_PATH %s is not modelled, CLKOP used", FEEDBK_PATH);
        if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" || OUTDIVIDER_MUXC != "DIVC" ||
            OUTDIVIDER_MUXD != "DIVD")
            $display("%m: output divider bypass is not modelled");
        if (DPHASE_SOURCE == "ENABLED")
            $display("%m: dynamic phase shift is not modelled");
    end

    // SEED AND SETTINGS
    integer unsigned rng_state;
    integer          lock_cycles;
    longint          lock_time;         // ps of steady reference before LOCK, from +pll_lock_ns
    bit              free_dividers;
    integer          fixed_state;       // feedback divider state from +pll_feedback_state, or -1
    bit              seeded = 1'b0;

    task automatic setup;
        integer unsigned seed;
        string           path;
        if (!$value$plusargs("prim_seed=%d", seed) && !$value$plusargs("seed=%d", seed))
            seed = 1;
        path = $sformatf("%m");
        rng_state = seed;
        for (int i = 0; i < path.len(); i++)
            rng_state = rng_state * 31 + path[i];
        rng_state = $urandom(rng_state);
        if (!$value$plusargs("pll_lock_cycles=%d", lock_cycles))
            lock_cycles = SIM_LOCK_CYCLES;
        if ($value$plusargs("pll_lock_ns=%d", lock_time))
            lock_time = lock_time * 1000;
        else
            lock_time = 0;
        free_dividers = $test$plusargs("pll_free_dividers");
        if (!$value$plusargs("pll_feedback_state=%d", fixed_state))
            fixed_state = -1;
        seeded = 1'b1;
    endtask

    task automatic draw(input integer range, output integer value);
        rng_state = $urandom(rng_state);
        value = range <= 1 ? 0 : rng_state % range;
    endtask

    // REFERENCE AND LOCK
    wire in_reset = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                    (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    reg       timeout = 1'b0;
    bit       locked = 1'b0;
    integer   epoch = 0;
    bit       have_ref = 1'b0;
    longint   last_ref = 0;
    longint   ref_period = 0;
    integer   stable = 0;
    longint   stable_since = 0;
    integer   lock_wait = -1;
    integer   pfd_count = 0;
    longint   anchor_time = 0;
    longint   anchor_unit = 0;
    longint   pfd_period = 0;
    longint   start_unit [0:3];
    bit       rst_warned = 1'b0;
    // CLKI rising edges before this time reach neither the phase nor the lock detector. The
    // testbench sets it around a runt that the real loop is assumed to ride through with LOCK high.
    longint   blank_until = 0;
    // The testbench drives this in place of CLKI while it holds only the crossing-clock pin low,
    // so the loop keeps its reference, its outputs and LOCK through the stop.
    reg       reference_fill = 1'b0;

    initial LOCK = 1'b0;

    // The whole output set is shifted by a random number of feedback-output periods at each lock,
    // because the feedback divider can settle on any of its CLKFB_DIV states.
    task automatic acquire(input longint now);
        integer common;
        integer extra;
        longint offset;
        anchor_time = now;
        anchor_unit = 0;
        pfd_period  = ref_period * CLKI_DIV;
        pfd_count   = 0;
        draw(CLKFB_DIV, common);
        if (fixed_state >= 0)
            common = fixed_state % CLKFB_DIV;
        for (int k = 0; k < 4; k++) begin
            extra = 0;
            if (free_dividers)
                draw(out_div(k), extra);
            offset = out_phase(k) - out_phase(FB_INDEX) + 8 * (common * FB_DIV + extra);
            offset = offset % (8 * out_div(k));
            if (offset < 0)
                offset = offset + 8 * out_div(k);
            start_unit[k] = offset;
        end
        epoch     = epoch + 1;
        locked    = 1'b1;
        LOCK      = 1'b1;
        lock_wait = -1;
    endtask

    task automatic drop;
        locked    = 1'b0;
        LOCK      = 1'b0;
        epoch     = epoch + 1;
        stable    = 0;
        lock_wait = -1;
    endtask

    always @(posedge CLKI or posedge reference_fill or posedge in_reset or posedge timeout or posedge RST) begin : reference
        longint now;
        longint period;
        if (!seeded)
            setup();
        now = $time;
        if (RST === 1'b1 && PLLRST_ENA != "ENABLED" && !rst_warned) begin
            $display("%m: RST ignored because PLLRST_ENA is %s", PLLRST_ENA);
            rst_warned = 1'b1;
        end
        if (in_reset) begin
            if (locked)
                drop();
            stable = 0;
        end else if (timeout) begin
            if (locked)
                drop();
        end else if ((CLKI === 1'b1 || reference_fill === 1'b1) && now >= blank_until &&
                     (!have_ref || now != last_ref)) begin
            if (have_ref) begin
                period = now - last_ref;
                if (ref_period != 0 && (period > ref_period + ref_period / 64 ||
                                        period < ref_period - ref_period / 64)) begin
                    if (locked)
                        drop();
                    stable = 0;
                end else if (stable < 32'h3fff_ffff) begin
                    if (stable == 0)
                        stable_since = last_ref;
                    stable = stable + 1;
                end
                ref_period = period;
            end
            have_ref = 1'b1;
            last_ref = now;

            if (locked) begin
                pfd_count = pfd_count + 1;
                if (pfd_count == CLKI_DIV) begin
                    pfd_count   = 0;
                    pfd_period  = now - anchor_time;
                    anchor_time = now;
                    anchor_unit = anchor_unit + UNITS_PER_PFD;
                end
            end else if (stable >= lock_cycles && now - stable_since >= lock_time) begin
                // The PFD takes one of CLKI_DIV input edges, chosen at random.
                if (lock_wait < 0)
                    draw(CLKI_DIV, lock_wait);
                if (lock_wait == 0)
                    acquire(now);
                else
                    lock_wait = lock_wait - 1;
            end
        end
    end

    // LOSS OF REFERENCE
    always begin : watchdog
        wait (locked);
        #(ref_period);
        if (locked && $time - last_ref > (5 * ref_period) / 2) begin
            timeout = 1'b1;
            #1;
            timeout = 1'b0;
        end
    end

    // OUTPUT DIVIDERS
    // Edges are placed from the last PFD edge with the measured PFD period, so the outputs
    // follow the reference without accumulating rounding error.
    function automatic longint unit_time(input longint unit);
        unit_time = anchor_time + ((unit - anchor_unit) * pfd_period) / UNITS_PER_PFD;
    endfunction

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : divider
            reg     clk = 1'b0;
            integer seen_epoch = 0;
            longint unit;
            longint edge_time;

            if (ENABLED[k]) begin : run
                always begin
                    wait (locked);
                    if (seen_epoch != epoch) begin
                        seen_epoch = epoch;
                        unit = start_unit[k];
                    end
                    edge_time = unit_time(unit);
                    if (edge_time > $time)
                        #(edge_time - $time);
                    if (locked && seen_epoch == epoch) begin
                        clk = 1'b1;
                        edge_time = unit_time(unit + 4 * out_div(k));
                        if (edge_time > $time)
                            #(edge_time - $time);
                        clk = 1'b0;
                        unit = unit + 8 * out_div(k);
                    end
                end
            end
        end
    endgenerate

    assign CLKOP    = divider[0].clk;
    assign CLKOS    = divider[1].clk;
    assign CLKOS2   = divider[2].clk;
    assign CLKOS3   = divider[3].clk;
    assign CLKINTFB = divider[FB_INDEX].clk;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
