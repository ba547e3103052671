// CRC-8 with polynomial 0x07, most significant bit first, initial value 0xFF by default.
module frame_crc #(
    parameter WIDTH = 88,
    parameter [7:0] INITIAL = 8'hFF
) (
    input  wire [WIDTH-1:0] data,
    output wire [7:0]       crc
);

    // The CRC is affine in the data, so each bit is a parity over a fixed set of data bits
    // plus the CRC of an all-zero word. Both are worked out at elaboration, which gives a
    // balanced XOR tree rather than a bit-serial chain. Line coverage is off for the two
    // functions, which run only at elaboration and could never be counted.
    // verilator coverage_off
    function [7:0] serial_crc(input [WIDTH-1:0] bits, input [7:0] start);
        integer i;
        begin
            serial_crc = start;
            for (i = WIDTH - 1; i >= 0; i = i - 1)
                serial_crc = {serial_crc[6:0], 1'b0} ^ ((serial_crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
        end
    endfunction

    function [8*WIDTH-1:0] parity_masks(input integer unused);
        integer i;
        integer k;
        reg [7:0] single;
        begin
            for (i = 0; i < WIDTH; i = i + 1) begin
                single = serial_crc({{(WIDTH-1){1'b0}}, 1'b1} << i, 8'h00);
                for (k = 0; k < 8; k = k + 1)
                    parity_masks[k*WIDTH + i] = single[k];
            end
        end
    endfunction
    // verilator coverage_on

    localparam [7:0]         ZERO_WORD_CRC = serial_crc({WIDTH{1'b0}}, INITIAL);
    localparam [8*WIDTH-1:0] MASKS = parity_masks(0);

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : parity
            assign crc[k] = ^(data & MASKS[k*WIDTH +: WIDTH]) ^ ZERO_WORD_CRC[k];
        end
    endgenerate

endmodule
