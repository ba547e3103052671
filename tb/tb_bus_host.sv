`timescale 1ps/1ps

module tb_bus_host (
  input  wire        bus_clk,
  output reg         bus_reset_n,
  output reg         bus_cs_n,
  output reg         bus_ale,
  output reg         bus_we_n,
  inout  wire [15:0] bus_ad,
  input  wire        bus_rdy,
  input  wire        bus_err,
  input  wire        start,
  input  wire [31:0] crossings
);
  `include "tb_grid.svh"
  `include "tb_parse.svh"

  localparam longint DRIVE_PS = 2000;
  localparam integer MAX_CYCLES = 64;
  localparam longint POLL_PS = 1000000;
  localparam integer K0_MIN = 40;
  localparam integer K0_MARGIN = 16;

  localparam [15:0] ADDR_CONTROL = 16'h0002;
  localparam [15:0] ADDR_STATUS = 16'h0003;
  localparam [15:0] ADDR_COMMIT = 16'h0004;

  reg [15:0] ad_out;
  reg ad_drive;
  assign bus_ad = ad_drive ? ad_out : 16'hzzzz;

  // RESULTS
  integer passed;
  integer failed;
  integer operations;
  integer skipped;
  integer late_starts;
  integer malformed;
  longint latest_start_ps;
  integer errors_unexpected;
  integer timeouts;
  integer protocol_errors;
  integer report_budget;
  integer lock_timeout_us;
  integer k0_min;

  reg k0_valid;
  longint k0;
  reg done;
  reg unit_ready;
  reg bus_ready;
  reg in_transfer;

  longint xing_stop_from;
  longint xing_stop_until;
  reg runt_at_lock;             // runt in the crossing where the crossing PLL next locks
  longint runt_at_ps;           // runt in the crossing starting at this time
  integer runts_requested;
  longint pin_stop_from;        // crossing-clock pin held low, the crossing PLL kept on its reference
  longint pin_stop_until;
  integer pin_stops_requested;
  reg [6*64-1:0] source_stop_from;
  reg [6*64-1:0] source_stop_until;
  longint last_release_ps;

  // Release of the core reset, for an access in the first cycle after it
  reg core_reset_seen;
  longint core_release_ps;

  initial begin
    core_reset_seen = 0;
    core_release_ps = 0;
  end

`ifndef TB_NO_PLL_FORCE
  always @(posedge tb_l0du.dut.reset_core)
    core_reset_seen = 1;

  always @(negedge tb_l0du.dut.reset_core)
    core_release_ps = $time;
