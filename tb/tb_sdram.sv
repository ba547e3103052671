`timescale 1ps/1ps

module tb_sdram #(
  parameter integer INIT_CYCLES = 24000
) (
  input  wire        sdram_clk,
  input  wire        sdram_cke,
  input  wire        sdram_cs_n,
  input  wire        sdram_ras_n,
  input  wire        sdram_cas_n,
  input  wire        sdram_we_n,
  input  wire [1:0]  sdram_ba,
  input  wire [12:0] sdram_a,
  input  wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq
);

  // COMMAND TIMINGS IN CYCLES
  localparam integer T_RCD = 3;
  localparam integer T_RP = 3;
  localparam integer T_RAS = 6;
  localparam integer T_RAS_MAX = 12000;
  localparam integer T_RC = 8;
  localparam integer T_RFC = 8;
  localparam integer T_RRD = 2;
  localparam integer T_WR = 2;
  localparam integer T_MRD = 2;
  localparam integer T_REFI = 937;
  localparam integer CAS_LATENCY = 3;
  localparam integer BURST = 8;
  localparam integer INIT_REFRESHES = 8;
  localparam [12:0] MODE = 13'h033;

  // Read data seen at the unit's pins, from the sdram_clk edge at its pin. Valid after
  // 2.94 ns of clock pad and 0.4 ns of flight out, tAC of 5.4 ns, 0.4 ns of flight back and
  // 0.97 ns of input buffer. Held by 2.56 + 0.4 + tOH 2.5 + 0.4 + 0.92 ns after the next edge.
  localparam longint READ_VALID_PS = 10110;
  localparam longint READ_HOLD_PS = 6780;

  localparam [2:0] CMD_MRS = 3'b000;
  localparam [2:0] CMD_REF = 3'b001;
  localparam [2:0] CMD_PRE = 3'b010;
  localparam [2:0] CMD_ACT = 3'b011;
  localparam [2:0] CMD_WRITE = 3'b100;
  localparam [2:0] CMD_READ = 3'b101;
  localparam [2:0] CMD_BST = 3'b110;
  localparam [2:0] CMD_NOP = 3'b111;

  localparam integer POWER_UP = 0;
  localparam integer PRECHARGE_ALL = 1;
  localparam integer REFRESHES = 2;
  localparam integer LOAD_MODE = 3;
  localparam integer READY = 4;

  // RESULTS
  integer passed;
  integer failed;
  integer report_budget;
  integer initializations;
  longint commands;
  longint activates;
  longint reads;
  longint writes;
  longint refreshes;
  longint words_written;
  longint words_read;

  task automatic fail(input string message);
    failed = failed + 1;
    if (report_budget > 0) begin
      report_budget = report_budget - 1;
      $display("[%0t] FAIL sdram: %s", $time, message);
    end
  endtask

  // STORAGE
  // Byte lanes that were never written are kept as a mask, so a read of one is caught.
`ifdef __ICARUS__
  // Icarus has no associative arrays, so a linear-probing table of fixed size stands in.
  localparam integer TABLE_BITS = 18;
  reg [23:0] table_key [0:(1 << TABLE_BITS) - 1];
  reg [31:0] table_data [0:(1 << TABLE_BITS) - 1];
  reg [3:0]  table_lanes [0:(1 << TABLE_BITS) - 1];
  integer table_used;

  function automatic integer slot_of(input logic [23:0] address);
    integer slot;
    integer probes;
    slot = (address * 40503) & ((1 << TABLE_BITS) - 1);
    probes = 0;
    while (table_lanes[slot] != 0 && table_key[slot] != address && probes < (1 << TABLE_BITS)) begin
      slot = (slot + 1) & ((1 << TABLE_BITS) - 1);
      probes = probes + 1;
    end
    slot_of = slot;
  endfunction

  task automatic store_clear();
    integer i;
    for (i = 0; i < (1 << TABLE_BITS); i = i + 1)
      table_lanes[i] = 0;
    table_used = 0;
  endtask

  task automatic store_write(input logic [23:0] address, input logic [31:0] data, input logic [3:0] lanes);
    integer slot;
    integer j;
    slot = slot_of(address);
    if (table_lanes[slot] == 0) begin
      if (table_used >= (1 << (TABLE_BITS - 1))) begin
        fail("model storage full, the Icarus table holds only 131,072 words");
        return;
      end
      table_used = table_used + 1;
      table_key[slot] = address;
      table_data[slot] = 0;
    end
    for (j = 0; j < 4; j = j + 1)
      if (lanes[j])
        table_data[slot][8 * j +: 8] = data[8 * j +: 8];
    table_lanes[slot] = table_lanes[slot] | lanes;
  endtask

  task automatic store_read(input logic [23:0] address, output logic [31:0] data, output logic [3:0] lanes);
    integer slot;
    slot = slot_of(address);
    data = table_data[slot];
    lanes = table_lanes[slot];
  endtask
