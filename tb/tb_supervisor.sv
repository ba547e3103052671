`timescale 1ps/1ps

module tb_supervisor (
  input  wire        dec_clk_p,
  input  wire [1:0]  dec_lane_p,
  input  wire        k0_valid,
  input  wire [63:0] k0,
  input  wire [31:0] crossings,
  input  wire [95:0] calo_sent
);
  `include "tb_grid.svh"
  `include "tb_parse.svh"

  localparam longint QUARTER_PS = 1042;
  localparam longint STOP_PS = 2 * CROSSING_PS;
  localparam longint SEARCH_PS = 2084;
  localparam longint SPACING_MIN_PS = 1600;
  localparam longint SPACING_MAX_PS = 2600;
  localparam longint LAST_BIT_PS = 22917;
  localparam longint TOLERANCE_PS = 500;
  localparam integer DEPTH = 4096;
  localparam integer CALO_RING = 64;
  localparam integer MAX_LATENCIES = 32;

  // RESULTS
  integer passed;
  integer failed;
  integer report_budget;
  integer records;
  integer words_checked;
  integer words_compared;
  integer mismatches;
  integer crc_errors;
  integer missing_words;
  integer discarded_words;
  integer timing_checks;
  integer timing_errors;
  integer latency_checks;
  integer latency_errors;
  longint latency_min;
  longint latency_max;
  longint latency_value [0:MAX_LATENCIES-1];
  integer latency_hits [0:MAX_LATENCIES-1];
  integer latency_kinds;
  integer latency_others;
  integer uncompared_valid;
  integer uncompared_invalid;
  integer clock_stops;
  integer malformed;
  reg done;

  task automatic fail(input string message);
    failed = failed + 1;
    if (report_budget > 0) begin
      report_budget = report_budget - 1;
      $display("[%0t] FAIL decision: %s", $time, message);
    end
  endtask

  // EDGE CAPTURE
  longint sample_time [0:DEPTH-1];
  reg sample_rise [0:DEPTH-1];
  reg [1:0] sample_bits [0:DEPTH-1];
  longint sample_count;
  longint last_edge;
  reg clock_level;
  reg clock_stopped;

  initial begin
    sample_count = 0;
    last_edge = 0;
    clock_level = 1'bx;
    clock_stopped = 1;
  end

  always @(dec_clk_p) begin : capture
    longint t;
    reg rise;
    if ((dec_clk_p === 1'b1 && clock_level === 1'b0) || (dec_clk_p === 1'b0 && clock_level === 1'b1)) begin
      t = $time;
      rise = dec_clk_p;
      last_edge = t;
      clock_level = dec_clk_p;
      if (clock_stopped && k0_valid)
        $display("[%0t] decision clock running", $time);
      clock_stopped = 0;
      #(QUARTER_PS);
      sample_time[sample_count % DEPTH] = t;
      sample_rise[sample_count % DEPTH] = rise;
      sample_bits[sample_count % DEPTH] = dec_lane_p;
      sample_count = sample_count + 1;
    end else begin
      clock_level = dec_clk_p;
    end
  end

  initial forever begin
    #(CROSSING_PS);
    if (!clock_stopped && now_ps() - last_edge > STOP_PS) begin
      clock_stopped = 1;
      if (k0_valid) begin
        clock_stops = clock_stops + 1;
        $display("[%0t] decision clock stopped, last edge at %0d ps", $time, last_edge);
      end
    end
  end

  // CALORIMETER FIRST BITS
  longint calo_time [0:CALO_RING-1];
  longint calo_k [0:CALO_RING-1];

  integer i;
  initial
    for (i = 0; i < CALO_RING; i = i + 1)
      calo_k[i] = -1;

  always @(calo_sent) begin : calo_record
    longint k;
    if (calo_sent[95:64] != 32'hffffffff) begin
      k = calo_sent[95:64];
      calo_time[k % CALO_RING] = calo_sent[63:0];
      calo_k[k % CALO_RING] = k;
    end
  end

  // WORD DECODE
  function automatic logic [7:0] crc8(input logic [15:0] word);
    integer b;
    logic feedback;
    crc8 = 8'hff;
    for (b = 15; b >= 0; b = b - 1) begin
      feedback = crc8[7] ^ word[b];
      crc8 = {crc8[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
  endfunction

  task automatic decode_at(input longint first, output bit complete, output logic [15:0] word, output logic [7:0] crc);
    integer b;
    longint j;
    logic [1:0] bits;
    complete = (first >= 0 && first + 11 < sample_count && sample_count - first <= DEPTH);
    word = 16'hxxxx;
    crc = 8'hxx;
    for (b = 0; complete && b < 12; b = b + 1) begin
      j = first + b;
      if (sample_rise[j % DEPTH] !== (b % 2 == 0))
        complete = 0;
      if (b > 0 && (sample_time[j % DEPTH] - sample_time[(j - 1) % DEPTH] < SPACING_MIN_PS ||
                    sample_time[j % DEPTH] - sample_time[(j - 1) % DEPTH] > SPACING_MAX_PS))
        complete = 0;
      bits = sample_bits[j % DEPTH];
      word[11 - b] = bits[0];
      if (b < 8)
        crc[7 - b] = bits[1];
      else
        word[23 - b] = bits[1];
    end
  endtask

  task automatic find_word(input longint start, output bit found, output longint first, output longint edge_time);
    longint j;
    longint best;
    longint distance;
    found = 0;
    first = -1;
    edge_time = 0;
    best = SEARCH_PS + 1;
    j = sample_count - 1;
    while (j >= 0 && sample_count - j <= DEPTH && sample_time[j % DEPTH] >= start - SEARCH_PS) begin
      distance = sample_time[j % DEPTH] - start;
      if (distance < 0)
        distance = -distance;
      if (sample_rise[j % DEPTH] && distance <= SEARCH_PS && distance < best) begin
        best = distance;
        found = 1;
        first = j;
        edge_time = sample_time[j % DEPTH];
      end
      j = j - 1;
    end
  endtask

  // A stop that begins before the next word is complete makes this word the last one before the stop.
  function automatic bit stop_follows(input longint first, input longint start);
    longint j;
    longint next;
    stop_follows = 0;
    j = first + 11;
    while (j < sample_count && sample_time[j % DEPTH] < start + CROSSING_PS + LAST_BIT_PS - 1000) begin
      next = (j + 1 < sample_count) ? sample_time[(j + 1) % DEPTH] : now_ps();
      if (next - sample_time[j % DEPTH] > STOP_PS)
        stop_follows = 1;
      j = j + 1;
    end
  endfunction

  task automatic find_shift(input longint first, input logic [15:0] expected, output integer shift);
    integer s;
    bit complete;
    logic [15:0] word;
    logic [7:0] crc;
    shift = 0;
    for (s = -12; s <= 12; s = s + 1)
      if (s != 0 && shift == 0) begin
        decode_at(first + s, complete, word, crc);
        if (complete && word === expected && crc === crc8(word))
          shift = s;
      end
  endtask

  task automatic note_latency(input longint latency);
    integer n;
    bit known;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    known = 0;
    for (n = 0; n < latency_kinds; n = n + 1)
      if (latency_value[n] == latency) begin
        latency_hits[n] = latency_hits[n] + 1;
        known = 1;
      end
    if (!known && latency_kinds < MAX_LATENCIES) begin
      latency_value[latency_kinds] = latency;
      latency_hits[latency_kinds] = 1;
      latency_kinds = latency_kinds + 1;
    end else if (!known) begin
      latency_others = latency_others + 1;
    end
  endtask

  // ONE CROSSING
  task automatic check_crossing(input longint k, input logic [15:0] expected, input bit compare);
    longint start;
    longint first;
    longint edge_time;
    longint latency;
    longint wanted;
    bit found;
    bit complete;
    bit last;
    bit valid;
    logic [15:0] word;
    logic [7:0] crc;
    integer shift;

    start = crossing_time(k0 + k + 7) + OUTPUT_LAG_PS;
    find_word(start, found, first, edge_time);
    complete = 0;
    last = 0;
    if (found) begin
      decode_at(first, complete, word, crc);
      if (complete)
        last = stop_follows(first, start);
    end
    valid = complete && !last && crc === crc8(word) && word[3] === 1'b1;

    if (!compare) begin
      if (valid)
        uncompared_valid = uncompared_valid + 1;
      else
        uncompared_invalid = uncompared_invalid + 1;
      return;
    end

    words_checked = words_checked + 1;
    if (complete && !last)
      words_compared = words_compared + 1;
    if (!complete) begin
      missing_words = missing_words + 1;
      fail($sformatf("k=%0d: no complete word at %0d ps (decision clock stopped or misplaced)", k, start));
    end else if (last) begin
      discarded_words = discarded_words + 1;
      fail($sformatf("k=%0d: word discarded, decision clock stopped right after it", k));
    end else if (crc !== crc8(word)) begin
      crc_errors = crc_errors + 1;
      find_shift(first, expected, shift);
      fail($sformatf("k=%0d: CRC error, word %h crc %h, expected crc %h%s", k, word, crc, crc8(word),
                     shift != 0 ? $sformatf(" (expected word found %0d bits off)", shift) : ""));
    end else if (word !== expected) begin
      mismatches = mismatches + 1;
      find_shift(first, expected, shift);
      fail($sformatf("k=%0d: word %h, expected %h%s", k, word, expected,
                     shift != 0 ? $sformatf(" (expected word found %0d bits off)", shift) : ""));
    end else begin
      passed = passed + 1;
    end

    if (found) begin
      timing_checks = timing_checks + 1;
      if (edge_time - start > TOLERANCE_PS || start - edge_time > TOLERANCE_PS) begin
        timing_errors = timing_errors + 1;
        fail($sformatf("k=%0d: first bit at %0d ps, due at %0d ps", k, edge_time, start));
      end else begin
        passed = passed + 1;
      end
    end

    latency_checks = latency_checks + 1;
    if (!found) begin
      latency_errors = latency_errors + 1;
      fail($sformatf("k=%0d: latency not measurable, no decision clock edge near %0d ps", k, start));
    end else if (calo_k[k % CALO_RING] != k) begin
      latency_errors = latency_errors + 1;
      fail($sformatf("k=%0d: latency not measurable, calorimeter frame time not recorded", k));
    end else begin
      latency = edge_time - calo_time[k % CALO_RING];
      wanted = LATENCY_PS - (calo_time[k % CALO_RING] - (crossing_time(k0 + k) - FRAME_LEAD_PS));
      note_latency(latency);
      if (latency - wanted > TOLERANCE_PS || wanted - latency > TOLERANCE_PS) begin
        latency_errors = latency_errors + 1;
        fail($sformatf("k=%0d: latency %0d ps, expected %0d ps", k, latency, wanted));
      end else begin
        passed = passed + 1;
      end
    end
  endtask

  // EXPECTED WORDS
  initial begin : compare_words
    string case_dir;
    integer fd;
    bit found;
    bit good;
    longint k;
    longint previous;
    logic [127:0] value;
    logic [15:0] expected;
    bit compare;

    passed = 0;
    failed = 0;
    report_budget = 30;
    records = 0;
    words_checked = 0;
    words_compared = 0;
    mismatches = 0;
    crc_errors = 0;
    missing_words = 0;
    discarded_words = 0;
    timing_checks = 0;
    timing_errors = 0;
    latency_checks = 0;
    latency_errors = 0;
    latency_min = 64'sh7fffffffffffffff;
    latency_max = -latency_min;
    latency_kinds = 0;
    latency_others = 0;
    uncompared_valid = 0;
    uncompared_invalid = 0;
    clock_stops = 0;
    malformed = 0;
    done = 0;

    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "";
    fd = $fopen({case_dir, "/expected.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/expected.txt"});
    end else begin
      wait (k0_valid === 1'b1);
      previous = -1;
      read_record(fd, found);
      while (found) begin
        good = token_count == 5;
        if (good)
          parse_number(tokens[0], k, good);
        if (good)
          good = (tokens[1] == "0" || tokens[1] == "1") && k > previous;
        if (good) begin
          parse_field(tokens[2], 4, value, good);
          expected = value[15:0];
        end
        if (good)
          parse_field(tokens[3], 8, value, good);
        if (good)
          parse_field(tokens[4], 8, value, good);
        if (!good) begin
          malformed = malformed + 1;
          fail($sformatf("expected.txt: bad record after k=%0d", previous));
        end else if (k < crossings) begin
          compare = tokens[1] == "1";
          records = records + 1;
          previous = k;
          wait_until(crossing_time(k0 + k + 7) + OUTPUT_LAG_PS + 4 * CROSSING_PS + 2000);
          check_crossing(k, expected, compare);
        end
        read_record(fd, found);
      end
      $fclose(fd);
    end
    done = 1;
  end

  // SUMMARY
  task report();
    integer n;
    $display("expected.txt records      %0d", records);
    $display("decision words expected   %0d", words_checked);
    $display("  received and compared   %0d", words_compared);
    $display("  mismatches              %0d", mismatches);
    $display("  CRC errors              %0d", crc_errors);
    $display("  missing or incomplete   %0d", missing_words);
    $display("  discarded at clock stop %0d", discarded_words);
    $display("  not compared            %0d (%0d valid, %0d invalid)", uncompared_valid + uncompared_invalid,
             uncompared_valid, uncompared_invalid);
    $display("decision clock stops      %0d", clock_stops);
    $display("first-bit time checks     %0d, errors %0d", timing_checks, timing_errors);
    $display("latency checks            %0d, errors %0d", latency_checks, latency_errors);
    if (latency_kinds > 0) begin
      $display("  latency min/max         %0d / %0d ps", latency_min, latency_max);
      for (n = 0; n < latency_kinds; n = n + 1)
        $display("  latency %0d ps seen %0d times", latency_value[n], latency_hits[n]);
      if (latency_others > 0)
        $display("  %0d more latencies not listed", latency_others);
    end
  endtask
endmodule
