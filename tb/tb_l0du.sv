`timescale 1ps/1ps

module tb_l0du #(
  // Short cases shorten the monitor's PLL reset, the PHY reset and the SDRAM power-up wait;
  // the netlist keeps the image values
  parameter integer PLL_RESET_CYCLES  = 25,
  parameter integer PHY_RESET_CYCLES  = 500,
  parameter integer SDRAM_INIT_CYCLES = 24000
);
  `include "tb_grid.svh"
  `include "tb_parse.svh"

  localparam integer FEED_LEAD = 8;
  localparam integer TIMING_RING = 16;
  localparam longint TIMING_DELAY_PS = 500;
  localparam longint END_MARGIN_PS = 20 * CROSSING_PS;
  localparam longint BUS_GRACE_PS = 50000000;
  localparam longint DRAIN_US_DEFAULT = 200;

  // CASE SETUP
  string case_dir;
  integer setup_crossings;
  integer crossings;
  integer max_crossings;
  integer seed;
  integer timeout_us;
  longint phase_ps [0:5];
  longint drift_ppm [0:5];
  longint bcr_preset;
  longint compare_from;
  reg setup_done;
  integer passed;
  integer failed;
  integer report_budget;
  integer stimulus_records;
  integer unknown_events;
  integer malformed;
  reg finishing;
  reg readout_check;
  integer drain_us;

  // DUT PINS
  reg         xing_clk_p;
  wire        dec_clk_p;
  wire [1:0]  dec_lane_p;
  wire        calo_clk_p;
  wire [7:0]  calo_lane_p;
  wire        muon0_clk_p;
  wire [2:0]  muon0_lane_p;
  wire        muon1_clk_p;
  wire [2:0]  muon1_lane_p;
  wire        muon2_clk_p;
  wire [2:0]  muon2_lane_p;
  wire        muon3_clk_p;
  wire [2:0]  muon3_lane_p;
  wire        pileup_clk_p;
  wire [1:0]  pileup_lane_p;
  reg         osc_25m;
  reg         bcr_in;
  reg         accept_in;
  wire        throttle_out;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        rgmii_rxc;
  wire        rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  reg         bus_clk;
  wire        bus_reset_n;
  wire        bus_cs_n;
  wire        bus_ale;
  wire        bus_we_n;
  wire [15:0] bus_ad;
  wire        bus_rdy;
  wire        bus_err;

  pullup (phy_mdio);

  // SDRAM AND PHY
  tb_sdram #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) sdram (
    .sdram_clk (sdram_clk), .sdram_cke (sdram_cke), .sdram_cs_n (sdram_cs_n), .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n), .sdram_we_n (sdram_we_n), .sdram_ba (sdram_ba), .sdram_a (sdram_a),
    .sdram_dqm (sdram_dqm), .sdram_dq (sdram_dq)
  );

  tb_phy phy (
    .rgmii_txc (rgmii_txc), .rgmii_tx_ctl (rgmii_tx_ctl), .rgmii_txd (rgmii_txd),
    .rgmii_rxc (rgmii_rxc), .rgmii_rx_ctl (rgmii_rx_ctl), .rgmii_rxd (rgmii_rxd),
    .phy_mdc (phy_mdc), .phy_mdio (phy_mdio), .phy_reset_n (phy_reset_n)
  );

`ifdef TB_NETLIST
  l0du_top dut (
`else
  l0du_top #(
    .PLL_RESET_CYCLES  (PLL_RESET_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .SDRAM_INIT_CYCLES (SDRAM_INIT_CYCLES)
  ) dut (
`endif
    .xing_clk_p    (xing_clk_p),
    .dec_clk_p     (dec_clk_p),
    .dec_lane_p    (dec_lane_p),
    .calo_clk_p    (calo_clk_p),
    .calo_lane_p   (calo_lane_p),
    .muon0_clk_p   (muon0_clk_p),
    .muon0_lane_p  (muon0_lane_p),
    .muon1_clk_p   (muon1_clk_p),
    .muon1_lane_p  (muon1_lane_p),
    .pileup_clk_p  (pileup_clk_p),
    .pileup_lane_p (pileup_lane_p),
    .muon2_clk_p   (muon2_clk_p),
    .muon2_lane_p  (muon2_lane_p),
    .muon3_clk_p   (muon3_clk_p),
    .muon3_lane_p  (muon3_lane_p),
    .osc_25m       (osc_25m),
    .bcr_in        (bcr_in),
    .accept_in     (accept_in),
    .throttle_out  (throttle_out),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .phy_mdc       (phy_mdc),
    .phy_mdio      (phy_mdio),
    .phy_reset_n   (phy_reset_n),
    .bus_clk       (bus_clk),
    .bus_reset_n   (bus_reset_n),
    .bus_cs_n      (bus_cs_n),
    .bus_ale       (bus_ale),
    .bus_we_n      (bus_we_n),
    .bus_ad        (bus_ad),
    .bus_rdy       (bus_rdy),
    .bus_err       (bus_err)
  );

  // CONTROL COMPUTER
  tb_bus_host host (
    .bus_clk     (bus_clk),
    .bus_reset_n (bus_reset_n),
    .bus_cs_n    (bus_cs_n),
    .bus_ale     (bus_ale),
    .bus_we_n    (bus_we_n),
    .bus_ad      (bus_ad),
    .bus_rdy     (bus_rdy),
    .bus_err     (bus_err),
    .start       (setup_done),
    .crossings   (crossings)
  );

  wire        k0_valid = host.k0_valid;
  wire [63:0] k0 = host.k0;

  // SOURCE BOARDS
  reg [127:0] feed [0:5];
  wire [95:0] calo_sent;
  wire [95:0] unused_sent [1:5];

  tb_source #(.INDEX(0), .LANES(8)) calo (
    .start (setup_done), .phase_ps (phase_ps[0]), .drift_ppm (drift_ppm[0]),
    .k0_valid (k0_valid), .k0 (k0), .crossings (crossings), .feed (feed[0]),
    .stop_from (host.source_stop_from[0 +: 64]), .stop_until (host.source_stop_until[0 +: 64]),
    .clk_p (calo_clk_p), .lane_p (calo_lane_p), .sent (calo_sent)
  );

  tb_source #(.INDEX(1), .LANES(3)) muon0 (
    .start (setup_done), .phase_ps (phase_ps[1]), .drift_ppm (drift_ppm[1]),
    .k0_valid (k0_valid), .k0 (k0), .crossings (crossings), .feed (feed[1]),
    .stop_from (host.source_stop_from[64 +: 64]), .stop_until (host.source_stop_until[64 +: 64]),
    .clk_p (muon0_clk_p), .lane_p (muon0_lane_p), .sent (unused_sent[1])
  );

  tb_source #(.INDEX(2), .LANES(3)) muon1 (
    .start (setup_done), .phase_ps (phase_ps[2]), .drift_ppm (drift_ppm[2]),
    .k0_valid (k0_valid), .k0 (k0), .crossings (crossings), .feed (feed[2]),
    .stop_from (host.source_stop_from[128 +: 64]), .stop_until (host.source_stop_until[128 +: 64]),
    .clk_p (muon1_clk_p), .lane_p (muon1_lane_p), .sent (unused_sent[2])
  );

  tb_source #(.INDEX(3), .LANES(3)) muon2 (
    .start (setup_done), .phase_ps (phase_ps[3]), .drift_ppm (drift_ppm[3]),
    .k0_valid (k0_valid), .k0 (k0), .crossings (crossings), .feed (feed[3]),
    .stop_from (host.source_stop_from[192 +: 64]), .stop_until (host.source_stop_until[192 +: 64]),
    .clk_p (muon2_clk_p), .lane_p (muon2_lane_p), .sent (unused_sent[3])
  );

  tb_source #(.INDEX(4), .LANES(3)) muon3 (
    .start (setup_done), .phase_ps (phase_ps[4]), .drift_ppm (drift_ppm[4]),
    .k0_valid (k0_valid), .k0 (k0), .crossings (crossings), .feed (feed[4]),
    .stop_from (host.source_stop_from[256 +: 64]), .stop_until (host.source_stop_until[256 +: 64]),
    .clk_p (muon3_clk_p), .lane_p (muon3_lane_p), .sent (unused_sent[4])
  );

  tb_source #(.INDEX(5), .LANES(2)) pileup (
    .start (setup_done), .phase_ps (phase_ps[5]), .drift_ppm (drift_ppm[5]),
    .k0_valid (k0_valid), .k0 (k0), .crossings (crossings), .feed (feed[5]),
    .stop_from (host.source_stop_from[320 +: 64]), .stop_until (host.source_stop_until[320 +: 64]),
    .clk_p (pileup_clk_p), .lane_p (pileup_lane_p), .sent (unused_sent[5])
  );

  // READOUT SUPERVISOR
  tb_supervisor receiver (
    .dec_clk_p  (dec_clk_p),
    .dec_lane_p (dec_lane_p),
    .k0_valid   (k0_valid),
    .k0         (k0),
    .crossings  (crossings),
    .calo_sent  (calo_sent)
  );

  // RUNTS
  localparam longint RUNT_PS = 2000;
  longint lock_rise_ps;         // last rise of the crossing PLL's LOCK
  integer runts_placed;

  initial begin
    lock_rise_ps = -1;
    runts_placed = 0;
  end