`endif

  task automatic fail(input string message);
    failed = failed + 1;
    if (report_budget > 0) begin
      report_budget = report_budget - 1;
      $display("[%0t] FAIL bus: %s", $time, message);
    end
  endtask

  task automatic pass();
    passed = passed + 1;
  endtask

  // ONE TRANSFER
  task automatic transfer(input bit write, input logic [15:0] address, input logic [15:0] data_in,
                          output logic [15:0] data_out, output bit error, output bit timed_out);
    integer cycles;
    in_transfer = 1;
    @(posedge bus_clk);
    #(DRIVE_PS);
    bus_cs_n = 0;
    bus_ale = 1;
    bus_we_n = 1;
    ad_out = address;
    ad_drive = 1;

    @(posedge bus_clk);
    #(DRIVE_PS);
    bus_ale = 0;
    if (write) begin
      bus_we_n = 0;
      ad_out = data_in;
    end else begin
      ad_drive = 0;
    end

    error = 0;
    data_out = 16'hxxxx;
    timed_out = 1;
    cycles = 2;
    while (timed_out && cycles <= MAX_CYCLES) begin
      @(negedge bus_clk);
      if (bus_rdy === 1'b1) begin
        timed_out = 0;
        error = (bus_err !== 1'b0);
        data_out = bus_ad;
      end else begin
        cycles = cycles + 1;
      end
    end

    @(posedge bus_clk);
    #(DRIVE_PS);
    bus_cs_n = 1;
    bus_we_n = 1;
    ad_drive = 0;
    @(negedge bus_clk);
    if (!timed_out && bus_rdy !== 1'b0) begin
      protocol_errors = protocol_errors + 1;
      fail($sformatf("bus_rdy held longer than one cycle at %h", address));
    end
    in_transfer = 0;
    if (timed_out)
      timeouts = timeouts + 1;
  endtask

  always @(negedge bus_clk)
    if (bus_ready && !in_transfer && bus_rdy === 1'b1) begin
      protocol_errors = protocol_errors + 1;
      fail("bus_rdy asserted outside a transfer");
    end

  // STATUS POLL
  task automatic read_status(output logic [15:0] status, output bit ok);
    bit error;
    bit timed_out;
    transfer(0, ADDR_STATUS, 16'h0000, status, error, timed_out);
    ok = !error && !timed_out && (^status !== 1'bx);
    if (ok && status[1:0] == 2'b11)
      unit_ready = 1;
  endtask

  task automatic wait_unit_ready();
    logic [15:0] status;
    bit ok;
    longint deadline;
    bit settled;
    deadline = lock_timeout_us;
    deadline = now_ps() + deadline * 1000000;
    ok = 0;
    settled = 0;
    // The reload after the release holds COMMIT.pending, so K0 waits for it as well
    while (!settled && now_ps() < deadline) begin
      read_status(status, ok);
      settled = ok && status[1:0] == 2'b11 && !status[6];
      if (!settled)
        wait_until(now_ps() + POLL_PS);
    end
    if (settled) begin
      pass();
      $display("[%0t] crossing PLL locked, core out of reset and reload applied by crossing %0d", $time,
               crossing_at(now_ps()));
    end else begin
      fail($sformatf("STATUS did not show PLL locked, core out of reset and no commit pending within %0d us",
                     lock_timeout_us));
    end
  endtask

  // WAITCORE and WAITLOCK
  task automatic poll_status(input string name, input bit lock, input logic [5:0] mask, input longint k,
                             input longint deadline);
    logic [15:0] status;
    bit ok;
    bit ready;
    integer polls;
    ready = 0;
    polls = 0;
    status = 16'hxxxx;
    while (!ready && now_ps() < deadline) begin
      read_status(status, ok);
      polls = polls + 1;
      ready = ok && status[1:0] == 2'b11;
      if (lock)
        ready = ready && !status[6] && (status[13:8] & mask) == mask;
      if (!ready)
        wait_until(now_ps() + POLL_PS);
    end
    if (ready) begin
      pass();
      $display("[%0t] %s from k=%0d done at crossing %0d after %0d polls (STATUS %h)", $time, name, k,
               crossing_at(now_ps()) - k0, polls, status);
    end else begin
      fail($sformatf("k=%0d %s still open at the end of the stimulus after %0d polls, last STATUS %h",
                     k, name, polls, status));
    end
  endtask

  // OPERATIONS
  task automatic run_operation(input longint k);
    logic [127:0] value;
    bit good;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] mask;
    logic [15:0] read_data;
    bit error;
    bit timed_out;
    longint duration;
    longint source;
    longint start;
    string kind;
    logic [127:0] setting [0:6];
    integer digits;
    integer i;
    longint apply_at;
    longint tick;
    longint low_ns;
    longint high_ns;
    longint cycle;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint answer;
    bit written;

    kind = tokens[1];
    good = 1;
    value = 0;
    address = 0;
    data = 0;
    mask = 0;
    duration = 0;
    source = 0;
    if (kind == "W" || kind == "WE" || kind == "R" || kind == "RE") begin
      good = token_count == (kind == "R" ? 5 : kind == "RE" ? 3 : 4);
      if (good) begin
        parse_field(tokens[2], 4, value, good);
        address = value[15:0];
      end
      if (good && kind != "RE") begin
        parse_field(tokens[3], 4, value, good);
        data = value[15:0];
      end
      if (good && kind == "R") begin
        parse_field(tokens[4], 4, value, good);
        mask = value[15:0];
      end
    end else if (kind == "WAITCORE" || kind == "CORE_RESET") begin
      good = token_count == 2;
    end else if (kind == "WAITLOCK") begin
      // The mask is a set of sources, so a bit above 5 could never be covered
      good = token_count == 3;
      if (good)
        parse_field(tokens[2], 4, value, good);
      good = good && value[15:6] == 0;
      mask = value[15:0];
    end else if (kind == "CLOCK_STOP" || kind == "PIN_STOP") begin
      good = token_count == 3;
      if (good)
        parse_number(tokens[2], duration, good);
    end else if (kind == "RUNT") begin
      // k RUNT lock|now
      good = token_count == 3 && (tokens[2] == "lock" || tokens[2] == "now");
    end else if (kind == "SOURCE_CLOCK_STOP") begin
      good = token_count == 4;
      if (good)
        parse_number(tokens[2], source, good);
      good = good && source < 6;
      if (good)
        parse_number(tokens[3], duration, good);
    end else if (kind == "ETHERNET") begin
      // k ETHERNET APPLY DMAC SMAC DIP SIP DPORT SPORT CONTROL WIRE, after the COMMIT write of k
      good = token_count == 11;
      if (good)
        parse_number(tokens[2], duration, good);
      for (i = 0; good && i < 7; i = i + 1) begin
        parse_hex(tokens[3 + i], setting[i], digits, good);
        good = good && digits == (i < 2 ? 12 : i < 4 ? 8 : 4);
      end
      good = good && (tokens[10] == "0" || tokens[10] == "1" || tokens[10] == "2");
    end else if (kind == "PHY_ADDRESS") begin
      good = token_count == 3;
      if (good)
        parse_number(tokens[2], source, good);
      good = good && source < 32;
    end else if (kind == "MEMORY_RESET" || kind == "TRANSMIT_RESET" || kind == "RECEIVE_CLOCK_STOP" ||
                 kind == "BUS_RESET" || kind == "PAUSE" || kind == "PAUSE_UNICAST" || kind == "PAUSE_RECEIVE_ERROR" ||
                 kind == "RESUME_WITHIN") begin
      good = token_count == 3;
      if (good)
        parse_number(tokens[2], duration, good);
    end else if (kind == "LOCK_DROP") begin
      // k LOCK_DROP memory|core OFFSET NS
      good = token_count == 5 && (tokens[2] == "memory" || tokens[2] == "core");
      if (good)
        parse_signed(tokens[3], source, good);
      good = good && source >= -3 && source <= 3;
      if (good)
        parse_number(tokens[4], duration, good);
    end else if (kind == "APPLY_DROP") begin
      // k APPLY_DROP A TICK NS
      good = token_count == 5;
      if (good)
        parse_number(tokens[2], apply_at, good);
      if (good)
        parse_signed(tokens[3], tick, good);
      good = good && tick >= -1 && tick <= 25;
      if (good)
        parse_number(tokens[4], duration, good);
    end else if (kind == "PENDING_FALL") begin
      // k PENDING_FALL LOW HIGH, in nanoseconds
      good = token_count == 4;
      if (good)
        parse_number(tokens[2], low_ns, good);
      if (good)
        parse_number(tokens[3], high_ns, good);
      good = good && low_ns <= high_ns;
    end else if (kind == "CUT_RATIO") begin
      // k CUT_RATIO N aaaa OLD NEW OUTCOME
      good = token_count == 7;
      if (good)
        parse_number(tokens[2], cycle, good);
      good = good && cycle <= MAX_CYCLES;
      if (good) begin
        parse_field(tokens[3], 4, value, good);
        address = value[15:0];
      end
      if (good) begin
        parse_hex(tokens[4], value, digits, good);
        good = good && digits == 8;
        old_value = value[31:0];
      end
      if (good) begin
        parse_hex(tokens[5], value, digits, good);
        good = good && digits == 8;
        new_value = value[31:0];
      end
      if (good)
        parse_cut_outcome(tokens[6], 1, answer, written, good);
    end else if (kind == "CUT_COMMIT") begin
      // k CUT_COMMIT N OUTCOME
      good = token_count == 4;
      if (good)
        parse_number(tokens[2], cycle, good);
      good = good && cycle <= MAX_CYCLES;
      if (good)
        parse_cut_outcome(tokens[3], 0, answer, written, good);
    end else if (kind == "RX_FRAME") begin
      good = token_count == 3;
      if (good)
        parse_field(tokens[2], 4, value, good);
      data = value[15:0];
    end else if (kind == "AFTER_RESET") begin
      // k AFTER_RESET domain R|RX aaaa dddd mmmm, k AFTER_RESET domain RE aaaa,
      // or k AFTER_RESET domain W|WE aaaa dddd
      good = (token_count == 7 && (tokens[3] == "R" || tokens[3] == "RX")) ||
             (token_count == 5 && tokens[3] == "RE") ||
             (token_count == 6 && (tokens[3] == "W" || tokens[3] == "WE"));
      good = good && (tokens[2] == "core" || tokens[2] == "bus" || tokens[2] == "memory" ||
                      tokens[2] == "transmit" || tokens[2] == "receive" || tokens[2] == "source");
      if (good) begin
        parse_field(tokens[4], 4, value, good);
        address = value[15:0];
      end
      if (good && token_count >= 6) begin
        parse_field(tokens[5], 4, value, good);
        data = value[15:0];
      end
      if (good && token_count == 7) begin
        parse_field(tokens[6], 4, value, good);
        mask = value[15:0];
      end
    end else begin
      good = 0;
    end

    if (!good) begin
      malformed = malformed + 1;
      fail($sformatf("bus.txt: cannot parse operation at k=%0d (%s)", k, kind));
      return;
    end

    // Announcements for the PHY model take no bus time and do not wait for their crossing
    if (kind == "ETHERNET") begin
      tb_l0du.phy.add_settings(crossing_time(k0 + duration), setting[0][47:0], setting[1][47:0], setting[2][31:0],
                               setting[3][31:0], setting[4][15:0], setting[5][15:0], setting[6][15:0],
                               tokens[10] == "2" ? 2'd2 : tokens[10] == "1" ? 2'd1 : 2'd0);
      pass();
      return;
    end
    if (kind == "PHY_ADDRESS") begin
      tb_l0du.phy.set_address(source[4:0]);
      pass();
      return;
    end

    // Clock stops are armed before the crossing starts, so its own edge is already held
    start = crossing_time(k0 + k);
    if (start < now_ps())
      start = now_ps();
    if (kind == "CLOCK_STOP") begin
      xing_stop_from = start;
      xing_stop_until = start + duration * 1000;
    end else if (kind == "PIN_STOP") begin
      pin_stop_from = start;
      pin_stop_until = start + duration * 1000;
      pin_stops_requested = pin_stops_requested + 1;
    end else if (kind == "RUNT" && tokens[2] == "now") begin
      runt_at_ps = start;
      runts_requested = runts_requested + 1;
    end else if (kind == "SOURCE_CLOCK_STOP") begin
      source_stop_from[64 * source +: 64] = start;
      source_stop_until[64 * source +: 64] = start + duration * 1000;
      last_release_ps = start + duration * 1000;
    end

    wait_until(crossing_time(k0 + k));
    operations = operations + 1;
    if (now_ps() - crossing_time(k0 + k) > latest_start_ps)
      latest_start_ps = now_ps() - crossing_time(k0 + k);
    if (now_ps() - crossing_time(k0 + k) >= CROSSING_PS)
      late_starts = late_starts + 1;

    if (kind == "W" || kind == "WE" || kind == "CORE_RESET") begin
      if (kind == "CORE_RESET") begin
        address = ADDR_CONTROL;
        data = 16'h0001;
      end
      transfer(1, address, data, read_data, error, timed_out);
      if (timed_out)
        fail($sformatf("k=%0d write %h: no bus_rdy within %0d cycles", k, address, MAX_CYCLES));
      else if (error && kind != "WE") begin
        errors_unexpected = errors_unexpected + 1;
        fail($sformatf("k=%0d write %h=%h: unexpected bus_err", k, address, data));
      end else if (!error && kind == "WE")
        fail($sformatf("k=%0d write %h=%h: bus_err expected, none seen", k, address, data));
      else
        pass();
    end else if (kind == "R" || kind == "RE") begin
      transfer(0, address, 16'h0000, read_data, error, timed_out);
      if (timed_out)
        fail($sformatf("k=%0d read %h: no bus_rdy within %0d cycles", k, address, MAX_CYCLES));
      else if (kind == "R" && error) begin
        errors_unexpected = errors_unexpected + 1;
        fail($sformatf("k=%0d read %h: unexpected bus_err", k, address));
      end else if (kind == "R" && (read_data & mask) !== (data & mask))
        fail($sformatf("k=%0d read %h: got %h, expected %h under mask %h", k, address, read_data, data, mask));
      else if (kind == "RE" && !error)
        fail($sformatf("k=%0d read %h: bus_err expected, none seen (data %h)", k, address, read_data));
      else if (kind == "RE" && read_data !== 16'hDEAD)
        fail($sformatf("k=%0d read %h: error read returned %h instead of dead", k, address, read_data));
      else
        pass();
      if (address == ADDR_STATUS && !error && !timed_out && read_data[1:0] === 2'b11)
        unit_ready = 1;
    end else if (kind == "WAITCORE") begin
      poll_status(kind, 0, 6'h00, k, crossing_time(k0 + crossings));
    end else if (kind == "WAITLOCK") begin
      poll_status(kind, 1, mask[5:0], k, crossing_time(k0 + crossings));
    end else if (kind == "CLOCK_STOP") begin
      // Output checks on the decision lanes pause until STATUS shows the PLL locked again
      unit_ready = 0;
      $display("[%0t] crossing clock held low for %0d ns from crossing %0d", $time, duration, k);
      pass();
    end else if (kind == "PIN_STOP") begin
`ifdef TB_NO_PLL_FORCE
      fail("pin stops need the RTL top, this build has TB_NO_PLL_FORCE");
