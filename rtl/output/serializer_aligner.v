// Places the divided word clock half a tick after clk_core with ALIGNWD.
module serializer_aligner (
    input  wire clk_core,
    input  wire reset_core,
    input  wire sclk,
    output reg  align_word = 1'b0,
    output reg  aligned = 1'b0
);

    localparam [3:0] AGREE_TICKS = 4'd15;    // consecutive samples, less one, before a decision
    localparam [5:0] SETTLE_TICKS = 6'd40;
    localparam [5:0] PULSE_END = 6'd36;      // ALIGNWD is held for four ticks

    // WORD CLOCK PROBE
    reg sclk_toggle = 1'b0;

    always @(posedge sclk)
        sclk_toggle <= !sclk_toggle;

    // Samples half a tick apart. With sclk rising on the core falling edge the toggle changes
    // between the two, with sclk rising on the core rising edge it does not. This needs sclk to
    // trail clk_core by no more than about 2 ns where their edges meet, which the divider's
    // insertion delay should give. Each sample passes a second flop before it is compared.
    (* async_reg = "true" *) reg fall_sample = 1'b0;
    (* async_reg = "true" *) reg fall_held = 1'b0;
    (* async_reg = "true" *) reg rise_sample = 1'b0;
    reg half_tick_late = 1'b0;
    reg half_tick_last = 1'b0;

    always @(negedge clk_core)
        fall_sample <= sclk_toggle;

    always @(posedge clk_core) begin
        fall_held <= fall_sample;
        rise_sample <= sclk_toggle;
        half_tick_late <= fall_held ^ rise_sample;
        half_tick_last <= half_tick_late;
    end

    // DECISION AND ALIGNWD PULSE
    reg [3:0] agree = 4'd0;
    reg [5:0] settle = 6'd0;

    always @(posedge clk_core) begin
        if (reset_core) begin
            align_word <= 1'b0;
            aligned <= 1'b0;
            agree <= 4'd0;
            settle <= 6'd0;
        end else if (settle != 6'd0) begin
            settle <= settle - 6'd1;
            if (settle == PULSE_END)
                align_word <= 1'b0;
        end else if (half_tick_late != half_tick_last) begin
            agree <= 4'd0;
        end else if (agree != AGREE_TICKS) begin
            agree <= agree + 4'd1;
        end else begin
            agree <= 4'd0;
            aligned <= half_tick_late;
            if (!half_tick_late) begin
                align_word <= 1'b1;
                settle <= SETTLE_TICKS;
            end
        end
    end

endmodule
