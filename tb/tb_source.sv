`timescale 1ps/1ps

module tb_source #(
  parameter integer INDEX = 0,
  parameter integer LANES = 8
) (
  input  wire              start,
  input  wire [63:0]       phase_ps,
  input  wire [63:0]       drift_ppm,
  input  wire              k0_valid,
  input  wire [63:0]       k0,
  input  wire [31:0]       crossings,
  input  wire [127:0]      feed,
  input  wire [63:0]       stop_from,
  input  wire [63:0]       stop_until,
  output reg               clk_p,
  output reg [LANES-1:0]   lane_p,
  output reg [95:0]        sent
);
  `include "tb_grid.svh"

  localparam integer FRAME_BITS = 12 * LANES;
  localparam integer RING = 16;

  integer late_frames;

  // FRAME RING
  reg [FRAME_BITS-1:0] ring_frame [0:RING-1];
  integer ring_k [0:RING-1];

  integer i;
  initial begin
    for (i = 0; i < RING; i = i + 1)
      ring_k[i] = -1;
    late_frames = 0;
    clk_p = 0;
    lane_p = 0;
    sent = {32'hffffffff, 64'd0};
  end

  always @(feed) begin : store
    integer k;
    k = feed[127:96];
    if (k >= 0) begin
      ring_frame[k % RING] = feed[FRAME_BITS-1:0];
      ring_k[k % RING] = k;
    end
  end

  // OFFSET WITH DRIFT
  function automatic longint offset_ps(input longint m);
    longint elapsed;
    offset_ps = $signed(phase_ps);
    if (k0_valid && m > $signed(k0)) begin
      elapsed = (m - $signed(k0)) * CROSSING_PS;
      offset_ps = offset_ps + (elapsed * $signed(drift_ppm)) / 1000000;
    end
  endfunction

  // SERIAL FRAMES
  initial begin : transmit
    longint m;
    longint k;
    longint first;
    longint t;
    integer bit_index;
    integer lane;
    reg [FRAME_BITS-1:0] frame;
    reg stopped;

    wait (start === 1'b1);
    m = 0;
    while (crossing_time(m) - FRAME_LEAD_PS + offset_ps(m) < now_ps() + 1000)
      m = m + 1;

    forever begin
      frame = 0;
      k = -1;
      if (k0_valid && m >= $signed(k0) && m - $signed(k0) < crossings) begin
        k = m - $signed(k0);
        if (ring_k[k % RING] == k) begin
          frame = ring_frame[k % RING];
        end else begin
          late_frames = late_frames + 1;
          if (late_frames <= 5)
            $display("[%0t] source %0d: frame %0d was not fed in time", $time, INDEX, k);
        end
      end

      first = crossing_time(m) - FRAME_LEAD_PS + offset_ps(m);
      for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
        t = first + (bit_index * CROSSING_PS) / 12;
        wait_until(t);
        stopped = ($time >= stop_from && $time < stop_until);
        for (lane = 0; lane < LANES; lane = lane + 1)
          lane_p[lane] = !stopped && frame[12 * lane + 11 - bit_index];
        if (bit_index == 0 && k >= 0)
          sent = {k[31:0], t};
      end
      m = m + 1;
    end
  end
  // FORWARDED CLOCK
  // The clock is centred, so each edge follows its bit by half a bit time. It runs in its own
  // process because an intra-assignment delay in the frame loop would hold that loop.
  initial begin : forward_clock
    longint m;
    longint first;
    integer bit_index;

    wait (start === 1'b1);
    m = 0;
    while (crossing_time(m) - FRAME_LEAD_PS + offset_ps(m) < now_ps() + 1000)
      m = m + 1;

    forever begin
      first = crossing_time(m) - FRAME_LEAD_PS + offset_ps(m);
      for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
        wait_until(first + (bit_index * CROSSING_PS) / 12 + CROSSING_PS / 24);
        clk_p = !($time >= stop_from && $time < stop_until) && (bit_index % 2 == 0);
      end
      m = m + 1;
    end
  end
endmodule
