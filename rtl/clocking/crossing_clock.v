// Crossing PLL, tick phase and core reset.
module crossing_clock (
    input  wire       xing_clk,          // 40 MHz crossing clock from the pin
    input  wire       core_reset_request, // asynchronous, from the register bus
    input  wire       pll_reset,         // from the clock-loss monitor
    output wire       clk_core,          // 120 MHz, rising edges on the crossing clock edges
    output wire       clk_edge,          // 240 MHz for the output gearing
    output wire       pll_locked,
    output reg        reset_core = 1'b1,
    output reg  [1:0] tick_phase = 2'd0,
    output reg        crossing_marker = 1'b0, // high in tick phase 1, restarts the unit counters
    output reg        phase_error = 1'b0  // crossing marker seen off phase 0
);

    wire clk_sample;
    wire lock;

    // CROSSING PLL
    // VCO at 480 MHz. CLKOS2 is the core clock delayed by three VCO periods (6.25 ns, 270 degrees)
    // so that it samples the crossing clock 6.25 ns after its rising edge and 2.08 ns before it.
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (3),
        .CLKOP_DIV     (4),
        .CLKOS_DIV     (2),
        .CLKOS2_DIV    (4),
        .CLKOS3_DIV    (8),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS3_ENABLE ("DISABLED"),
        .CLKOP_CPHASE  (3),
        .CLKOS_CPHASE  (1),
        .CLKOS2_CPHASE (6),
        .CLKOS3_CPHASE (0),
        .CLKOP_FPHASE  (0),
        .CLKOS_FPHASE  (0),
        .CLKOS2_FPHASE (0),
        .CLKOS3_FPHASE (0),
        .FEEDBK_PATH   ("CLKOP"),
        .PLLRST_ENA    ("ENABLED")
    ) pll (
        .CLKI         (xing_clk),
        .CLKFB        (clk_core),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (pll_reset),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b1),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_core),
        .CLKOS        (clk_edge),
        .CLKOS2       (clk_sample),
        .CLKOS3       (),
        .LOCK         (lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    assign pll_locked = lock;

    // LOCK RESET FOR THE PHASE LOGIC
    reg [1:0] lock_sync = 2'b00;

    always @(posedge clk_core or negedge lock)
        if (!lock) lock_sync <= 2'b00;
        else       lock_sync <= {lock_sync[0], 1'b1};

    wire reset_phase = !lock_sync[1];

    // CROSSING EDGE SAMPLING
    // Three CDC steps with fixed launch and capture edges: sample clock at +6.25 ns, core falling
    // edge at +4.17 ns of the next period (6.25 ns later), then the core rising edge. Each has at
    // least 4 ns of slack at 120 MHz, so the recovered phase never moves with routing.
    reg sample_now = 1'b0;
    reg sample_last = 1'b0;
    reg sample_rise = 1'b0;

    always @(posedge clk_sample) begin
        sample_now  <= xing_clk;
        sample_last <= sample_now;
        sample_rise <= sample_now & ~sample_last;
    end

    reg marker_fall = 1'b0;
    reg marker = 1'b0;

    always @(negedge clk_core)
        marker_fall <= sample_rise;

    always @(posedge clk_core)
        marker <= marker_fall;

    // TICK PHASE
    // The marker is high during phase 0, so the next tick is phase 1. A crossing clock that stops
    // while the PLL still reports lock is caught by the marker gap, which drops the phase.
    // The marker flop sits by the PLL, far from this logic. Every term without the marker is
    // registered a tick ahead beside its consumer, and the marker enters one LUT before each
    // data input. The gap count runs a tick late from a restart register of its own.
    reg       phase_valid = 1'b0;
    reg       gap_restart = 1'b1;   // reset or marker in the tick before
    reg [2:0] quiet = 3'd0;         // marker gap of the tick before
    reg       gap_end = 1'b0;       // seventh tick without a marker
    reg       off_phase = 1'b0;     // phase valid and not phase 0

    // The terms without the marker are kept as nets, so synthesis puts the marker in the last LUT
    wire hold_phase = !reset_phase;
    (* keep *) wire count_zero = hold_phase && tick_phase == 2'd0;
    (* keep *) wire count_one  = hold_phase && tick_phase == 2'd1;
    (* keep *) wire keep_valid = hold_phase && phase_valid && !gap_end;
    (* keep *) wire steady     = keep_valid && tick_phase != 2'd2;
    (* keep *) wire gap_near   = hold_phase && !gap_restart && quiet[2];

    (* keep *) always @(posedge clk_core) begin
        tick_phase[0] <= (hold_phase && marker) || count_zero;
        tick_phase[1] <= !marker && count_one;
        phase_valid   <= (hold_phase && marker) || keep_valid;
        phase_error   <= hold_phase && marker && off_phase;
        off_phase     <= (hold_phase && marker) || steady;
        gap_end       <= !marker && gap_near;
        gap_restart   <= reset_phase || marker;
        if (gap_restart)
            quiet <= 3'd0;
        else if (quiet != 3'd6)
            quiet <= quiet + 3'd1;
    end

`ifdef TICK_CHECK_SCOPE
    // Reference phase logic with the marker on every term
    reg [1:0] check_phase = 2'd0;
    reg       check_valid = 1'b0;
    reg       check_error = 1'b0;
    reg [2:0] check_gap = 3'd0;
    integer   checked_ticks = 0;
    integer   marker_ticks = 0;
    integer   reset_ticks = 0;
    integer   error_ticks = 0;
    integer   gap_ticks = 0;

    always @(posedge clk_core) begin
        if (reset_phase) begin
            check_phase <= 2'd0;
            check_valid <= 1'b0;
            check_error <= 1'b0;
            check_gap   <= 3'd0;
        end else if (marker) begin
            check_phase <= 2'd1;
            check_valid <= 1'b1;
            check_error <= check_valid && check_phase != 2'd0;
            check_gap   <= 3'd0;
        end else begin
            check_phase <= (check_phase == 2'd2) ? 2'd0 : check_phase + 2'd1;
            check_error <= 1'b0;
            if (check_gap == 3'd6)
                check_valid <= 1'b0;
            else
                check_gap <= check_gap + 3'd1;
        end

        if (tick_phase !== check_phase || phase_valid !== check_valid || phase_error !== check_error
                || gap_end !== (check_gap == 3'd6) || off_phase !== (check_valid && check_phase != 2'd0)) begin
            $display("[%0t] FAIL: %m early phase terms differ: phase %0d/%0d valid %b/%b error %b/%b gap end %b, gap %0d",
                     $time, tick_phase, check_phase, phase_valid, check_valid, phase_error, check_error,
                     gap_end, check_gap);
            $fatal(1);
        end
        checked_ticks <= checked_ticks + 1;
        marker_ticks <= marker_ticks + marker;
        reset_ticks <= reset_ticks + reset_phase;
        error_ticks <= error_ticks + phase_error;
        gap_ticks <= gap_ticks + gap_end;
    end

    final
        if ($test$plusargs("lookahead_counts"))
            $display("%m: phase terms compared in %0d ticks, %0d with the marker, %0d in lock reset, %0d phase errors, %0d gap ends",
                     checked_ticks, marker_ticks, reset_ticks, error_ticks, gap_ticks);
`endif

    // UNIT MARKER
    // The units count the tick phase themselves from this copy of the marker, one tick later.
    // It keeps their loads off the marker, whose path from the falling-edge flop is half a tick.
    always @(posedge clk_core)
        crossing_marker <= marker;

    // CORE RESET
    // Held until the phase is known and for a full crossing after it, released on phase 0.
    reg [2:0] request_sync = 3'b111;
    wire      reset_source = reset_phase | core_reset_request;

    always @(posedge clk_core or posedge reset_source)
        if (reset_source) request_sync <= 3'b111;
        else              request_sync <= {request_sync[1:0], 1'b0};

    reg [3:0] settle = 4'd0;

    always @(posedge clk_core or posedge reset_source)
        if (reset_source) begin
            settle     <= 4'd0;
            reset_core <= 1'b1;
        end else if (request_sync[2] || !phase_valid || phase_error) begin
            settle     <= 4'd0;
            reset_core <= 1'b1;
        end else if (settle != 4'd15) begin
            settle     <= settle + 4'd1;
        end else if (tick_phase == 2'd2) begin
            reset_core <= 1'b0;
        end

endmodule