`ifndef TB_NETLIST
`ifndef TB_NO_PLL_FORCE
  always @(posedge dut.pll_locked)
    lock_rise_ps = $time;
`endif
`endif

  // PIN STOPS
  // An outage lasts from the first held edge until the core leaves reset after the pin runs again.
  reg pin_outage;
  reg pin_held_last;
  reg pin_reset_seen;
  longint pin_stop_ps;
  longint pin_restart_ps;
  integer pin_stops_placed;
  integer pin_stops_recovered;

  initial begin
    pin_outage = 0;
    pin_held_last = 0;
    pin_reset_seen = 0;
    pin_stop_ps = -1;
    pin_restart_ps = -1;
    pin_stops_placed = 0;
    pin_stops_recovered = 0;
  end

  function automatic longint stimulus_crossing(input longint t);
    stimulus_crossing = crossing_at(t) - k0;
  endfunction

`ifndef TB_NO_PLL_FORCE
  always @(negedge dut.pll_locked)
    if (pin_outage)
      fail("crossing PLL lost lock during a pin stop");

  always @(posedge dut.reset_core)
    if (pin_outage && !pin_reset_seen) begin
      pin_reset_seen = 1;
      $display("[%0t] core reset asserted in crossing %0d, %0d crossings after the pin stopped", $time,
               stimulus_crossing(now_ps()), crossing_at(now_ps()) - crossing_at(pin_stop_ps));
    end

  always @(negedge dut.reset_core)
    if (pin_outage && pin_reset_seen && pin_restart_ps >= 0) begin
      pin_outage = 0;
      $display("[%0t] core out of reset at crossing %0d, %0d crossings after the pin ran again", $time,
               stimulus_crossing(now_ps()), crossing_at(now_ps()) - crossing_at(pin_restart_ps));
      pin_stops_recovered = pin_stops_recovered + 1;
    end
`endif

  // BUNCH COUNT AFTER A CORE RESET
  // Crossing j after the release counts j. Until the reload applies, in crossing 178 or in 354
  // after a copy, LABEL_OFFSET is at its reset value and every decision is invalid, so the word
  // of crossing j is j << 4. A new LABEL_OFFSET then shows as the first break in the count.
  localparam integer RELOAD_CROSSING = 178;
  localparam integer OWED_RELOAD_CROSSING = 354;
  localparam integer ORBIT_CROSSINGS = 3564;
  integer core_resets;
  integer releases;
  integer releases_checked;
  integer releases_failed;
  integer releases_cut;
  longint release_words;
  longint release_zero_words;
  longint release_zero_most;

  initial begin
    core_resets = 0;
    releases = 0;
    releases_checked = 0;
    releases_failed = 0;
    releases_cut = 0;
    release_words = 0;
    release_zero_words = 0;
    release_zero_most = 0;
  end

