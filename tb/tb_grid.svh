// CROSSING GRID
localparam longint CROSSING_PS = 25000;
localparam longint FIRST_CROSSING_PS = 25000;
localparam longint FRAME_LEAD_PS = 58333;    // 7 ticks
localparam longint OUTPUT_LAG_PS = 16667;    // 2 ticks
localparam longint LATENCY_PS = 250000;

function automatic longint crossing_time(input longint n);
  crossing_time = FIRST_CROSSING_PS + n * CROSSING_PS;
endfunction

function automatic longint crossing_at(input longint t);
  crossing_at = (t - FIRST_CROSSING_PS) / CROSSING_PS;
endfunction

function automatic longint now_ps();
  now_ps = $time;
endfunction

task automatic wait_until(input longint t);
  longint now;
  now = $time;
  if (t > now)
    #(t - now);
endtask
