// RGMII receive and PAUSE decoder on rgmii_rxc.
module pause_receiver (
    input  wire        rgmii_rxc,
    input  wire        reset_rx,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    input  wire [47:0] source_mac,
    output reg         pause_toggle = 1'b0,
    output reg  [15:0] pause_quanta = 16'd0
);

    // INPUT REGISTERS
    // The low nibble and the data valid come on the rising edge, the high nibble and
    // valid xor error on the falling edge.
    wire [3:0] rise_data;
    wire [3:0] fall_data;
    wire       rise_control;
    wire       fall_control;

    // Every input passes a fixed delay in the centred-clock setting, as the source lanes do.
    wire [3:0] delayed_data;
    wire       delayed_control;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_lanes
            DELAYG #(
                .DEL_MODE ("SCLK_CENTERED")
            ) input_delay (
                .A (rgmii_rxd[lane]),
                .Z (delayed_data[lane])
            );

            IDDRX1F data_register (
                .D    (delayed_data[lane]),
                .SCLK (rgmii_rxc),
                .RST  (1'b0),
                .Q0   (rise_data[lane]),
                .Q1   (fall_data[lane])
            );
        end
    endgenerate

    DELAYG #(
        .DEL_MODE ("SCLK_CENTERED")
    ) control_delay (
        .A (rgmii_rx_ctl),
        .Z (delayed_control)
    );

    IDDRX1F control_register (
        .D    (delayed_control),
        .SCLK (rgmii_rxc),
        .RST  (1'b0),
        .Q0   (rise_control),
        .Q1   (fall_control)
    );

    // BYTE STREAM
    reg [7:0] data = 8'd0;
    reg       valid = 1'b0;
    reg       error = 1'b0;

    always @(posedge rgmii_rxc)
        if (reset_rx) begin
            data  <= 8'd0;
            valid <= 1'b0;
            error <= 1'b0;
        end else begin
            data  <= {fall_data, rise_data};
            valid <= rise_control;
            error <= rise_control ^ fall_control;
        end

    // FRAME STATE
    localparam HUNT  = 2'd0;  // preamble
    localparam FRAME = 2'd1;  // destination to frame check sequence
    localparam DROP  = 2'd2;  // rest of a frame that is not taken, and the one a reset cut

    localparam [47:0] PAUSE_ADDRESS = 48'h0180C2000001;
    localparam [31:0] CRC_RESIDUE   = 32'hDEBB20E3;

    reg  [1:0]  state = HUNT;
    reg  [6:0]  count = 7'd0;           // frame bytes, saturating at 64
    reg  [31:0] crc = 32'hFFFFFFFF;
    reg         to_pause_address = 1'b0;
    reg         to_own_address = 1'b0;
    reg         pause_type = 1'b0;     // EtherType 0x8808 and opcode 0x0001 so far
    reg         bad = 1'b0;            // receive error seen
    reg  [15:0] quanta = 16'd0;
    wire [31:0] crc_next;

    ethernet_crc frame_check (
        .crc_in  (crc),
        .data    (data),
        .crc_out (crc_next)
    );

    // Byte i of the 18 bytes that identify a PAUSE frame; the quanta bytes are any value.
    wire [2:0]  mac_byte = 3'd5 - count[2:0];
    wire [7:0]  own_byte = source_mac[{mac_byte, 3'b000} +: 8];
    wire [7:0]  pause_byte = PAUSE_ADDRESS[{mac_byte, 3'b000} +: 8];
    reg  [7:0]  type_byte;

    always @*
        case (count[1:0])
            2'd0:    type_byte = 8'h88;
            2'd1:    type_byte = 8'h08;
            2'd2:    type_byte = 8'h00;
            default: type_byte = 8'h01;
        endcase

    // The residue compare is registered from the CRC register, nibble by nibble, so the CRC
    // step and the compare take a cycle each, and the decision at the end of the frame is taken
    // in the cycle after the first cycle without data, from eight flags.
    reg  [7:0] residue_match = 8'd0;
    reg        frame_end = 1'b0;
    wire       frame_good = count >= 7'd64 && &residue_match && !bad;

    genvar nibble;
    generate
        for (nibble = 0; nibble < 8; nibble = nibble + 1) begin : residue_nibble
            always @(posedge rgmii_rxc)
                residue_match[nibble] <= crc[4*nibble +: 4] == CRC_RESIDUE[4*nibble +: 4];
        end
    endgenerate

    always @(posedge rgmii_rxc)
        frame_end <= !reset_rx && state == FRAME && !valid;

    // The RTL testbench build defines TICK_CHECK_SCOPE and checks the flags in every cycle.
`ifdef TICK_CHECK_SCOPE
    reg [31:0] crc_before = 32'hFFFFFFFF;

    always @(posedge rgmii_rxc) begin
        crc_before <= crc;
        if (&residue_match != (crc_before == CRC_RESIDUE)) begin
            $display("[%0t] FAIL: %m registered residue compare differs from the CRC register", $time);
            $fatal(1);
        end
    end
`endif

    always @(posedge rgmii_rxc)
        if (reset_rx) begin
            state <= DROP;
            count <= 7'd0;
        end else
            case (state)
                HUNT:
                    if (valid) begin
                        crc              <= 32'hFFFFFFFF;
                        count            <= 7'd0;
                        to_pause_address <= 1'b1;
                        to_own_address   <= 1'b1;
                        pause_type       <= 1'b1;
                        bad              <= error;
                        if (data == 8'hD5)
                            state <= FRAME;
                        else if (data != 8'h55)
                            state <= DROP;
                    end
                FRAME:
                    if (valid) begin
                        crc <= crc_next;
                        if (count != 7'd64)
                            count <= count + 7'd1;
                        if (error)
                            bad <= 1'b1;
                        if (count < 7'd6) begin
                            if (data != pause_byte)
                                to_pause_address <= 1'b0;
                            if (data != own_byte)
                                to_own_address <= 1'b0;
                        end
                        if (count >= 7'd12 && count < 7'd16 && data != type_byte)
                            pause_type <= 1'b0;
                        if (count == 7'd16)
                            quanta[15:8] <= data;
                        if (count == 7'd17)
                            quanta[7:0] <= data;
                    end else
                        state <= HUNT;
                default:
                    if (!valid)
                        state <= HUNT;
            endcase

    // QUANTA TO THE TRANSMIT DOMAIN
    // The flags and the count change only at the end of a data cycle in HUNT, so in the cycle
    // after the end of a frame they still hold that frame's values.
    // The toggle and the quanta are outside the receive reset, so a reset neither replays
    // nor loses a PAUSE. The quanta stay still until the next PAUSE frame.
    always @(posedge rgmii_rxc)
        if (!reset_rx && frame_end && frame_good && pause_type
                && (to_pause_address || to_own_address)) begin
            pause_quanta <= quanta;
            pause_toggle <= !pause_toggle;
        end

endmodule