`else
      $display("[%0t] crossing-clock pin held low for %0d ns from crossing %0d, the crossing PLL kept on its reference",
               $time, duration, k);
      pass();
`endif
    end else if (kind == "SOURCE_CLOCK_STOP") begin
      $display("[%0t] source %0d held low for %0d ns from crossing %0d", $time, source, duration, k);
      pass();
    end else if (kind == "RUNT") begin
      if (tokens[2] == "lock") begin
        runt_at_lock = 1;
        runts_requested = runts_requested + 1;
        $display("[%0t] runt armed for the next lock of the crossing PLL", $time);
      end
      pass();
    end else if (kind == "PAUSE") begin
      $display("[%0t] PAUSE frame of %0d quanta queued at crossing %0d", $time, duration, k);
      tb_l0du.phy.send_pause(duration);
      pass();
    end else if (kind == "PAUSE_UNICAST") begin
      $display("[%0t] PAUSE frame of %0d quanta to ETH_SOURCE_MAC queued at crossing %0d", $time, duration, k);
      tb_l0du.phy.send_pause_unicast(duration);
      pass();
    end else if (kind == "PAUSE_RECEIVE_ERROR") begin
      $display("[%0t] PAUSE frame of %0d quanta with a receive error queued at crossing %0d", $time, duration, k);
      tb_l0du.phy.send_pause_receive_error(duration);
      pass();
    end else if (kind == "RESUME_WITHIN") begin
      tb_l0du.phy.expect_resume(duration * 1000);
      pass();
    end else if (kind == "RX_FRAME") begin
      $display("[%0t] frame of EtherType %h queued at crossing %0d", $time, data, k);
      tb_l0du.phy.send_other(data);
      pass();
    end else if (kind == "RECEIVE_CLOCK_STOP") begin
      $display("[%0t] rgmii_rxc stopped for %0d ns from crossing %0d", $time, duration, k);
      tb_l0du.phy.stop_receive_clock(duration * 1000);
      last_release_ps = now_ps() + duration * 1000;
      pass();
    end else if (kind == "BUS_RESET") begin
      @(posedge bus_clk);
      #(DRIVE_PS);
      bus_reset_n = 0;
      $display("[%0t] bus_reset_n low for %0d ns from crossing %0d", $time, duration, k);
      wait_until(now_ps() + duration * 1000);
      @(posedge bus_clk);
      #(DRIVE_PS);
      bus_reset_n = 1;
      last_release_ps = now_ps();
      pass();
    end else if (kind == "MEMORY_RESET" || kind == "TRANSMIT_RESET") begin
      pll_reset(kind == "MEMORY_RESET", duration);
      last_release_ps = now_ps();
    end else if (kind == "APPLY_DROP") begin
      apply_drop(k, apply_at, tick, duration);
    end else if (kind == "PENDING_FALL") begin
      pending_fall(k, low_ns, high_ns);
    end else if (kind == "CUT_RATIO") begin
      cut_ratio(k, cycle, address, old_value, new_value, answer, written);
    end else if (kind == "CUT_COMMIT") begin
      cut_commit(k, cycle, answer);
    end else if (kind == "LOCK_DROP") begin
      if (tokens[2] == "core")
        unit_ready = 0;
      lock_drop(k, tokens[2] == "memory", source, duration);
      last_release_ps = now_ps();
    end else begin
      after_reset(k, tokens[2], token_count == 7 || tokens[3] == "W", tokens[3] == "RX",
                  tokens[3] == "W" || tokens[3] == "WE", address, data, mask);
    end
  endtask

  // DOMAIN RESETS
  // The memory and transmit domains are reset by forcing the LOCK of their PLL low. The
  // netlist and the loopback top have no such instances, so those builds define TB_NO_PLL_FORCE.

  task automatic pll_reset(input bit memory, input longint duration);
