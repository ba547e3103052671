// Loopback stand-in for l0du_top that plays a case back to the testbench, to test the testbench itself.
`timescale 1ps/1ps
module l0du_top #(
    parameter PLL_RESET_CYCLES  = 25000,
    parameter PHY_RESET_CYCLES  = 250000,
    parameter SDRAM_INIT_CYCLES = 24000
) (
    // CROSSING CLOCK AND DECISION OUTPUT (bank 7)
    input  wire        xing_clk_p,
    output wire        dec_clk_p,
    output wire [1:0]  dec_lane_p,

    // CALORIMETER AND MUON QUADRANT 0 (bank 6)
    input  wire        calo_clk_p,
    input  wire [7:0]  calo_lane_p,
    input  wire        muon0_clk_p,
    input  wire [2:0]  muon0_lane_p,

    // MUON QUADRANT 1 AND PILE-UP (bank 2)
    input  wire        muon1_clk_p,
    input  wire [2:0]  muon1_lane_p,
    input  wire        pileup_clk_p,
    input  wire [1:0]  pileup_lane_p,

    // MUON QUADRANTS 2 AND 3 (bank 3)
    input  wire        muon2_clk_p,
    input  wire [2:0]  muon2_lane_p,
    input  wire        muon3_clk_p,
    input  wire [2:0]  muon3_lane_p,

    // LOCAL OSCILLATOR AND TIMING LINES (banks 0 and 1)
    input  wire        osc_25m,
    input  wire        bcr_in,
    input  wire        accept_in,
    output wire        throttle_out,

    // SDRAM (banks 0 and 1)
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    // RGMII PHY (banks 0 and 1)
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    // REGISTER BUS (bank 4)
    input  wire        bus_clk,
    input  wire        bus_reset_n,
    input  wire        bus_cs_n,
    input  wire        bus_ale,
    input  wire        bus_we_n,
    inout  wire [15:0] bus_ad,
    output wire        bus_rdy,
    output wire        bus_err
);
  `include "tb_grid.svh"

  localparam integer MAX_OPS = 4096;
  localparam integer MAX_WORDS = 65536;
  localparam longint LOCK_PS = 5000000;
  localparam [15:0] STATUS_READY = 16'h3f03;

  localparam [2:0] OP_WRITE = 3'd0;
  localparam [2:0] OP_WRITE_ERROR = 3'd1;
  localparam [2:0] OP_READ = 3'd2;
  localparam [2:0] OP_READ_ERROR = 3'd3;
  localparam [2:0] OP_POLL = 3'd4;

  assign throttle_out = 1'b0;
  assign sdram_clk = 1'b0;
  assign sdram_cke = 1'b0;
  assign sdram_cs_n = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n = 1'b1;
  assign sdram_ba = 2'b00;
  assign sdram_a = 13'd0;
  assign sdram_dqm = 4'hf;
  assign sdram_dq = 32'hzzzzzzzz;
  assign rgmii_txc = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd = 4'h0;
  assign phy_mdc = 1'b0;
  assign phy_mdio = 1'bz;
  assign phy_reset_n = 1'b0;

  // CASE FILES
  string case_dir;
  longint phase_ps [0:5];
  longint drift_ppm [0:5];
  integer failures;
  reg loaded;

  task automatic loopback_fail(input string message);
    failures = failures + 1;
    if (failures <= 10)
      $display("[%0t] loopback: FAIL %s", $time, message);
  endtask

  initial begin : setup
    integer fd;
    integer s;
    longint value;
    string line;
    string key;
    loaded = 0;
    failures = 0;
    for (s = 0; s < 6; s = s + 1) begin
      phase_ps[s] = 0;
      drift_ppm[s] = 0;
    end
    if (!$value$plusargs("loopback_case=%s", case_dir))
      void'($value$plusargs("case=%s", case_dir));
    fd = $fopen({case_dir, "/setup.txt"}, "r");
    if (fd == 0) begin
      loopback_fail({"cannot open ", case_dir, "/setup.txt"});
    end else begin
      while ($fgets(line, fd) > 0)
        if ($sscanf(line, "%s %d %d", key, s, value) == 3 && s >= 0 && s < 6) begin
          if (key == "phase")
            phase_ps[s] = value;
          else if (key == "drift")
            drift_ppm[s] = value;
        end
      $fclose(fd);
    end
    loaded = 1;
  end

  // BUS ANSWERS
  reg [2:0] op_kind [0:MAX_OPS-1];
  reg [15:0] op_address [0:MAX_OPS-1];
  reg [15:0] op_data [0:MAX_OPS-1];
  integer op_count;
  integer op_next;
  integer transfers;

  initial begin : bus_lines
    integer fd;
    longint k;
    string line;
    string kind;
    reg [15:0] address;
    reg [15:0] data;
    op_count = 0;
    op_next = 0;
    transfers = 0;
    wait (loaded === 1'b1);
    fd = $fopen({case_dir, "/bus.txt"}, "r");
    if (fd == 0) begin
      loopback_fail({"cannot open ", case_dir, "/bus.txt"});
    end else begin
      while ($fgets(line, fd) > 0 && op_count < MAX_OPS)
        if ($sscanf(line, "%d %s", k, kind) == 2 && kind != "CLOCK_STOP" && kind != "SOURCE_CLOCK_STOP") begin
          op_kind[op_count] = OP_POLL;
          op_address[op_count] = 16'h0003;
          op_data[op_count] = 16'h0000;
          if (kind == "W" || kind == "WE") begin
            void'($sscanf(line, "%d %s %h %h", k, kind, address, data));
            op_kind[op_count] = kind == "W" ? OP_WRITE : OP_WRITE_ERROR;
            op_address[op_count] = address;
            op_data[op_count] = data;
          end else if (kind == "R" || kind == "RE") begin
            void'($sscanf(line, "%d %s %h %h", k, kind, address, data));
            op_kind[op_count] = kind == "R" ? OP_READ : OP_READ_ERROR;
            op_address[op_count] = address;
            op_data[op_count] = data;
          end else if (kind == "CORE_RESET") begin
            op_kind[op_count] = OP_WRITE;
            op_address[op_count] = 16'h0002;
            op_data[op_count] = 16'h0001;
          end
          op_count = op_count + 1;
        end
      $fclose(fd);
    end
  end

  reg rdy;
  reg err;
  reg drive;
  reg [15:0] dout;
  reg active;
  reg [15:0] address_latch;
  integer wait_cycles;
  assign bus_rdy = rdy;
  assign bus_err = err;
  assign bus_ad = drive ? dout : 16'hzzzz;

  initial begin
    rdy = 0;
    err = 0;
    drive = 0;
    dout = 0;
    active = 0;
    address_latch = 0;
    wait_cycles = 0;
  end

  function automatic [15:0] status_word();
    status_word = $time >= LOCK_PS ? STATUS_READY : 16'h0000;
  endfunction

  // Transfers follow bus.txt in order, apart from the STATUS polls of the lock wait before K0
  task automatic answer(input bit write, input [15:0] address, input [15:0] data, output reg error,
                        output reg [15:0] reply);
    reg match;
    transfers = transfers + 1;
    error = 0;
    reply = 16'hdead;
    match = 0;
    if (!tb_l0du.k0_valid && !write && address == 16'h0003) begin
      reply = status_word();
      match = 1;
    end else if (op_next < op_count) begin
      case (op_kind[op_next])
        OP_WRITE, OP_WRITE_ERROR: begin
          match = write && address == op_address[op_next] && data == op_data[op_next];
          error = op_kind[op_next] == OP_WRITE_ERROR;
          op_next = op_next + 1;
        end
        OP_READ: begin
          match = !write && address == op_address[op_next];
          reply = op_data[op_next];
          op_next = op_next + 1;
        end
        OP_READ_ERROR: begin
          match = !write && address == op_address[op_next];
          error = 1;
          op_next = op_next + 1;
        end
        default: begin
          match = !write && address == 16'h0003;
          reply = status_word();
          if (reply == STATUS_READY)
            op_next = op_next + 1;
        end
      endcase
    end
    if (!match) begin
      error = 1;
      reply = 16'hdead;
      loopback_fail($sformatf("bus %0s %h=%h does not follow bus.txt line %0d", write ? "write" : "read",
                              address, data, op_next));
    end
  endtask

  always @(posedge bus_clk) begin : responder
    reg error;
    reg [15:0] reply;
    rdy <= 0;
    err <= 0;
    drive <= 0;
    if (!bus_cs_n && bus_ale) begin
      address_latch <= bus_ad;
      active <= 1;
      wait_cycles <= 1;
    end else if (active && !bus_cs_n) begin
      if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end else begin
        answer(!bus_we_n, address_latch, bus_ad, error, reply);
        active <= 0;
        rdy <= 1;
        err <= error;
        dout <= reply;
        drive <= bus_we_n;
      end
    end
  end

  // DECISION WORDS
  reg [15:0] words [0:MAX_WORDS-1];
  reg have [0:MAX_WORDS-1];
  integer replayed;
  reg dclk;
  reg [1:0] dlane;
  assign dec_clk_p = dclk;
  assign dec_lane_p = dlane;

  function automatic [7:0] crc8(input [15:0] w);
    integer b;
    reg feedback;
    crc8 = 8'hff;
    for (b = 15; b >= 0; b = b - 1) begin
      feedback = crc8[7] ^ w[b];
      crc8 = {crc8[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
  endfunction

  initial begin : replay
    integer fd;
    integer i;
    integer flag;
    longint k;
    longint m;
    longint kk;
    longint base;
    integer shift_ps;
    string line;
    reg [15:0] word;
    reg [31:0] fired;
    reg [31:0] passed;
    reg [7:0] crc;
    dclk = 0;
    dlane = 0;
    replayed = 0;
    for (i = 0; i < MAX_WORDS; i = i + 1)
      have[i] = 0;
    if (!$value$plusargs("loopback_shift_ps=%d", shift_ps))
      shift_ps = 0;
    wait (loaded === 1'b1);
    fd = $fopen({case_dir, "/expected.txt"}, "r");
    if (fd == 0) begin
      loopback_fail({"cannot open ", case_dir, "/expected.txt"});
    end else begin
      while ($fgets(line, fd) > 0)
        if ($sscanf(line, "%d %d %h %h %h", k, flag, word, fired, passed) == 5) begin
          if (k >= 0 && k < MAX_WORDS) begin
            words[k] = word;
            have[k] = 1;
          end else begin
            loopback_fail($sformatf("expected.txt crossing %0d out of range", k));
          end
        end
      $fclose(fd);
    end

    for (m = 1; ; m = m + 1) begin
      kk = tb_l0du.k0_valid ? m - tb_l0du.k0 - 7 : -1;
      word = (kk >= 0 && kk < MAX_WORDS && have[kk]) ? words[kk] : 16'h0000;
      if (kk >= 0 && kk < MAX_WORDS && have[kk])
        replayed = replayed + 1;
      crc = crc8(word);
      base = crossing_time(m) + OUTPUT_LAG_PS + shift_ps;
      for (i = 0; i < 12; i = i + 1) begin
        wait_until(base + (i * CROSSING_PS) / 12);
        dclk = (i % 2 == 0);
        dlane[0] = word[11 - i];
        dlane[1] = i < 8 ? crc[7 - i] : word[23 - i];
      end
    end
  end

  // TIMING LINES
  integer timing_checked;
  initial begin : timing_lines
    integer fd;
    integer bcr;
    integer accept;
    longint k;
    longint expected_k;
    string line;
    timing_checked = 0;
    wait (loaded === 1'b1);
    wait (tb_l0du.k0_valid === 1'b1);
    fd = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      loopback_fail({"cannot open ", case_dir, "/stimulus.txt"});
    end else begin
      expected_k = 0;
      while (expected_k < tb_l0du.crossings && $fgets(line, fd) > 0)
        if ($sscanf(line, "%d %d %d", k, bcr, accept) == 3) begin
          wait_until(crossing_time(tb_l0du.k0 + k) + CROSSING_PS / 2);
          if (k != expected_k || bcr_in !== bcr[0] || accept_in !== accept[0])
            loopback_fail($sformatf("timing lines at k=%0d: bcr_in %b accept_in %b, stimulus %0d %0d",
                                    k, bcr_in, accept_in, bcr, accept));
          timing_checked = timing_checked + 1;
          expected_k = expected_k + 1;
        end
      $fclose(fd);
    end
  end

  // CROSSING CLOCK
  integer edges_missing;
  longint last_edge;
  initial begin
    edges_missing = 0;
    last_edge = -1;
  end

  always @(posedge xing_clk_p) begin : crossing_edges
    longint n;
    n = crossing_at($time);
    if ($time != crossing_time(n))
      loopback_fail($sformatf("crossing clock rose off the grid at %0d ps", $time));
    if (last_edge >= 0)
      edges_missing = edges_missing + n - last_edge - 1;
    last_edge = n;
  end

  // SOURCE LANES
  loopback_lanes #(.INDEX(0), .LANES(8)) calo_lanes (.lane_p(calo_lane_p));
  loopback_lanes #(.INDEX(1), .LANES(3)) muon0_lanes (.lane_p(muon0_lane_p));
  loopback_lanes #(.INDEX(2), .LANES(3)) muon1_lanes (.lane_p(muon1_lane_p));
  loopback_lanes #(.INDEX(3), .LANES(3)) muon2_lanes (.lane_p(muon2_lane_p));
  loopback_lanes #(.INDEX(4), .LANES(3)) muon3_lanes (.lane_p(muon3_lane_p));
  loopback_lanes #(.INDEX(5), .LANES(2)) pileup_lanes (.lane_p(pileup_lane_p));

  // SUMMARY
  final begin : summary
    integer frames_checked;
    frames_checked = calo_lanes.checked + muon0_lanes.checked + muon1_lanes.checked + muon2_lanes.checked +
                     muon3_lanes.checked + pileup_lanes.checked;
    failures = failures + calo_lanes.mismatches + muon0_lanes.mismatches + muon1_lanes.mismatches +
               muon2_lanes.mismatches + muon3_lanes.mismatches + pileup_lanes.mismatches;
    $display("loopback: bus lines answered %0d of %0d in %0d transfers, words replayed %0d,", op_next, op_count,
             transfers, replayed);
    $display("loopback: timing crossings checked %0d, source frames checked %0d, crossing-clock edges missing %0d,",
             timing_checked, frames_checked, edges_missing);
    $display("loopback: failures %0d", failures);
    if (failures == 0 && op_count > 0 && op_next == op_count && replayed > 0 && timing_checked > 0 &&
        frames_checked > 0)
      $display("loopback: PASS");
    else
      $display("loopback: FAIL");
  end
endmodule

// Samples one source's lanes in the middle of every bit of every stimulus frame.
module loopback_lanes #(
  parameter integer INDEX = 0,
  parameter integer LANES = 8
) (
  input wire [LANES-1:0] lane_p
);
  `include "tb_grid.svh"

  localparam integer FRAME_BITS = 12 * LANES;

  integer checked;
  integer mismatches;

  initial begin : lanes
    integer fd;
    integer bcr;
    integer accept;
    integer b;
    integer lane;
    longint k;
    longint first;
    bit held;
    string line;
    reg [95:0] frame [0:5];
    reg [FRAME_BITS-1:0] seen;
    checked = 0;
    mismatches = 0;
    wait (tb_l0du.dut.loaded === 1'b1);
    wait (tb_l0du.k0_valid === 1'b1);
    fd = $fopen({tb_l0du.dut.case_dir, "/stimulus.txt"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0)
        if ($sscanf(line, "%d %d %d %h %h %h %h %h %h", k, bcr, accept, frame[0], frame[1], frame[2], frame[3],
                    frame[4], frame[5]) == 9 && k < tb_l0du.crossings) begin
          first = crossing_time(tb_l0du.k0 + k) - FRAME_LEAD_PS + tb_l0du.dut.phase_ps[INDEX] +
                  (k * CROSSING_PS * tb_l0du.dut.drift_ppm[INDEX]) / 1000000;
          for (b = 0; b < 12; b = b + 1) begin
            wait_until(first + (b * CROSSING_PS) / 12 + CROSSING_PS / 24);
            for (lane = 0; lane < LANES; lane = lane + 1)
              seen[12 * lane + 11 - b] = lane_p[lane];
          end
          held = first + CROSSING_PS > tb_l0du.host.source_stop_from[64 * INDEX +: 64] &&
                 first < tb_l0du.host.source_stop_until[64 * INDEX +: 64];
          if (!held && seen !== frame[INDEX][FRAME_BITS-1:0]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 5)
              $display("[%0t] loopback: FAIL source %0d frame k=%0d: lanes carried %h, stimulus %h", $time, INDEX,
                       k, seen, frame[INDEX][FRAME_BITS-1:0]);
          end else if (!held) begin
            checked = checked + 1;
          end
        end
      $fclose(fd);
    end
  end
endmodule