`ifndef TB_NETLIST
`ifndef TB_NO_PLL_FORCE
  always @(posedge dut.reset_core)
    core_resets = core_resets + 1;

  always @(negedge dut.reset_core)
    if (k0_valid === 1'b1 && !finishing)
      fork
        check_release(core_resets);
      join_none
`endif
`endif

  task automatic release_error(input longint first, input longint j, input string message);
    releases_failed = releases_failed + 1;
    fail($sformatf("crossing %0d after the core release at k=%0d: %s", j, first - k0, message));
  endtask

  task automatic check_release(input integer reset_number);
    longint first;
    longint j;
    longint start;
    longint sample;
    longint edge_time;
    longint count;
    longint zero_words;
    bit found;
    bit complete;
    logic [15:0] word;
    logic [7:0] crc;

    releases = releases + 1;
    first = crossing_at(now_ps() + CROSSING_PS / 6);
`ifndef TB_NETLIST
`ifndef TB_NO_PLL_FORCE
    #1;
    if (dut.tick_phase !== 2'd0) begin
      release_error(first, 0, $sformatf("the first tick is phase %0d", dut.tick_phase));
      return;
    end
`endif
`endif

    zero_words = 0;
    count = 0;
    for (j = 0; j <= OWED_RELOAD_CROSSING; j = j + 1) begin
      start = crossing_time(first + j + 7) + OUTPUT_LAG_PS;
      wait_until(start + 2 * CROSSING_PS);
      if (core_resets != reset_number || finishing || first + j >= k0 + crossings) begin
        releases_cut = releases_cut + 1;
        return;
      end

      receiver.find_word(start, found, sample, edge_time);
      complete = 0;
      if (found)
        receiver.decode_at(sample, complete, word, crc);
      if (!complete) begin
        release_error(first, j, "no complete word");
        return;
      end

      // The lanes stay at zero words until ALIGNWD has placed the word clock
      if (zero_words == j && j < RELOAD_CROSSING && word === 16'h0000 && crc === 8'h00) begin
        zero_words = zero_words + 1;
        release_zero_words = release_zero_words + 1;
        if (zero_words > release_zero_most)
          release_zero_most = zero_words;
        continue;
      end
      if (crc !== receiver.crc8(word)) begin
        release_error(first, j, $sformatf("word %h with CRC %h, expected CRC %h", word, crc, receiver.crc8(word)));
        return;
      end
      release_words = release_words + 1;

      if (j < RELOAD_CROSSING) begin
        if (word !== {j[11:0], 4'h0}) begin
          release_error(first, j, $sformatf("word %h, expected %h", word, {j[11:0], 4'h0}));
          return;
        end
      end else if (zero_words == RELOAD_CROSSING) begin
        release_error(first, j, "zero words up to the reload");
        return;
      end else if (word[15:4] != (count + 1) % ORBIT_CROSSINGS) begin
        // The cases adopt long after the reload, so a break can only be its new label
        if (j != RELOAD_CROSSING && j != OWED_RELOAD_CROSSING) begin
          release_error(first, j, $sformatf("bunch ID %0d after %0d, off the reload crossings", word[15:4], count));
          return;
        end
        break;
      end
      count = word[15:4];
    end
    releases_checked = releases_checked + 1;
  endtask

  task automatic report_releases();
    if (releases == 0)
      return;
    $display("core releases             %0d, %0d checked over %0d words, %0d failed, %0d cut by a reset or the end",
             releases, releases_checked, release_words, releases_failed, releases_cut);
    $display("  zero words after them   %0d, at most %0d in a row", release_zero_words, release_zero_most);
    if (releases_checked == 0 && releases_failed == 0)
      fail("no crossing after a core release checked");
    else if (releases_failed == 0)
      passed = passed + 1;
  endtask

  // TICK PHASE COPIES
  // The RTL builds set TICK_CHECK_SCOPE to this module, so every tick counter of the design
  // compares itself with the crossing block's tick_phase in each tick out of core reset and
  // stops the run at the first difference. The netlist has no counters left to check.
  // The tick that flags a crossing marker off phase 0 is left out. The core reset rises at its
  // end, and a counter takes the new phase only a tick or more after the crossing block.
  integer tick_copies = 0;
  longint tick_ticks_compared = 0;
  longint tick_ticks_skipped = 0;
  wire [1:0] tick_reference;
  wire       tick_compare;

`ifdef TB_NETLIST
  localparam bit TICK_CHECKS = 0;
  assign tick_reference = 2'd0;
  assign tick_compare = 1'b0;
`elsif TB_NO_PLL_FORCE
  localparam bit TICK_CHECKS = 0;
  assign tick_reference = 2'd0;
  assign tick_compare = 1'b0;
`else
  localparam bit TICK_CHECKS = 1;
  assign tick_reference = dut.tick_phase;
  assign tick_compare = dut.reset_core === 1'b0 && dut.crossing.phase_error !== 1'b1;

  always @(posedge dut.clk_core)
    if (tick_compare)
      tick_ticks_compared = tick_ticks_compared + 1;
    else if (dut.reset_core === 1'b0)
      tick_ticks_skipped = tick_ticks_skipped + 1;
`endif

  // KEPT-STATE RESET
  // The frame builder's epoch, queue marks and ring write sit outside every reset and take
  // their copy of the core reset as data. That copy must change only at a core clock edge.
  // Changes at time 0 are the initial values settling.
  longint core_edge_ps = -1;
  integer kept_reset_changes = 0;

`ifdef TB_NETLIST
  localparam bit KEPT_RESET_CHECK = 0;
`elsif TB_NO_PLL_FORCE
  localparam bit KEPT_RESET_CHECK = 0;
`else
  localparam bit KEPT_RESET_CHECK = 1;

  always @(posedge dut.core.frames.clk_core)
    core_edge_ps = $time;

  always @(dut.core.frames.reset_kept)
    if ($time > 0) begin
      kept_reset_changes = kept_reset_changes + 1;
      if ($time != core_edge_ps) begin
        $display("[%0t] FAIL: frame builder's kept-state reset changed to %b off a core clock edge, last edge at %0d ps",
                 $time, dut.core.frames.reset_kept, core_edge_ps);
        $fatal(1);
      end
    end
`endif

  task automatic report_kept_reset();
    if (!KEPT_RESET_CHECK) begin
      $display("kept-state reset          not checked on this build");
      return;
    end
    $display("kept-state reset          %0d changes, each at a core clock edge", kept_reset_changes);
    if (kept_reset_changes == 0)
      fail("kept-state reset never changed, so its timing was not checked");
    else
      passed = passed + 1;
  endtask

  task automatic report_tick_copies();
    if (!TICK_CHECKS) begin
      $display("tick phase copies         not checked on this build");
      return;
    end
    $display("tick phase copies         %0d, each compared in %0d ticks out of core reset, %0d phase error ticks left out",
             tick_copies, tick_ticks_compared, tick_ticks_skipped);
    if (tick_copies == 0)
      fail("no tick phase copy checked, TICK_CHECK_SCOPE not set");
    else if (tick_ticks_compared == 0)
      fail("tick phase copies never compared");
    else
      passed = passed + 1;
  endtask

  task automatic report_runts();
    if (host.runts_requested == 0)
      return;
    $display("crossing-clock runts      %0d asked for, %0d placed", host.runts_requested, runts_placed);
    if (runts_placed != host.runts_requested)
      fail($sformatf("%0d of %0d runts not placed", host.runts_requested - runts_placed, host.runts_requested));
    else
      passed = passed + 1;
  endtask

  task automatic report_pin_stops();
    if (host.pin_stops_requested == 0)
      return;
    $display("crossing-clock pin stops  %0d asked for, %0d placed, %0d with the core reset and out of reset after",
             host.pin_stops_requested, pin_stops_placed, pin_stops_recovered);
    if (pin_stops_placed != host.pin_stops_requested)
      fail($sformatf("%0d of %0d pin stops not placed", host.pin_stops_requested - pin_stops_placed,
                     host.pin_stops_requested));
    else if (pin_stops_recovered != pin_stops_placed)
      fail($sformatf("%0d pin stops without a core reset and a release after them",
                     pin_stops_placed - pin_stops_recovered));
    else
      passed = passed + 1;
  endtask


  task automatic fail(input string message);
    failed = failed + 1;
    if (report_budget > 0) begin
      report_budget = report_budget - 1;
      $display("[%0t] FAIL: %s", $time, message);
    end
  endtask

  // ethernet DEST_MAC SOURCE_MAC DEST_IP SOURCE_IP DEST_PORT SOURCE_PORT, in hex
  task automatic read_ethernet(output bit good);
    logic [127:0] field [0:5];
    integer digits;
    integer i;
    integer width [0:5];
    bit ok;
    width[0] = 12;
    width[1] = 12;
    width[2] = 8;
    width[3] = 8;
    width[4] = 4;
    width[5] = 4;
    good = 1;
    for (i = 0; i < 6; i = i + 1) begin
      parse_hex(tokens[1 + i], field[i], digits, ok);
      good = good && ok && digits == width[i];
    end
    if (good)
      phy.set_ethernet(field[0][47:0], field[1][47:0], field[2][31:0], field[3][31:0], field[4][15:0],
                       field[5][15:0]);
  endtask

  // SETUP FILE
  task automatic read_setup(output bit ok);
    integer fd;
    bit found;
    bit good;
    bit seen_crossings;
    longint value;
    longint source;
    string key;
    ok = 0;
    seen_crossings = 0;
    fd = $fopen({case_dir, "/setup.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/setup.txt"});
      return;
    end
    ok = 1;
    read_record(fd, found);
    while (found) begin
      key = "";
      if (token_count > 0)
        key = tokens[0];
      good = 0;
      if ((key == "crossings" || key == "seed" || key == "bcr_preset" || key == "compare_from") &&
          token_count == 2) begin
        parse_number(tokens[1], value, good);
        if (good && key == "crossings") begin
          setup_crossings = value;
          seen_crossings = 1;
        end else if (good && key == "seed") begin
          seed = value;
        end else if (good && key == "bcr_preset") begin
          bcr_preset = value;
        end else if (good) begin
          compare_from = value;
        end
      end else if ((key == "readout" || key == "cut_packets" || key == "drain_us") && token_count == 2) begin
        parse_number(tokens[1], value, good);
        if (good && key == "readout")
          readout_check = value != 0;
        else if (good && key == "cut_packets")
          phy.cut_allowed = value;
        else if (good)
          drain_us = value;
      end else if (key == "lost" && token_count == 3) begin
        parse_number(tokens[1], value, good);
        if (good)
          parse_number(tokens[2], source, good);
        if (good)
          phy.allow_lost(value, source);
      end else if (key == "ethernet" && token_count == 7) begin
        read_ethernet(good);
      end else if ((key == "phase" || key == "drift") && token_count == 3) begin
        parse_number(tokens[1], source, good);
        good = good && source < 6;
        if (good)
          parse_signed(tokens[2], value, good);
        if (good && key == "phase")
          phase_ps[source] = value;
        else if (good)
          drift_ppm[source] = value;
      end
      if (!good) begin
        malformed = malformed + 1;
        ok = 0;
        fail($sformatf("setup.txt: cannot parse record starting with '%s'", key));
      end
      read_record(fd, found);
    end
    $fclose(fd);
    if (!seen_crossings || setup_crossings <= 0) begin
      fail("setup.txt: no crossing count");
      ok = 0;
    end
  endtask

  // STIMULUS FEED
  reg timing_bcr [0:TIMING_RING-1];
  reg timing_accept [0:TIMING_RING-1];
  integer timing_k [0:TIMING_RING-1];

  initial begin : stimulus_feed
    integer fd;
    integer s;
    integer k;
    integer digits;
    bit found;
    bit good;
    bit ok;
    longint value;
    logic [127:0] frame [0:5];
    logic [127:0] field;
    integer width [0:5];

    width[0] = 24;
    width[1] = 9;
    width[2] = 9;
    width[3] = 9;
    width[4] = 9;
    width[5] = 6;
    for (s = 0; s < 6; s = s + 1)
      feed[s] = {32'hffffffff, 96'd0};
    for (k = 0; k < TIMING_RING; k = k + 1)
      timing_k[k] = -1;
    stimulus_records = 0;

    wait (setup_done === 1'b1);
    wait (k0_valid === 1'b1);
    fd = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/stimulus.txt"});
    end else begin
      found = 1;
      for (k = 0; found && k < crossings; k = k + 1) begin
        read_record(fd, found);
        good = found && token_count == 9;
        if (good) begin
          parse_number(tokens[0], value, good);
          good = good && value == k;
        end
        if (good)
          good = (tokens[1] == "0" || tokens[1] == "1") && (tokens[2] == "0" || tokens[2] == "1");
        for (s = 0; good && s < 6; s = s + 1) begin
          parse_hex(tokens[3 + s], field, digits, ok);
          good = ok && digits == width[s];
          frame[s] = field;
        end
        if (!found) begin
          malformed = malformed + 1;
          fail($sformatf("stimulus.txt: ends after %0d of %0d crossings", k, crossings));
        end else if (!good) begin
          malformed = malformed + 1;
          fail($sformatf("stimulus.txt: bad record for k=%0d", k));
          found = 0;
        end else begin
          stimulus_records = stimulus_records + 1;
          wait_until(crossing_time(k0 + k - FEED_LEAD));
          for (s = 0; s < 6; s = s + 1)
            feed[s] = {k[31:0], frame[s][95:0]};
          timing_bcr[k % TIMING_RING] = tokens[1] == "1";
          timing_accept[k % TIMING_RING] = tokens[2] == "1";
          timing_k[k % TIMING_RING] = k;
        end
      end
      if (found && crossings == setup_crossings) begin
        read_record(fd, found);
        if (found)
          fail($sformatf("stimulus.txt: records beyond the %0d crossings of setup.txt", crossings));
      end
      $fclose(fd);
    end
  end

  // TIMING LINES
  initial begin : timing_lines
    integer k;
    bcr_in = 0;
    accept_in = 0;
    wait (k0_valid === 1'b1);
    for (k = 0; k < crossings; k = k + 1) begin
      wait_until(crossing_time(k0 + k) + TIMING_DELAY_PS);
      if (timing_k[k % TIMING_RING] == k) begin
        bcr_in = timing_bcr[k % TIMING_RING];
        accept_in = timing_accept[k % TIMING_RING];
      end else begin
        bcr_in = 0;
        accept_in = 0;
      end
    end
    wait_until(crossing_time(k0 + crossings) + TIMING_DELAY_PS);
    bcr_in = 0;
    accept_in = 0;
  end

  // CROSSING CLOCK
  initial begin : crossing_clock
    longint m;
    longint start;
    bit runt_now;
    bit pin_held;
    xing_clk_p = 0;
    for (m = 0; ; m = m + 1) begin
      start = crossing_time(m);
      wait_until(start);
      pin_held = now_ps() >= host.pin_stop_from && now_ps() < host.pin_stop_until;
      if (pin_held)
        pin_edge(start, 1);
      else if (!(now_ps() >= host.xing_stop_from && now_ps() < host.xing_stop_until))
        xing_clk_p = 1;
      if (pin_held_last && !pin_held) begin
        pin_restart_ps = start;
        $display("[%0t] crossing-clock pin running again from crossing %0d", $time, stimulus_crossing(start));
      end
      pin_held_last = pin_held;
      wait_until(start + RUNT_PS);
      runt_now = xing_clk_p && (host.runt_at_ps == start || (host.runt_at_lock && lock_rise_ps == start));
      if (runt_now) begin
        host.runt_at_lock = 0;
        runt(start);
      end else begin
        wait_until(start + CROSSING_PS / 2);
        xing_clk_p = 0;
        if (pin_held)
          pin_edge(start, 0);
      end
    end
  end

  // A held pulse goes to the crossing PLL model alone, in place of the pin
  task automatic pin_edge(input longint start, input bit level);
    if (level && !pin_outage) begin
      pin_outage = 1;
      pin_reset_seen = 0;
      pin_stop_ps = start;
      pin_restart_ps = -1;
      pin_stops_placed = pin_stops_placed + 1;
    end
`ifndef TB_NO_PLL_FORCE
    dut.crossing.pll.reference_fill = level;
`endif
  endtask

  // The high pulse is cut to 2 ns, so the sample edge at 6.25 ns misses it, and a 2 ns pulse is
  // added around the next sample edge at 14.58 ns, which then sees the crossing edge one tick
  // late. The PLL model is kept from seeing the added rising edge.
  task automatic runt(input longint start);
    longint centre;
    xing_clk_p = 0;
    wait_until(start + 5000);
    centre = 14583;
`ifndef TB_NETLIST
`ifndef TB_NO_PLL_FORCE
    dut.crossing.pll.blank_until = start + centre + RUNT_PS;
`endif
`endif
    wait_until(start + centre - RUNT_PS / 2);
    xing_clk_p = 1;
    runts_placed = runts_placed + 1;
    $display("[%0t] runt on the crossing clock: 2 ns high at %0d ps and at %0d ps, LOCK rose at %0d ps", $time,
             start, start + centre - RUNT_PS / 2, lock_rise_ps);
    wait_until(start + centre + RUNT_PS / 2);
    xing_clk_p = 0;
  endtask

  // INPUT DELAY SETTINGS
  // The I/O budget rates every source lane and RGMII receive input at the SCLK_CENTERED delay.
`ifndef TB_NETLIST
`ifndef TB_NO_PLL_FORCE
  for (genvar lane = 0; lane < 22; lane++) begin : lane_delay_check
    initial #1
      if (dut.lanes[lane].input_delay.taps !== 8'd39) begin
        $display("FAIL: source lane %0d input delay is %0d taps, not the SCLK_CENTERED 39", lane,
                 dut.lanes[lane].input_delay.taps);
        $fatal(1);
      end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : rgmii_delay_check
    initial #1
      if (dut.ethernet.pause.data_lanes[lane].input_delay.taps !== 8'd39) begin
        $display("FAIL: rgmii_rxd[%0d] input delay is %0d taps, not the SCLK_CENTERED 39", lane,
                 dut.ethernet.pause.data_lanes[lane].input_delay.taps);
        $fatal(1);
      end
  end

  initial #1
    if (dut.ethernet.pause.control_delay.taps !== 8'd39) begin
      $display("FAIL: rgmii_rx_ctl input delay is %0d taps, not the SCLK_CENTERED 39",
               dut.ethernet.pause.control_delay.taps);
      $fatal(1);
    end
`endif
`endif

  // OTHER CLOCKS
  initial begin : other_clocks
    integer state;
    longint start;
    wait (setup_done === 1'b1);
    state = seed;
    start = $unsigned($random(state)) % 30303;
    fork
      begin
        bus_clk = 0;
        #(start);
        forever begin
          bus_clk = 1;
          #15151;
          bus_clk = 0;
          #15152;
        end
      end
      begin
        osc_25m = 0;
        #(start % 40000);
        forever #20000 osc_25m = ~osc_25m;
      end
    join
  end

  // FOUR-STATE CHECK
  reg bus_armed;
  initial begin
    bus_armed = 0;
    unknown_events = 0;
    wait (host.bus_ready === 1'b1);
    bus_armed = 1;
  end

  task automatic check_unknown();
    if (bus_armed && ^{bus_rdy, bus_err} === 1'bx)
      note_unknown("bus_rdy/bus_err", {bus_rdy, bus_err});
    if (host.unit_ready && ^throttle_out === 1'bx)
      note_unknown("throttle_out", throttle_out);
    if (host.unit_ready && ^{dec_clk_p, dec_lane_p} === 1'bx)
      note_unknown("dec_clk_p/dec_lane_p", {dec_clk_p, dec_lane_p});
  endtask

  task automatic note_unknown(input string name, input logic [2:0] value);
    unknown_events = unknown_events + 1;
    if (unknown_events <= 10)
      $display("[%0t] unknown level on %s: %b", $time, name, value);
  endtask

  always @(bus_rdy or bus_err or throttle_out or dec_clk_p or dec_lane_p)
    #1 check_unknown();

  always @(negedge bus_clk)
    check_unknown();

  // END OF TEST
  task automatic finish_test(input string reason);
    integer total_passed;
    integer total_failed;
    integer late_frames;
    if (finishing)
      return;
    finishing = 1;
    late_frames = calo.late_frames + muon0.late_frames + muon1.late_frames + muon2.late_frames +
                  muon3.late_frames + pileup.late_frames;
    $display("");
    $display("---- end of test: %s at %0t ps ----", reason, $time);
    $display("case                      %s", case_dir);
    $display("K0                        %0d", k0);
    $display("stimulus crossings sent   %0d of %0d", stimulus_records, crossings);
    receiver.report();
    $display("bus operations            %0d (%0d not executed)", host.operations, host.skipped);
    $display("  started after their crossing %0d, latest by %0d ps", host.late_starts, host.latest_start_ps);
    $display("  bus errors unexpected   %0d", host.errors_unexpected);
    $display("  bus timeouts            %0d", host.timeouts);
    $display("  protocol errors         %0d", host.protocol_errors);
    $display("unknown levels on outputs %0d", unknown_events);
    $display("source frames fed late    %0d", late_frames);
    sdram.report();
    report_runts();
    report_pin_stops();
    report_releases();
    report_tick_copies();
    report_kept_reset();
    phy.finish_frames();
    phy.report();

    if (receiver.words_compared == 0)
      fail("no decision words compared");
    else
      passed = passed + 1;
    if (unknown_events > 0)
      fail("unknown levels on control outputs");
    else
      passed = passed + 1;
    if (!host.done)
      fail("bus operations still pending at end of test");
    if (host.skipped > 0 && crossings == setup_crossings)
      fail("bus operations scheduled after the last crossing");
    if (!receiver.done)
      fail("expected.txt not fully checked");
    if (stimulus_records == crossings && late_frames > 0)
      fail("source frames not fed before they were due");

    if (readout_check && phy.frames_matched == 0)
      fail("no event frame compared");
    total_passed = passed + host.passed + receiver.passed + sdram.passed + phy.passed;
    total_failed = failed + host.failed + receiver.failed + sdram.failed + phy.failed;
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed > 0)
      $fatal(1);
    $finish;
  endtask

  // MAIN
  initial begin : main
    bit ok;
    longint end_time;
    integer s;

    passed = 0;
    failed = 0;
    malformed = 0;
    report_budget = 20;
    setup_done = 0;
    finishing = 0;
    crossings = 0;
    setup_crossings = 0;
    seed = 1;
    bcr_preset = 0;
    compare_from = 0;
    readout_check = 0;
    drain_us = DRAIN_US_DEFAULT;
    for (s = 0; s < 6; s = s + 1) begin
      phase_ps[s] = 0;
      drift_ppm[s] = 0;
    end

    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("no +case=DIRECTORY given");
      finish_test("no case");
    end
    // The models clear their own state in initial blocks at time 0, so the setup that
    // configures them waits until those have run.
    #1;
    read_setup(ok);
    if (!ok)
      finish_test("unusable setup.txt");
    passed = passed + 1;
    if ($value$plusargs("seed=%d", s))
      seed = s;
    crossings = setup_crossings;
    if ($value$plusargs("max_crossings=%d", max_crossings) && max_crossings < crossings)
      crossings = max_crossings;
    $display("case %s: %0d crossings (%0d run), seed %0d, bcr_preset %0d, compared from %0d", case_dir,
             setup_crossings, crossings, seed, bcr_preset, compare_from);
    for (s = 0; s < 6; s = s + 1)
      if (phase_ps[s] != 0 || drift_ppm[s] != 0)
        $display("source %0d: phase %0d ps, drift %0d ppm", s, phase_ps[s], drift_ppm[s]);
    if (readout_check) begin
      phy.load_frames({case_dir, "/frames.txt"}, ok);
      if (!ok)
        finish_test("unusable frames.txt");
    end
    setup_done = 1;

    wait (k0_valid === 1'b1);
    end_time = crossing_time(k0 + crossings + 7) + END_MARGIN_PS;
    wait_until(end_time);
    while (!(receiver.done && host.done) && now_ps() < end_time + BUS_GRACE_PS)
      #(CROSSING_PS);
    // Frames still in the buffers drain for a bounded time after the stimulus
    end_time = now_ps() + drain_us * 1000000;
    while (readout_check && !phy.frames_complete() && now_ps() < end_time)
      #(CROSSING_PS);
    finish_test("stimulus complete");
  end

  // A malformed case file ends the run once the first records of every file have been read.
  initial begin : malformed_files
    wait (k0_valid === 1'b1);
    while (malformed + host.malformed + receiver.malformed == 0)
      #(CROSSING_PS);
    wait_until(crossing_time(k0 + 2 * FEED_LEAD));
    wait_until(now_ps() + FEED_LEAD * CROSSING_PS);
    finish_test("malformed case files");
  end

  initial begin : watchdog
    longint limit;
    if ($value$plusargs("timeout_us=%d", timeout_us)) begin
      limit = timeout_us;
      wait_until(limit * 1000000);
      fail($sformatf("simulation time limit of %0d us reached", timeout_us));
      finish_test("timeout");
    end
  end
endmodule