`ifdef TB_NO_PLL_FORCE
    fail("PLL resets need the RTL top, this build has TB_NO_PLL_FORCE");
`else
    $display("[%0t] %s PLL unlocked for %0d ns", $time, memory ? "memory" : "transmit", duration);
    if (memory)
      force tb_l0du.dut.oscillator.memory_pll.LOCK = 1'b0;
    else begin
      tb_l0du.phy.note_transmit_reset(duration * 1000);
      force tb_l0du.dut.oscillator.transmit_pll.LOCK = 1'b0;
    end
    wait_until(now_ps() + duration * 1000);
    // A released variable keeps the forced value until its next assignment, so LOCK is given
    // back the model's own lock state
    if (memory) begin
      release tb_l0du.dut.oscillator.memory_pll.LOCK;
      tb_l0du.dut.oscillator.memory_pll.LOCK = tb_l0du.dut.oscillator.memory_pll.locked;
    end else begin
      release tb_l0du.dut.oscillator.transmit_pll.LOCK;
      tb_l0du.dut.oscillator.transmit_pll.LOCK = tb_l0du.dut.oscillator.transmit_pll.locked;
    end
    pass();
`endif
  endtask

  // LOCK DROPS ALIGNED TO A DERANDOMIZER POINTER STEP
  // Edges of the memory and core clocks are counted, and each step of the derandomizer read
  // pointer (memory side) and write pointer (core side) is noted with the edge that made it.
  // A drop forces LOCK low just after edge E - 2, so the two-flop run enable falls at edge E,
  // which is the last edge on which the domain runs. E is the next step, predicted from three
  // evenly spaced ones, plus the offset, so offset 0 puts the step and the fall on one edge.
  longint memory_edges;
  longint core_edges;
  longint memory_steps [0:2];
  longint core_steps [0:2];
  longint memory_run_fell;
  longint core_run_fell;
  integer drops_aligned;

  initial begin : step_start
    integer i;
    memory_edges = 0;
    core_edges = 0;
    for (i = 0; i < 3; i = i + 1) begin
      memory_steps[i] = -1000 * (i + 1);
      core_steps[i] = -1000 * (i + 1);
    end
    memory_run_fell = -1;
    core_run_fell = -1;
    drops_aligned = 0;
  end

`ifndef TB_NO_PLL_FORCE
  always @(posedge tb_l0du.dut.clk_mem)
    memory_edges = memory_edges + 1;

  always @(posedge tb_l0du.dut.clk_core)
    core_edges = core_edges + 1;

  always @(tb_l0du.dut.core.derandomizer.read_frame) begin
    memory_steps[2] = memory_steps[1];
    memory_steps[1] = memory_steps[0];
    memory_steps[0] = memory_edges;
  end

  always @(tb_l0du.dut.core.derandomizer.write_frame) begin
    core_steps[2] = core_steps[1];
    core_steps[1] = core_steps[0];
    core_steps[0] = core_edges;
  end

  always @(negedge tb_l0du.dut.mem_run)
    memory_run_fell = memory_edges;

  always @(negedge tb_l0du.dut.core.core_run)
    core_run_fell = core_edges;