`else
  logic [31:0] memory_data [int];
  logic [3:0]  memory_lanes [int];

  task automatic store_clear();
    memory_data.delete();
    memory_lanes.delete();
  endtask

  task automatic store_write(input logic [23:0] address, input logic [31:0] data, input logic [3:0] lanes);
    logic [31:0] word;
    integer j;
    word = memory_data.exists(address) ? memory_data[address] : 32'h0;
    for (j = 0; j < 4; j = j + 1)
      if (lanes[j])
        word[8 * j +: 8] = data[8 * j +: 8];
    memory_data[address] = word;
    memory_lanes[address] = (memory_lanes.exists(address) ? memory_lanes[address] : 4'h0) | lanes;
  endtask

  task automatic store_read(input logic [23:0] address, output logic [31:0] data, output logic [3:0] lanes);
    data = memory_data.exists(address) ? memory_data[address] : 32'h0;
    lanes = memory_lanes.exists(address) ? memory_lanes[address] : 4'h0;
  endtask
`endif

  // FRAMES HELD
  // Each frame slot keeps the event sequence number written in its beat 3, and holds the
  // frame once beat 15 is written too, until beat 15 is read. At a fall of sdram_cke the
  // frames held, and those read in the last 200 ns whose frame may not yet be committed in
  // the packet FIFO, are the ones that the memory reset may lose. A frame cut in mid-write
  // is still in the derandomizer and must arrive.
  localparam integer HELD_SLOTS = 1024;
  localparam longint HELD_GRACE_PS = 200000;
  reg [19:0] held_slot [0:HELD_SLOTS-1];
  reg [31:0] held_sequence [0:HELD_SLOTS-1];
  reg        held_used [0:HELD_SLOTS-1];
  reg        held_whole [0:HELD_SLOTS-1];
  longint    held_read_ps [0:HELD_SLOTS-1];
  reg        held_overflow;
  longint    lost_at_ps;
  longint    lost_first;
  longint    lost_last;
  integer    lost_count;
  reg        lost_overflow;

  function automatic bit held_free(input integer i);
    held_free = !held_used[i] || (held_read_ps[i] >= 0 && $time - held_read_ps[i] > HELD_GRACE_PS);
  endfunction

  task automatic held_write(input logic [19:0] slot, input logic [31:0] number);
    integer i;
    integer found;
    found = -1;
    for (i = 0; i < HELD_SLOTS && found < 0; i = i + 1)
      if (held_used[i] && held_slot[i] == slot)
        found = i;
    for (i = 0; i < HELD_SLOTS && found < 0; i = i + 1)
      if (held_free(i))
        found = i;
    if (found < 0) begin
      held_overflow = 1;
    end else begin
      held_used[found] = 1;
      held_slot[found] = slot;
      held_sequence[found] = number;
      held_whole[found] = 0;
      held_read_ps[found] = -1;
    end
  endtask

  task automatic held_last_beat(input logic [19:0] slot);
    integer i;
    for (i = 0; i < HELD_SLOTS; i = i + 1)
      if (held_used[i] && held_slot[i] == slot && held_read_ps[i] < 0)
        held_whole[i] = 1;
  endtask

  task automatic held_read(input logic [19:0] slot);
    integer i;
    for (i = 0; i < HELD_SLOTS; i = i + 1)
      if (held_used[i] && held_slot[i] == slot && held_read_ps[i] < 0)
        held_read_ps[i] = $time;
  endtask

  task automatic held_snapshot();
    integer i;
    lost_at_ps = $time;
    lost_first = -1;
    lost_last = -1;
    lost_count = 0;
    lost_overflow = held_overflow;
    for (i = 0; i < HELD_SLOTS; i = i + 1) begin
      if (held_used[i] && held_whole[i] && (held_read_ps[i] < 0 || $time - held_read_ps[i] <= HELD_GRACE_PS)) begin
        if (lost_count == 0 || held_sequence[i] < lost_first)
          lost_first = held_sequence[i];
        if (lost_count == 0 || held_sequence[i] > lost_last)
          lost_last = held_sequence[i];
        lost_count = lost_count + 1;
      end
      if (held_used[i] && !held_whole[i])
        $display("[%0t] sdram: frame %0d cut in mid-write at the fall of sdram_cke", $time, held_sequence[i]);
      held_used[i] = 0;
    end
    held_overflow = 0;
  endtask

  // BANK STATE
  // Times are cycle numbers. A bank with a pending automatic precharge is closed to new
  // commands and becomes idle at idle_from.
  longint cycle;
  reg     bank_open [0:3];
  reg     bank_auto [0:3];
  reg [12:0] bank_row [0:3];
  longint bank_activated [0:3];
  longint bank_idle_from [0:3];
  longint bank_precharged [0:3];
  longint bank_write_end [0:3];
  longint bank_read_at [0:3];
  reg     bank_ras_reported [0:3];
  longint last_activate;
  longint last_refresh;
  longint last_mode;
  longint init_state;
  longint powered_cycles;
  integer init_refreshes;
  longint ready_from;
  longint refreshes_since_ready;
  reg     refresh_reported;
  reg     init_reported;

  // DATA BURST
  // One burst at a time. A new READ or WRITE before the last beat of the current one would cut
  // it, which the controller never does.
  reg        burst_write;
  integer    burst_left;
  logic [1:0]  burst_bank;
  logic [12:0] burst_row;
  logic [8:0]  burst_column;
  integer    burst_index;
  longint    burst_data_from;
  longint    last_read_beat;

  // With CAS latency 3 a READ taken at edge n has its first beat valid at edge n + 3, so the
  // part launches it at edge n + 2 and it is valid tAC later. DQM masks act two cycles late.
  localparam integer PIPE = 16;
  reg        pipe_valid [0:PIPE-1];
  reg [31:0] pipe_data [0:PIPE-1];
  reg [3:0]  pipe_lanes [0:PIPE-1];
  reg [3:0]  mask_history [0:3];

  longint last_edge_ps;
  reg        last_present;
  reg [31:0] last_data;
  reg [3:0]  last_drive;

  logic [31:0] dq_value;
  logic [3:0]  dq_enable;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : dq_lane
      assign sdram_dq[8 * lane +: 8] = dq_enable[lane] ? dq_value[8 * lane +: 8] : 8'hzz;
    end
  endgenerate

  task automatic reset_state();
    integer b;
    for (b = 0; b < 4; b = b + 1) begin
      bank_open[b] = 0;
      bank_auto[b] = 0;
      bank_row[b] = 0;
      bank_activated[b] = -1000000;
      bank_idle_from[b] = 0;
      bank_precharged[b] = -1000000;
      bank_write_end[b] = -1000000;
      bank_read_at[b] = -1000000;
      bank_ras_reported[b] = 0;
    end
    for (b = 0; b < PIPE; b = b + 1)
      pipe_valid[b] = 0;
    last_activate = -1000000;
    last_refresh = -1000000;
    last_mode = -1000000;
    init_state = POWER_UP;
    powered_cycles = 0;
    init_refreshes = 0;
    ready_from = 0;
    refreshes_since_ready = 0;
    refresh_reported = 0;
    init_reported = 0;
    burst_left = 0;
    last_read_beat = -1000000;
    store_clear();
  endtask

  initial begin : held_start
    integer i;
    for (i = 0; i < HELD_SLOTS; i = i + 1) begin
      held_used[i] = 0;
      held_whole[i] = 0;
      held_read_ps[i] = -1;
    end
    held_overflow = 0;
    lost_at_ps = -1;
    lost_first = -1;
    lost_last = -1;
    lost_count = 0;
    lost_overflow = 0;
  end

  initial begin
    passed = 0;
    failed = 0;
    report_budget = 20;
    initializations = 0;
    commands = 0;
    activates = 0;
    reads = 0;
    writes = 0;
    refreshes = 0;
    words_written = 0;
    words_read = 0;
    cycle = 0;
    dq_value = 32'h0;
    dq_enable = 4'h0;
    last_edge_ps = 0;
    last_present = 0;
    last_data = 0;
    last_drive = 0;
    mask_history[0] = 4'hf;
    mask_history[1] = 4'hf;
    mask_history[2] = 4'hf;
    mask_history[3] = 4'hf;
    reset_state();
  end

  function automatic string command_name(input logic [2:0] command);
    case (command)
      CMD_MRS: command_name = "LOAD MODE REGISTER";
      CMD_REF: command_name = "AUTO REFRESH";
      CMD_PRE: command_name = "PRECHARGE";
      CMD_ACT: command_name = "ACTIVE";
      CMD_WRITE: command_name = "WRITE";
      CMD_READ: command_name = "READ";
      CMD_BST: command_name = "BURST TERMINATE";
      default: command_name = "NOP";
    endcase
  endfunction

  // TIMING RULES
  task automatic need(input longint since, input integer cycles, input string rule, input string what);
    if (cycle - since < cycles)
      fail($sformatf("%s: %s %0d cycles after the reference command in cycle %0d, minimum %0d",
                     rule, what, cycle - since, since, cycles));
  endtask

  function automatic bit any_open();
    any_open = bank_open[0] || bank_open[1] || bank_open[2] || bank_open[3];
  endfunction

  // Precharge of one bank, manual or automatic, starting in cycle start
  task automatic close_bank(input integer b, input longint start);
    bank_open[b] = 0;
    bank_auto[b] = 0;
    bank_precharged[b] = start;
    bank_idle_from[b] = start + T_RP;
  endtask

  // Automatic precharges whose start has come
  task automatic settle_banks();
    integer b;
    longint start;
    for (b = 0; b < 4; b = b + 1)
      if (bank_open[b] && bank_auto[b]) begin
        if (burst_write && burst_left > 0 && burst_bank == b)
          continue;
        start = bank_write_end[b] >= bank_read_at[b] ? bank_write_end[b] + T_WR : bank_read_at[b] + BURST;
        if (start < bank_activated[b] + T_RAS)
          start = bank_activated[b] + T_RAS;
        if (cycle >= start)
          close_bank(b, start);
      end
  endtask

  task automatic check_idle_for(input integer b, input string what);
    if (bank_open[b] && bank_auto[b])
      fail($sformatf("%s: bank %0d still has its automatic precharge to come (tWR + tRP after a write, or tRAS)", what, b));
    else if (bank_open[b])
      fail($sformatf("%s: bank %0d is open on row %0d", what, b, bank_row[b]));
    else if (cycle < bank_idle_from[b] && bank_write_end[b] + T_WR == bank_precharged[b])
      fail($sformatf("%s: bank %0d automatic precharge started in cycle %0d, tWR after the last write data, and %0d cycles before (tRP %0d)",
                     what, b, bank_precharged[b], cycle - bank_precharged[b], T_RP));
    else if (cycle < bank_idle_from[b])
      fail($sformatf("%s: bank %0d precharge started in cycle %0d, %0d cycles before (tRP %0d)", what, b,
                     bank_precharged[b], cycle - bank_precharged[b], T_RP));
  endtask

  // COMMANDS
  task automatic do_activate(input integer b, input logic [12:0] row);
    activates = activates + 1;
    check_idle_for(b, $sformatf("ACTIVE bank %0d", b));
    need(bank_activated[b], T_RC, "tRC", $sformatf("ACTIVE bank %0d", b));
    need(last_activate, T_RRD, "tRRD", $sformatf("ACTIVE bank %0d", b));
    need(last_refresh, T_RFC, "tRFC", "ACTIVE");
    need(last_mode, T_MRD, "tMRD", "ACTIVE");
    bank_open[b] = 1;
    bank_auto[b] = 0;
    bank_row[b] = row;
    bank_activated[b] = cycle;
    bank_ras_reported[b] = 0;
    last_activate = cycle;
  endtask

  task automatic do_precharge(input bit all, input integer bank);
    integer b;
    need(last_refresh, T_RFC, "tRFC", "PRECHARGE");
    need(last_mode, T_MRD, "tMRD", "PRECHARGE");
    for (b = 0; b < 4; b = b + 1)
      if ((all || b == bank) && bank_open[b]) begin
        if (bank_auto[b]) begin
          fail($sformatf("PRECHARGE bank %0d during its automatic precharge", b));
        end else begin
          need(bank_activated[b], T_RAS, "tRAS", $sformatf("PRECHARGE bank %0d", b));
          need(bank_write_end[b], T_WR, "tWR", $sformatf("PRECHARGE bank %0d after its last write data", b));
          if (cycle < bank_read_at[b] + BURST)
            fail($sformatf("PRECHARGE bank %0d cuts the read burst of cycle %0d", b, bank_read_at[b]));
          if (burst_write && burst_left > 0 && burst_bank == b)
            fail($sformatf("PRECHARGE bank %0d cuts a write burst", b));
          close_bank(b, cycle);
        end
      end
  endtask

  task automatic do_refresh();
    integer b;
    refreshes = refreshes + 1;
    for (b = 0; b < 4; b = b + 1)
      check_idle_for(b, "AUTO REFRESH");
    need(last_refresh, T_RFC, "tRFC", "AUTO REFRESH");
    need(last_mode, T_MRD, "tMRD", "AUTO REFRESH");
    last_refresh = cycle;
  endtask

  task automatic do_mode(input logic [1:0] ba, input logic [12:0] a);
    integer b;
    for (b = 0; b < 4; b = b + 1)
      check_idle_for(b, "LOAD MODE REGISTER");
    need(last_refresh, T_RFC, "tRFC", "LOAD MODE REGISTER");
    need(last_mode, T_MRD, "tMRD", "LOAD MODE REGISTER");
    if (ba !== 2'b00 || a !== MODE)
      fail($sformatf("mode register loaded with bank %b, value %h, not %h (CAS latency 3, sequential bursts of 8)",
                     ba, a, MODE));
    last_mode = cycle;
  endtask

  task automatic do_access(input bit write, input integer b, input logic [12:0] a);
    string what;
    what = $sformatf("%s bank %0d", write ? "WRITE" : "READ", b);
    need(last_mode, T_MRD, "tMRD", what);
    need(last_refresh, T_RFC, "tRFC", what);
    if (!bank_open[b] || bank_auto[b]) begin
      fail($sformatf("%s: bank not open or closing by automatic precharge", what));
      return;
    end
    need(bank_activated[b], T_RCD, "tRCD", what);
    if (burst_left > 0)
      fail($sformatf("%s cuts the %s burst in progress", what, burst_write ? "write" : "read"));
    if (write && cycle <= last_read_beat + 1)
      fail($sformatf("%s: write data in cycle %0d meets read data leaving in cycle %0d, one idle cycle needed",
                     what, cycle, last_read_beat));
    burst_write = write;
    burst_left = BURST;
    burst_bank = b;
    burst_row = bank_row[b];
    burst_column = a[8:0];
    burst_index = 0;
    burst_data_from = write ? cycle : cycle + CAS_LATENCY;
    if (write) begin
      writes = writes + 1;
      bank_write_end[b] = cycle + BURST - 1;
    end else begin
      reads = reads + 1;
      bank_read_at[b] = cycle;
      last_read_beat = cycle + CAS_LATENCY + BURST - 1;
    end
    if (a[10])
      bank_auto[b] = 1;
  endtask

  // Beat of the current burst in this cycle: a write takes the bus now, a read is queued
  task automatic burst_beat();
    logic [23:0] address;
    logic [31:0] data;
    logic [3:0] lanes;
    integer j;
    if (burst_left == 0)
      return;
    address = {burst_bank, burst_row, burst_column[8:3], burst_column[2:0] + burst_index[2:0]};
    if (burst_write) begin
      lanes = ~sdram_dqm;
      for (j = 0; j < 4; j = j + 1)
        if (lanes[j] && ^sdram_dq[8 * j +: 8] === 1'bx)
          fail($sformatf("undefined write data %h on byte %0d to bank %0d row %0d column %0d", sdram_dq, j,
                         burst_bank, burst_row, address[8:0]));
      if (^sdram_dqm === 1'bx)
        fail("undefined byte masks during a write burst");
      store_write(address, sdram_dq, lanes);
      if (address[3:0] == 4'd3)
        held_write(address[23:4], sdram_dq);
      if (address[3:0] == 4'd15)
        held_last_beat(address[23:4]);
      words_written = words_written + 1;
    end else begin
      store_read(address, data, lanes);
      if (address[3:0] == 4'd15)
        held_read(address[23:4]);
      j = (cycle + CAS_LATENCY - 1) % PIPE;
      pipe_valid[j] = 1;
      pipe_data[j] = data;
      pipe_lanes[j] = lanes;
      words_read = words_read + 1;
    end
    burst_index = burst_index + 1;
    burst_left = burst_left - 1;
  endtask

  // READ DATA ON THE PINS
  // A beat launched at one edge is valid at the pins from READ_VALID_PS after it, which is
  // past the next edge, until READ_HOLD_PS after the next edge. Every delay is kept shorter
  // than a clock period, because Verilator holds one pending value per delayed assignment.
  task automatic drive_beat(input bit present, input logic [31:0] data, input logic [3:0] drive);
    longint since;
    since = $time - last_edge_ps;
    if (last_present && since < READ_VALID_PS) begin
      dq_value <= #(READ_VALID_PS - since) last_data;
      dq_enable <= #(READ_VALID_PS - since) last_drive;
    end
    dq_value <= #(READ_HOLD_PS) 32'hxxxxxxxx;
    dq_enable <= #(READ_HOLD_PS) present ? 4'hf : 4'h0;
    last_edge_ps = $time;
    last_present = present;
    last_data = data;
    last_drive = drive;
  endtask

  // A memory-domain reset takes sdram_cke low and may stop the clock with it
  always @(sdram_cke)
    if (sdram_cke === 1'b0 && (init_state != POWER_UP || powered_cycles != 0)) begin
      held_snapshot();
      $display("[%0t] sdram: clock enable low, the part must be initialized again, %0d frames held", $time,
               lost_count);
      reset_state();
    end

  // CLOCK EDGE
  always @(posedge sdram_clk) begin : edge_step
    logic [2:0] command;
    logic [3:0] mask;
    logic [31:0] data;
    logic [3:0] lanes;
    integer b;
    integer slot;
    bit present;

    cycle = cycle + 1;
    if (sdram_cke !== 1'b1) begin
      if (sdram_cke !== 1'b0)
        fail("sdram_cke undefined");
    end else begin
      // Beats first, so that a command in the last beat's cycle sees the burst complete
      settle_banks();
      burst_beat();
      settle_banks();

      command = sdram_cs_n === 1'b1 ? CMD_NOP : {sdram_ras_n, sdram_cas_n, sdram_we_n};
      if (sdram_cs_n !== 1'b1 && (sdram_cs_n !== 1'b0 || ^command === 1'bx)) begin
        fail($sformatf("undefined command lines (cs_n %b, ras_n cas_n we_n %b)", sdram_cs_n, command));
        command = CMD_NOP;
      end
      if (command != CMD_NOP) begin
        commands = commands + 1;
        if ((command == CMD_ACT || command == CMD_READ || command == CMD_WRITE || command == CMD_PRE)
            && (^sdram_ba === 1'bx || ^sdram_a === 1'bx))
          fail($sformatf("%s with undefined bank or address", command_name(command)));
      end

      // Initialization sequence
      if (init_state == POWER_UP) begin
        if (command != CMD_NOP) begin
          fail($sformatf("%s after %0d cycles of the %0d-cycle power-up wait", command_name(command),
                         powered_cycles, INIT_CYCLES));
          init_state = PRECHARGE_ALL;
        end else begin
          powered_cycles = powered_cycles + 1;
          if (powered_cycles >= INIT_CYCLES)
            init_state = PRECHARGE_ALL;
        end
      end
      if (command != CMD_NOP && init_state != READY && init_state != POWER_UP) begin
        if (init_state == PRECHARGE_ALL && command == CMD_PRE && sdram_a[10]) begin
          init_state = REFRESHES;
        end else if (init_state == REFRESHES && command == CMD_REF) begin
          init_refreshes = init_refreshes + 1;
          if (init_refreshes == INIT_REFRESHES)
            init_state = LOAD_MODE;
        end else if (init_state == LOAD_MODE && command == CMD_MRS) begin
          init_state = READY;
          ready_from = cycle;
          refreshes_since_ready = 0;
          initializations = initializations + 1;
          $display("[%0t] sdram: initialized (%0d)", $time, initializations);
        end else if (!init_reported) begin
          init_reported = 1;
          fail($sformatf("%s before the initialization completes (step %0d of precharge all, %0d refreshes, mode register)",
                         command_name(command), init_state, INIT_REFRESHES));
        end
      end

      case (command)
        CMD_ACT: do_activate(sdram_ba, sdram_a);
        CMD_READ: do_access(0, sdram_ba, sdram_a);
        CMD_WRITE: do_access(1, sdram_ba, sdram_a);
        CMD_PRE: do_precharge(sdram_a[10], sdram_ba);
        CMD_REF: begin
          do_refresh();
          if (init_state == READY && ready_from != cycle)
            refreshes_since_ready = refreshes_since_ready + 1;
        end
        CMD_MRS: do_mode(sdram_ba, sdram_a);
        CMD_BST: fail("BURST TERMINATE, which the controller does not use");
        default: ;
      endcase
      if (command == CMD_WRITE || command == CMD_READ)
        burst_beat();

      // Refresh may fall behind by one interval at most
      if (init_state == READY && !refresh_reported &&
          refreshes_since_ready + 1 < (cycle - ready_from) / T_REFI) begin
        refresh_reported = 1;
        fail($sformatf("refresh interval: %0d AUTO REFRESH in the %0d cycles since initialization, at least %0d due",
                       refreshes_since_ready, cycle - ready_from, (cycle - ready_from) / T_REFI - 1));
      end
      for (b = 0; b < 4; b = b + 1)
        if (bank_open[b] && !bank_ras_reported[b] && cycle - bank_activated[b] > T_RAS_MAX) begin
          bank_ras_reported[b] = 1;
          fail($sformatf("tRAS maximum: bank %0d open for more than %0d cycles", b, T_RAS_MAX));
        end
    end

    // Read beats leaving at this edge, valid at the next, with the masks of the last edge
    mask = mask_history[0];
    mask_history[1] = mask_history[0];
    mask_history[0] = sdram_dqm;
    slot = cycle % PIPE;
    present = pipe_valid[slot];
    data = pipe_data[slot];
    lanes = pipe_lanes[slot];
    pipe_valid[slot] = 0;
    if (present) begin
      if (((~mask) & ~lanes) != 4'h0)
        fail($sformatf("read of a location never written (bytes %b, cycle %0d)", (~mask) & ~lanes, cycle));
      else
        passed = passed + 1;
    end
    drive_beat(present, data, ~mask);
  end

  task report();
    $display("sdram commands            %0d (%0d initializations, %0d refreshes)", commands, initializations,
             refreshes);
    $display("  activates %0d, writes %0d, reads %0d", activates, writes, reads);
    $display("  words written %0d, read %0d", words_written, words_read);
    $display("  sdram check failures    %0d", failed);
  endtask
endmodule