`endif

  task automatic lock_drop(input longint k, input bit memory, input longint offset, input longint duration);
`ifdef TB_NO_PLL_FORCE
    fail("lock drops need the RTL top, this build has TB_NO_PLL_FORCE");
`else
    longint deadline;
    longint period;
    longint predicted;
    longint target;
    longint last_step;
    longint fell;
    longint forced_ps;
    string name;
    string outcome;
    bit even;
    name = memory ? "memory" : "core";
    deadline = now_ps() + 200 * CROSSING_PS;
    even = 0;
    period = 0;
    while (!even && now_ps() < deadline) begin
      fork
        if (memory)
          @(tb_l0du.dut.core.derandomizer.read_frame);
        else
          @(tb_l0du.dut.core.derandomizer.write_frame);
        #(deadline - now_ps());
      join_any
      disable fork;
      // Let the step's own record settle first, since it wakes on the same change
      #1;
      if (memory) begin
        period = memory_steps[0] - memory_steps[1];
        even = period > 0 && memory_steps[1] - memory_steps[2] == period;
      end else begin
        period = core_steps[0] - core_steps[1];
        even = period > 0 && core_steps[1] - core_steps[2] == period;
      end
    end
    if (!even) begin
      fail($sformatf("k=%0d %s lock drop: no three evenly spaced pointer steps to align with", k, name));
      return;
    end

    // Two periods ahead leaves room for an offset of -3 on the core's 3-tick period
    last_step = memory ? memory_steps[0] : core_steps[0];
    predicted = last_step + 2 * period;
    target = predicted + offset;
    if (memory)
      while (memory_edges < target - 2) begin
        @(posedge tb_l0du.dut.clk_mem);
        #1;
      end
    else
      while (core_edges < target - 2) begin
        @(posedge tb_l0du.dut.clk_core);
        #1;
      end
    forced_ps = now_ps();
    if (memory)
      force tb_l0du.dut.oscillator.memory_pll.LOCK = 1'b0;
    else
      force tb_l0du.dut.crossing.pll.LOCK = 1'b0;
    $display("[%0t] %s PLL lock dropped for %0d ns, aimed %0d edges from the pointer step at edge %0d", $time,
             name, duration, offset, predicted);
    wait_until(now_ps() + duration * 1000);
    if (memory) begin
      release tb_l0du.dut.oscillator.memory_pll.LOCK;
      tb_l0du.dut.oscillator.memory_pll.LOCK = tb_l0du.dut.oscillator.memory_pll.locked;
    end else begin
      release tb_l0du.dut.crossing.pll.LOCK;
      tb_l0du.dut.crossing.pll.LOCK = tb_l0du.dut.crossing.pll.locked;
    end

    // The run enable must have fallen on the target edge, and the pointer must have stepped
    // at the predicted edge if that edge still ran, which it does at offset 0, and not if the
    // domain stopped before it.
    fell = memory ? memory_run_fell : core_run_fell;
    last_step = memory ? memory_steps[0] : core_steps[0];
    if (fell != target) begin
      fail($sformatf("k=%0d %s lock drop: run enable fell at edge %0d, %0d from the predicted step, %0d aimed", k,
                     name, fell, fell - predicted, offset));
      return;
    end
    if (offset >= 0 && last_step != predicted) begin
      fail($sformatf("k=%0d %s lock drop: last pointer step at edge %0d, predicted at %0d", k, name, last_step,
                     predicted));
      return;
    end
    if (last_step > predicted || (offset < 0 && last_step == predicted)) begin
      fail($sformatf("k=%0d %s lock drop: pointer stepped at edge %0d after the run enable fell at %0d", k, name,
                     last_step, fell));
      return;
    end
    drops_aligned = drops_aligned + 1;
    if (last_step == predicted)
      outcome = "taken";
    else
      outcome = "held";
    $display("[%0t] %s run enable fell at edge %0d, %0d from the pointer step at %0d, step %s", $time, name, fell,
             fell - predicted, predicted, outcome);

    // What the part held when its clock enable fell is what the memory reset may lose
    if (memory) begin
      if (tb_l0du.sdram.lost_at_ps < forced_ps)
        fail($sformatf("k=%0d memory lock drop: sdram_cke did not fall", k));
      else if (tb_l0du.sdram.lost_overflow)
        fail($sformatf("k=%0d memory lock drop: the SDRAM model lost track of the frames it held", k));
      else if (tb_l0du.sdram.lost_count > 0) begin
        tb_l0du.phy.allow_lost(tb_l0du.sdram.lost_first, tb_l0du.sdram.lost_last);
        $display("[%0t] frames %0d to %0d were in the SDRAM and may be lost", $time, tb_l0du.sdram.lost_first,
                 tb_l0du.sdram.lost_last);
      end
    end
    pass();
`endif
  endtask

  // An access whose address cycle is the first bus cycle after the domain leaves reset. The core
  // release is seen on the core reset itself, the others at the end of what the testbench held.
  task automatic after_reset(input longint k, input string domain, input bit read_ok, input bit either,
                             input bit is_write, input logic [15:0] address,
                             input logic [15:0] data, input logic [15:0] mask);
    logic [15:0] read_data;
    bit error;
    bit timed_out;
    longint deadline;
    deadline = crossing_time(k0 + crossings);
    if (domain == "core") begin
`ifdef TB_NO_PLL_FORCE
      fail("AFTER_RESET core needs the RTL top");
      return;
`else
      // Woken by the release itself, so no bus edge can pass between the release and the
      // start of the transfer unnoticed
      if (now_ps() < deadline)
        fork
          wait (core_reset_seen && tb_l0du.dut.reset_core === 1'b0);
          #(deadline - now_ps());
        join_any
      disable fork;
      if (core_reset_seen && tb_l0du.dut.reset_core === 1'b0 && core_release_ps < now_ps() - 30303)
        core_release_ps = now_ps();
      core_reset_seen = 0;
      if (now_ps() - core_release_ps > 30303) begin
        fail($sformatf("k=%0d AFTER_RESET core: the core left reset %0d ps before the operation started", k,
                       now_ps() - core_release_ps));
        return;
      end
`endif
    end else begin
      wait_until(last_release_ps);
    end
    if (now_ps() >= deadline) begin
      fail($sformatf("k=%0d AFTER_RESET %s: the reset did not end before the end of the stimulus", k, domain));
      return;
    end
    // Transfer starts its address cycle at the next rising edge
    if (is_write) begin
      transfer(1, address, data, read_data, error, timed_out);
      $display("[%0t] first access after the %s reset: write %h = %h%s", $time, domain, address, data,
               error ? " with bus_err" : "");
      if (timed_out)
        fail($sformatf("k=%0d write %h after the %s reset: no bus_rdy within %0d cycles", k, address, domain,
                       MAX_CYCLES));
      else if (error == read_ok)
        fail($sformatf("k=%0d write %h in the first cycle after the %s reset: %s", k, address, domain,
                       read_ok ? "unexpected bus_err" : "bus_err expected, none seen"));
      else
        pass();
      return;
    end
    transfer(0, address, 16'h0000, read_data, error, timed_out);
    $display("[%0t] first access after the %s reset: read %h gave %h%s", $time, domain, address, read_data,
             error ? " with bus_err" : "");
    if (timed_out)
      fail($sformatf("k=%0d read %h after the %s reset: no bus_rdy within %0d cycles", k, address, domain, MAX_CYCLES));
    else if (either && error && read_data !== 16'hDEAD)
      fail($sformatf("k=%0d read %h in the first cycle after the %s reset: bus_err with %h, not dead", k, address,
                     domain, read_data));
    else if (either && error)
      pass();
    else if (read_ok && error)
      fail($sformatf("k=%0d read %h in the first cycle after the %s reset: unexpected bus_err", k, address, domain));
    else if (read_ok && (read_data & mask) !== (data & mask))
      fail($sformatf("k=%0d read %h in the first cycle after the %s reset: got %h, expected %h under mask %h", k,
                     address, domain, read_data, data, mask));
    else if (!read_ok && (!error || read_data !== 16'hDEAD))
      fail($sformatf("k=%0d read %h in the first cycle after the %s reset: bus_err and dead expected, got %h%s", k,
                     address, domain, read_data, error ? " with bus_err" : ""));
    else
      pass();
  endtask

  // LOCK DROPS AT A TICK OF AN APPLY
  // The commit controller decides an apply in the tick before it and raises its apply flag at
  // edge A, the start of the apply crossing. LOCK is forced low 1 ps after edge A + TICK, which
  // clears the lock synchronizer and so raises the core reset within tick A + TICK. The hold
  // ends in the background, so that the next operation can watch STATUS through the outage.
  task automatic apply_drop(input longint k, input longint apply_at, input longint tick, input longint duration);
`ifdef TB_NO_PLL_FORCE
    fail("apply lock drops need the RTL top, this build has TB_NO_PLL_FORCE");
`else
    longint deadline;
    longint decided;
    longint i;
    bit due;
    deadline = crossing_time(k0 + apply_at + 1);
    due = 0;
    while (!due && now_ps() < deadline) begin
      @(posedge tb_l0du.dut.clk_core);
      #1;
      due = tb_l0du.dut.core.control.commit.apply_next === 1'b1;
    end
    if (!due) begin
      fail($sformatf("k=%0d APPLY_DROP: no apply decided before crossing %0d", k, apply_at + 1));
      return;
    end
    decided = crossing_at(now_ps()) - k0;
    if (decided != apply_at - 1) begin
      fail($sformatf("k=%0d APPLY_DROP: apply decided in crossing %0d, not in the crossing before %0d", k, decided,
                     apply_at));
      return;
    end
    if (tick >= 0) begin
      @(posedge tb_l0du.dut.clk_core);
      #1;
      if (tb_l0du.dut.core.control.commit.commit_apply !== 1'b1) begin
        fail($sformatf("k=%0d APPLY_DROP: the apply flag did not rise at the start of crossing %0d", k, apply_at));
        return;
      end
      for (i = 0; i < tick; i = i + 1) begin
        @(posedge tb_l0du.dut.clk_core);
        #1;
      end
    end
    force tb_l0du.dut.crossing.pll.LOCK = 1'b0;
    unit_ready = 0;
    #1;
    if (tb_l0du.dut.reset_core !== 1'b1) begin
      fail($sformatf("k=%0d APPLY_DROP: the core reset did not follow the loss of lock", k));
      return;
    end
    $display("[%0t] crossing PLL lock dropped for %0d ns in tick A %0d of the apply at crossing %0d", $time,
             duration, tick, apply_at);
    fork
      begin
        wait_until(now_ps() + duration * 1000);
        release tb_l0du.dut.crossing.pll.LOCK;
        tb_l0du.dut.crossing.pll.LOCK = tb_l0du.dut.crossing.pll.locked;
      end
    join_none
    pass();
`endif
  endtask

  // COMMIT.pending AFTER A CORE RESET
  // STATUS and then COMMIT are read back to back. Each read can see its event up to one read
  // late, so the interval measured between them is widened by the longest spacing of the reads.
  task automatic pending_fall(input longint k, input longint low_ns, input longint high_ns);
    logic [15:0] data;
    bit error;
    bit timed_out;
    longint deadline;
    longint last;
    longint spacing;
    longint shown;
    longint fallen;
    longint elapsed;
    deadline = crossing_time(k0 + crossings);
    transfer(0, ADDR_STATUS, 16'h0000, data, error, timed_out);
    last = now_ps();
    if (error || timed_out || data[1:0] === 2'b11) begin
      fail($sformatf("k=%0d PENDING_FALL: the first STATUS read gave %h%s, not the core in reset", k, data,
                     error ? " with bus_err" : ""));
      return;
    end
    spacing = 0;
    shown = -1;
    while (shown < 0 && now_ps() < deadline) begin
      transfer(0, ADDR_STATUS, 16'h0000, data, error, timed_out);
      if (now_ps() - last > spacing)
        spacing = now_ps() - last;
      last = now_ps();
      if (!error && !timed_out && data[1:0] === 2'b11)
        shown = now_ps();
    end
    if (shown < 0) begin
      fail($sformatf("k=%0d PENDING_FALL: STATUS never showed the core out of reset", k));
      return;
    end
    unit_ready = 1;
    fallen = -1;
    while (fallen < 0 && now_ps() < deadline) begin
      transfer(0, ADDR_COMMIT, 16'h0000, data, error, timed_out);
      if (now_ps() - last > spacing)
        spacing = now_ps() - last;
      last = now_ps();
      if (error || timed_out) begin
        fail($sformatf("k=%0d PENDING_FALL: COMMIT read failed", k));
        return;
      end
      if (data[0] === 1'b0)
        fallen = now_ps();
    end
    if (fallen < 0) begin
      fail($sformatf("k=%0d PENDING_FALL: COMMIT.pending never fell", k));
      return;
    end
    elapsed = fallen - shown;
    $display("[%0t] k=%0d COMMIT.pending fell %0d ns after STATUS first showed the core out of reset, reads %0d ns apart, expected %0d to %0d ns",
             $time, k, elapsed / 1000, spacing / 1000, low_ns, high_ns);
    if (elapsed < low_ns * 1000 - spacing || elapsed > high_ns * 1000 + spacing)
      fail($sformatf("k=%0d PENDING_FALL: COMMIT.pending fell %0d ns after the core left reset, outside %0d to %0d ns",
                     k, elapsed / 1000, low_ns, high_ns));
    else
      pass();
  endtask

  // WRITES CUT BY A BUS RESET
  // bus_reset_n falls 2 ns after the rising edge that starts cycle `cycle` of the transfer,
  // counting its address cycle as 0, and the host gives up the bus with it. The unit samples it
  // on the next falling edge and resets its bus side at edge cycle + CUT_REACH, so bus_rdy may
  // still be launched on edge cycle + 1. The answer is noted with the cycle of the edge that
  // launched it, and an answer from edge cycle + CUT_REACH on is counted apart.
  localparam integer CUT_HOLD_CYCLES = 4;
  localparam integer CUT_REACH = 2;

  // OUTCOME is the bus cycle of the answer, `written` for a write decided but not answered,
  // or `none`
  task automatic parse_cut_outcome(input string text, input bit may_be_written, output longint answer,
                                   output bit written, output bit ok);
    answer = -1;
    written = 0;
    ok = 1;
    if (text == "written") begin
      written = 1;
      ok = may_be_written;
    end else if (text != "none") begin
      parse_number(text, answer, ok);
      ok = ok && answer <= MAX_CYCLES;
      written = 1;
    end
  endtask

  task automatic cut_write(input logic [15:0] address, input logic [15:0] data, input longint cycle,
                           output longint answer, output bit refused, output integer late_answers);
    longint c;
    bit ended;
    in_transfer = 1;
    answer = -1;
    refused = 0;
    late_answers = 0;
    ended = 0;
    for (c = 0; c <= cycle; c = c + 1) begin
      @(posedge bus_clk);
      #(DRIVE_PS);
      if (c == 0) begin
        bus_cs_n = 0;
        bus_ale = 1;
        bus_we_n = 1;
        ad_out = address;
        ad_drive = 1;
      end else if (c == 1) begin
        bus_ale = 0;
        bus_we_n = 0;
        ad_out = data;
      end
      if (ended) begin
        bus_cs_n = 1;
        bus_we_n = 1;
        ad_drive = 0;
      end
      if (c < cycle) begin
        @(negedge bus_clk);
        if (bus_rdy === 1'b1 && answer < 0) begin
          answer = c;
          refused = bus_err !== 1'b0;
          ended = 1;
        end
      end
    end
    if (bus_rdy === 1'b1 && answer < 0) begin
      answer = cycle;
      refused = bus_err !== 1'b0;
    end
    bus_reset_n = 0;
    bus_cs_n = 1;
    bus_ale = 0;
    bus_we_n = 1;
    ad_drive = 0;
    for (c = 0; c < CUT_HOLD_CYCLES; c = c + 1) begin
      @(negedge bus_clk);
      if (bus_rdy === 1'b1 && c >= CUT_REACH)
        late_answers = late_answers + 1;
      if (bus_rdy === 1'b1 && answer < 0) begin
        answer = cycle + c;
        refused = bus_err !== 1'b0;
      end
    end
    @(posedge bus_clk);
    #(DRIVE_PS);
    bus_reset_n = 1;
    last_release_ps = now_ps();
    in_transfer = 0;
  endtask

  function automatic string answer_text(input longint answer, input bit refused);
    if (answer < 0)
      return "no answer";
    else if (refused)
      return $sformatf("answered in cycle %0d with bus_err", answer);
    return $sformatf("answered in cycle %0d", answer);
  endfunction

  function automatic string expected_text(input longint answer, input bit written);
    if (answer >= 0)
      return $sformatf("an answer in cycle %0d", answer);
    else if (written)
      return "no answer with the write taken";
    return "no answer";
  endfunction

  task automatic write_checked(input longint k, input logic [15:0] address, input logic [15:0] data, inout bit ok);
    logic [15:0] read_data;
    bit error;
    bit timed_out;
    if (!ok)
      return;
    transfer(1, address, data, read_data, error, timed_out);
    if (error || timed_out) begin
      fail($sformatf("k=%0d write %h=%h before the cut write: %s", k, address, data,
                     timed_out ? "no bus_rdy" : "unexpected bus_err"));
      ok = 0;
    end
  endtask

  task automatic read_checked(input longint k, input logic [15:0] address, output logic [15:0] data, inout bit ok);
    bit error;
    bit timed_out;
    data = 16'hxxxx;
    if (!ok)
      return;
    transfer(0, address, 16'h0000, data, error, timed_out);
    if (error || timed_out) begin
      fail($sformatf("k=%0d read %h after the cut write: %s", k, address, timed_out ? "no bus_rdy" : "unexpected bus_err"));
      ok = 0;
    end
  endtask

  // The 32-bit setting holds OLD, then the high half of NEW is written and the write of its low
  // half is cut. The answer must come in the expected cycle or not at all, and the readback
  // must give NEW whole where the write was decided and OLD whole where it was not.
  task automatic cut_ratio(input longint k, input longint cycle, input logic [15:0] address,
                           input logic [31:0] old_value, input logic [31:0] new_value,
                           input longint expected, input bit written);
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] wanted;
    bit ok;
    longint answer;
    bit refused;
    integer late_answers;
    string outcome;
    ok = 1;
    write_checked(k, address + 16'd1, old_value[31:16], ok);
    write_checked(k, address, old_value[15:0], ok);
    write_checked(k, address + 16'd1, new_value[31:16], ok);
    if (!ok)
      return;
    cut_write(address, new_value[15:0], cycle, answer, refused, late_answers);
    read_checked(k, address, low, ok);
    read_checked(k, address + 16'd1, high, ok);
    if (!ok)
      return;
    if ({high, low} === new_value)
      outcome = "new";
    else if ({high, low} === old_value)
      outcome = "old";
    else
      outcome = "neither";
    wanted = written ? new_value : old_value;
    $display("[%0t] k=%0d write of %h cut in cycle %0d: %s, readback %h%h (%s)", $time, k, address, cycle,
             answer_text(answer, refused), high, low, outcome);
    if (late_answers > 0)
      fail($sformatf("k=%0d write of %h cut in cycle %0d: bus_rdy in %0d cycles after the reset reached the bus side",
                     k, address, cycle, late_answers));
    else if (answer != expected || refused)
      fail($sformatf("k=%0d write of %h cut in cycle %0d: %s, expected %s", k, address, cycle,
                     answer_text(answer, refused), expected_text(expected, written)));
    else if (outcome == "neither")
      fail($sformatf("k=%0d write of %h cut in cycle %0d left %h%h, neither %h nor %h", k, address, cycle, high, low,
                     old_value, new_value));
    else if ({high, low} !== wanted)
      fail($sformatf("k=%0d write of %h cut in cycle %0d: readback %h%h, expected %h", k, address, cycle, high, low,
                     wanted));
    else
      pass();
  endtask

  // COMMIT bit 1 after the cut write must equal its value before, inverted exactly when the
  // write was expected to be answered, and a taken request leaves the commit pending.
  task automatic cut_commit(input longint k, input longint cycle, input longint expected);
    logic [15:0] earlier;
    logic [15:0] later;
    bit ok;
    longint answer;
    bit refused;
    bit taken;
    integer late_answers;
    ok = 1;
    read_checked(k, ADDR_COMMIT, earlier, ok);
    if (!ok)
      return;
    if (earlier[0] !== 1'b0) begin
      fail($sformatf("k=%0d CUT_COMMIT: COMMIT read %h, pending before the cut write", k, earlier));
      return;
    end
    cut_write(ADDR_COMMIT, 16'h0001, cycle, answer, refused, late_answers);
    read_checked(k, ADDR_COMMIT, later, ok);
    if (!ok)
      return;
    taken = expected >= 0;
    $display("[%0t] k=%0d COMMIT write cut in cycle %0d: %s, COMMIT read %h before and %h after", $time, k, cycle,
             answer_text(answer, refused), earlier, later);
    if (late_answers > 0)
      fail($sformatf("k=%0d COMMIT write cut in cycle %0d: bus_rdy in %0d cycles after the reset reached the bus side",
                     k, cycle, late_answers));
    else if (answer != expected || refused)
      fail($sformatf("k=%0d COMMIT write cut in cycle %0d: %s, expected %s", k, cycle, answer_text(answer, refused),
                     expected_text(expected, taken)));
    else if (later[1:0] !== {earlier[1] ^ taken, taken})
      fail($sformatf("k=%0d COMMIT write cut in cycle %0d, %s: COMMIT read %h after %h", k, cycle,
                     answer_text(answer, refused), later, earlier));
    else
      pass();
  endtask

  // MAIN SEQUENCE
  initial begin : host_main
    string case_dir;
    integer fd;
    bit found;
    bit ok;
    longint k;

    passed = 0;
    failed = 0;
    operations = 0;
    skipped = 0;
    late_starts = 0;
    malformed = 0;
    latest_start_ps = 0;
    errors_unexpected = 0;
    timeouts = 0;
    protocol_errors = 0;
    report_budget = 20;
    k0_valid = 0;
    k0 = 0;
    done = 0;
    unit_ready = 0;
    bus_ready = 0;
    in_transfer = 0;
    xing_stop_from = 0;
    xing_stop_until = 0;
    runt_at_lock = 0;
    runt_at_ps = -1;
    runts_requested = 0;
    pin_stop_from = 0;
    pin_stop_until = 0;
    pin_stops_requested = 0;
    source_stop_from = 0;
    source_stop_until = 0;
    last_release_ps = 0;
    bus_reset_n = 0;
    bus_cs_n = 1;
    bus_ale = 0;
    bus_we_n = 1;
    ad_out = 0;
    ad_drive = 0;
    if (!$value$plusargs("lock_timeout_us=%d", lock_timeout_us))
      lock_timeout_us = 500;
    if (!$value$plusargs("k0_min=%d", k0_min) || k0_min < K0_MIN)
      k0_min = K0_MIN;

    wait (start === 1'b1);
    repeat (16) @(posedge bus_clk);
    #(DRIVE_PS);
    bus_reset_n = 1;
    repeat (8) @(posedge bus_clk);
    bus_ready = 1;

    // K0 after lock
    wait_unit_ready();
    k = crossing_at(now_ps()) + K0_MARGIN;
    if (k < k0_min)
      k = k0_min;
    k0 = k;
    k0_valid = 1;
    $display("[%0t] K0 = %0d (stimulus crossing 0 starts at %0d ps)", $time, k0, crossing_time(k0));

    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "";
    fd = $fopen({case_dir, "/bus.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/bus.txt"});
    end else begin
      read_record(fd, found);
      while (found) begin
        ok = token_count >= 2;
        if (ok)
          parse_number(tokens[0], k, ok);
        if (!ok) begin
          malformed = malformed + 1;
          fail($sformatf("bus.txt: bad record after %0d operations", operations));
        end
        else if (k >= crossings) begin
          skipped = skipped + 1;
          if (skipped <= 5)
            $display("[%0t] bus operation at k=%0d lies beyond the %0d crossings run, not executed", $time, k, crossings);
        end
        else
          run_operation(k);
        read_record(fd, found);
      end
      $fclose(fd);
    end
    done = 1;
  end
endmodule
