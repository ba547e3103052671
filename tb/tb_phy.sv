`timescale 1ps/1ps

module tb_phy (
  input  wire       rgmii_txc,
  input  wire       rgmii_tx_ctl,
  input  wire [3:0] rgmii_txd,
  output reg        rgmii_rxc,
  output reg        rgmii_rx_ctl,
  output reg  [3:0] rgmii_rxd,
  input  wire       phy_mdc,
  inout  wire       phy_mdio,
  input  wire       phy_reset_n
);
  `include "tb_parse.svh"

  localparam longint SETUP_PS = 1000;
  localparam longint HOLD_PS = 1000;
  localparam longint GAP_PS = 95500;           // 12 bytes at 8 ns, less rounding
  localparam longint QUANTUM_PS = 512000;
  localparam longint PAUSE_REACTION_PS = 1000000;
  localparam integer MAX_PACKET = 2000;
  localparam integer MAX_LOST_RANGES = 16;
  localparam [47:0] PAUSE_ADDRESS = 48'h0180c2000001;
  localparam [47:0] PHY_ADDRESS = 48'h024c30000099;
  localparam integer MAX_SETTINGS = 16;
  // A commit reaches the transmit copy within a few cycles of its apply, and a packet whose
  // preamble starts inside this allowance may still carry the settings before it, whole.
  localparam longint SETTLE_PS = 250000;
  // A link-status read in progress at an address change may still use the old address, so
  // packets stop within two reads of 33.8 us.
  localparam longint POLL_GRACE_PS = 70000000;

  // RESULTS
  integer passed;
  integer failed;
  integer report_budget;
  integer malformed;
  longint packets;
  longint packets_good;
  longint packets_cut;
  longint packets_in_reset;
  longint frames_received;
  longint frames_matched;
  longint frames_mismatched;
  longint frames_unknown;
  longint frames_twice;
  longint frames_reordered;
  longint frames_missing;
  longint frames_lost_declared;
  longint timing_errors;
  longint gap_errors;
  longint pauses_sent;
  longint rx_frames_sent;
  longint wire_bytes;
  longint first_start_ps;
  longint last_end_ps;
  longint pause_holds;

  task automatic fail(input string message);
    failed = failed + 1;
    if (report_budget > 0) begin
      report_budget = report_budget - 1;
      $display("[%0t] FAIL ethernet: %s", $time, message);
    end
  endtask

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    integer i;
    crc_step = crc ^ {24'd0, data};
    for (i = 0; i < 8; i = i + 1)
      crc_step = crc_step[0] ? (crc_step >> 1) ^ 32'hedb88320 : crc_step >> 1;
  endfunction

  // SETTINGS
  integer    cut_allowed;
  reg        sequence_free;
  longint    resume_after_ps;            // end of the pause whose restart is checked, -1 when none
  longint    resume_limit_ps;
  longint    resumes_checked;

  // SETTINGS IN FORCE
  // Entry 0 holds the ethernet line of setup.txt, whose ETH_CONTROL is not known. Every later
  // entry is an apply announced in bus.txt with the time of its crossing.
  longint      settings_from_ps [0:MAX_SETTINGS-1];
  logic [47:0] timeline_dest_mac [0:MAX_SETTINGS-1];
  logic [47:0] timeline_source_mac [0:MAX_SETTINGS-1];
  logic [31:0] timeline_dest_ip [0:MAX_SETTINGS-1];
  logic [31:0] timeline_source_ip [0:MAX_SETTINGS-1];
  logic [15:0] timeline_dest_port [0:MAX_SETTINGS-1];
  logic [15:0] timeline_source_port [0:MAX_SETTINGS-1];
  logic [15:0] timeline_control [0:MAX_SETTINGS-1];
  reg          timeline_control_known [0:MAX_SETTINGS-1];
  reg  [1:0]   timeline_wire [0:MAX_SETTINGS-1];   // 1: a packet on the wire at the apply, 2: one starting just after
  integer      timeline_started [0:MAX_SETTINGS-1];
  longint      timeline_down_since [0:MAX_SETTINGS-1];
  integer      timeline_carried [0:MAX_SETTINGS-1];
  integer      timeline_straddled [0:MAX_SETTINGS-1];
  reg          timeline_followed [0:MAX_SETTINGS-1];
  integer      settings_count;
  reg          setup_ethernet;
  longint      settings_mismatches;
  longint      packets_held_wrong;
  reg [4:0]    own_address;
  reg          address_fixed;
  integer      plusarg_address;

  task automatic store_settings(input integer i, input logic [47:0] dmac, input logic [47:0] smac,
                                input logic [31:0] dip, input logic [31:0] sip, input logic [15:0] dport,
                                input logic [15:0] sport, input logic [15:0] control, input bit control_known,
                                input logic [1:0] on_wire);
    timeline_dest_mac[i] = dmac;
    timeline_source_mac[i] = smac;
    timeline_dest_ip[i] = dip;
    timeline_source_ip[i] = sip;
    timeline_dest_port[i] = dport;
    timeline_source_port[i] = sport;
    timeline_control[i] = control;
    timeline_control_known[i] = control_known;
    timeline_wire[i] = on_wire;
    timeline_carried[i] = 0;
    timeline_straddled[i] = 0;
    timeline_started[i] = 0;
    timeline_followed[i] = 0;
  endtask

  task automatic set_ethernet(input logic [47:0] dmac, input logic [47:0] smac, input logic [31:0] dip,
                              input logic [31:0] sip, input logic [15:0] dport, input logic [15:0] sport);
    if (settings_count == 0) begin
      store_settings(0, dmac, smac, dip, sip, dport, sport, 16'd0, 0, 0);
      settings_count = 1;
      setup_ethernet = 1;
    end
  endtask

  // An apply at from_ps, announced before it comes
  task automatic add_settings(input longint from_ps, input logic [47:0] dmac, input logic [47:0] smac,
                              input logic [31:0] dip, input logic [31:0] sip, input logic [15:0] dport,
                              input logic [15:0] sport, input logic [15:0] control, input logic [1:0] on_wire);
    integer i;
    if (settings_count == 0)
      settings_count = 1;
    i = settings_count;
    if (i >= MAX_SETTINGS) begin
      fail("too many ETH_* settings changes");
      return;
    end
    if ($time >= from_ps)
      fail($sformatf("ETH_* settings %0d announced %0d ps after their apply", i, $time - from_ps));
    if (from_ps <= settings_from_ps[i - 1])
      fail($sformatf("ETH_* settings %0d apply before settings %0d", i, i - 1));
    store_settings(i, dmac, smac, dip, sip, dport, sport, control, 1, on_wire);
    settings_from_ps[i] = from_ps;
    timeline_down_since[i] = from_ps;
    if (i > 1 && timeline_control[i - 1][12:8] != own_address)
      timeline_down_since[i] = timeline_down_since[i - 1];
    settings_count = i + 1;
    $display("[%0t] ethernet: settings %0d apply at %0d ps: destination %h %h, source %h %h, ports %0d %0d, control %h",
             $time, i, from_ps, dmac, dip, smac, sip, dport, sport, control);
  endtask

  function automatic integer settings_at(input longint at_ps);
    integer i;
    settings_at = -1;
    for (i = 0; i < settings_count; i = i + 1)
      if (settings_from_ps[i] <= at_ps)
        settings_at = i;
  endfunction

  function automatic logic [47:0] source_mac_now();
    integer i;
    i = settings_at($time);
    source_mac_now = i >= 0 ? timeline_source_mac[i] : 48'h024c30000002;
  endfunction

  task automatic set_address(input logic [4:0] address);
    if (!address_fixed)
      own_address = address;
    $display("[%0t] ethernet: PHY answers management reads at address %0d", $time, own_address);
  endtask

  // Packet sequence numbers may restart or skip after the transmit domain was reset
  // The transmit lines drop at any time in a transmit reset, so edge timing is not checked
  // until a microsecond after it.
  longint quiet_until_ps;

  task automatic note_transmit_reset(input longint duration_ps);
    sequence_free = 1;
    quiet_until_ps = $time + duration_ps + 1000000;
  endtask

  // EXPECTED FRAMES
  reg          frame_check;
  integer      expected_count;
  longint      expected_first;
  longint      expected_accept [];
  logic [31:0] expected_mask [];
  logic [15:0] expected_decision_mask [];
  logic [511:0] expected_words [];
  reg          expected_seen [];
  integer      next_index;
  integer      lost_ranges;
  longint      lost_first [0:MAX_LOST_RANGES-1];
  longint      lost_last [0:MAX_LOST_RANGES-1];

  task automatic allow_lost(input longint first, input longint last);
    if (lost_ranges < MAX_LOST_RANGES) begin
      lost_first[lost_ranges] = first;
      lost_last[lost_ranges] = last;
      lost_ranges = lost_ranges + 1;
    end else begin
      fail("too many lost ranges");
    end
  endtask

  function automatic bit may_be_lost(input longint number);
    integer r;
    may_be_lost = 0;
    for (r = 0; r < lost_ranges; r = r + 1)
      if (number >= lost_first[r] && number <= lost_last[r])
        may_be_lost = 1;
  endfunction

  // frames.txt: sequence accept mask w0 ... w31 [decision mask], sequences consecutive
  task automatic load_frames(input string path, output bit ok);
    integer fd;
    bit found;
    bit good;
    integer count;
    integer w;
    integer digits;
    longint value;
    logic [127:0] field;
    logic [511:0] words;
    ok = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    count = 0;
    read_record(fd, found);
    while (found) begin
      count = count + 1;
      read_record(fd, found);
    end
    $fclose(fd);
    expected_accept = new[count];
    expected_mask = new[count];
    expected_decision_mask = new[count];
    expected_words = new[count];
    expected_seen = new[count];
    fd = $fopen(path, "r");
    ok = 1;
    for (expected_count = 0; expected_count < count && ok; expected_count = expected_count + 1) begin
      read_record(fd, found);
      good = found && (token_count == 35 || token_count == 36);
      if (good)
        parse_number(tokens[0], value, good);
      if (good && expected_count == 0)
        expected_first = value;
      good = good && value == expected_first + expected_count;
      if (good)
        parse_number(tokens[1], value, good);
      expected_accept[expected_count] = value;
      if (good) begin
        parse_hex(tokens[2], field, digits, good);
        good = good && digits == 8;
        expected_mask[expected_count] = field[31:0];
      end
      for (w = 0; good && w < 32; w = w + 1) begin
        parse_hex(tokens[3 + w], field, digits, good);
        good = good && digits == 4;
        words[511 - 16 * w -: 16] = field[15:0];
      end
      expected_decision_mask[expected_count] = 16'hffff;
      if (good && token_count == 36) begin
        parse_hex(tokens[35], field, digits, good);
        good = good && digits == 4;
        expected_decision_mask[expected_count] = field[15:0];
      end
      expected_words[expected_count] = words;
      expected_seen[expected_count] = 0;
      if (!good) begin
        malformed = malformed + 1;
        fail($sformatf("frames.txt: bad record %0d", expected_count));
        ok = 0;
      end
    end
    $fclose(fd);
    if (ok) begin
      frame_check = 1;
      $display("ethernet: %0d frames expected from sequence %0d", expected_count, expected_first);
    end
  endtask

  function automatic bit frames_complete();
    frames_complete = !frame_check || next_index >= expected_count;
  endfunction

  // FRAME STREAM
  // A frame that skips ahead leaves the skipped ones open. One that arrives later is out of
  // order, and one that never arrives is missing when the case ends.
  task automatic check_frame(input logic [511:0] words);
    longint number;
    longint index;
    logic [31:0] mask;
    logic [15:0] bits;
    logic [511:0] expected;
    integer w;
    integer bad;
    frames_received = frames_received + 1;
    number = {words[511 - 16 * 6 -: 16], words[511 - 16 * 7 -: 16]};
    if (!frame_check)
      return;
    index = number - expected_first;
    if (index < 0 || index >= expected_count) begin
      frames_unknown = frames_unknown + 1;
      fail($sformatf("frame with sequence %0d is not in frames.txt", number));
      return;
    end
    if (expected_seen[index]) begin
      frames_twice = frames_twice + 1;
      fail($sformatf("frame %0d received twice", number));
      return;
    end
    expected_seen[index] = 1;
    if (index < next_index) begin
      frames_reordered = frames_reordered + 1;
      fail($sformatf("frame %0d out of order, after frame %0d", number, expected_first + next_index - 1));
    end else begin
      next_index = index + 1;
    end
    mask = expected_mask[index];
    expected = expected_words[index];
    bad = 0;
    for (w = 0; w < 32; w = w + 1) begin
      // Word 4 is the decision word, whose bunch ID a case may leave open
      bits = w == 4 ? expected_decision_mask[index] : 16'hffff;
      if (mask[w] && (words[511 - 16 * w -: 16] & bits) !== (expected[511 - 16 * w -: 16] & bits)) begin
        if (bad == 0)
          fail($sformatf("frame %0d (accept %0d) word %0d: got %h, expected %h", number, expected_accept[index],
                         w, words[511 - 16 * w -: 16], expected[511 - 16 * w -: 16]));
        bad = bad + 1;
      end
    end
    if (bad > 0)
      frames_mismatched = frames_mismatched + 1;
    else begin
      frames_matched = frames_matched + 1;
      passed = passed + 1;
    end
  endtask

  task automatic finish_frames();
    integer i;
    for (i = 1; i < settings_count; i = i + 1)
      if (timeline_wire[i] == 2'd1 && timeline_straddled[i] == 0)
        fail($sformatf("no good packet was on the wire when settings %0d applied at %0d ps", i, settings_from_ps[i]));
      else if (timeline_wire[i] == 2'd2 && timeline_started[i] == 0)
        fail($sformatf("no good packet started within %0d ns after settings %0d applied at %0d ps", SETTLE_PS / 1000,
                       i, settings_from_ps[i]));
    if (resume_after_ps >= 0)
      fail($sformatf("no packet started after the pause that ended at %0d ps", resume_after_ps));
    if (!frame_check)
      return;
    for (i = 0; i < expected_count; i = i + 1)
      if (!expected_seen[i]) begin
        if (may_be_lost(expected_first + i)) begin
          frames_lost_declared = frames_lost_declared + 1;
        end else begin
          frames_missing = frames_missing + 1;
          if (frames_missing <= 5)
            fail($sformatf("frame %0d (accept %0d) never arrived", expected_first + i, expected_accept[i]));
        end
      end
    if (frames_missing > 5)
      fail($sformatf("%0d frames never arrived in all", frames_missing));
    if (packets_cut > cut_allowed)
      fail($sformatf("%0d packets with a bad frame check sequence, %0d allowed", packets_cut, cut_allowed));
  endtask

  // PACKET
  byte unsigned packet [0:MAX_PACKET-1];
  integer packet_length;
  reg packet_overflow;
  longint packet_start_ps;
  longint last_packet_end_ps;
  reg     have_packet_sequence;
  reg     packet_log;
  logic [31:0] last_packet_sequence;

  function automatic logic [15:0] get16(input integer at);
    get16 = {packet[at], packet[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input integer at);
    get32 = {packet[at], packet[at + 1], packet[at + 2], packet[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input integer at);
    get48 = {packet[at], packet[at + 1], packet[at + 2], packet[at + 3], packet[at + 4], packet[at + 5]};
  endfunction

  task automatic header_check(input bit good, input string message, inout integer errors);
    if (!good) begin
      errors = errors + 1;
      fail($sformatf("packet %0d: %s", packets, message));
    end
  endtask

  function automatic bit carries(input integer i);
    carries = get48(8) == timeline_dest_mac[i] && get48(14) == timeline_source_mac[i] &&
              get32(34) == timeline_source_ip[i] && get32(38) == timeline_dest_ip[i] &&
              get16(42) == timeline_source_port[i] && get16(44) == timeline_dest_port[i];
  endfunction

  // Addresses and ports against the settings in force when the preamble started, or against
  // the ones before them inside the allowance after an apply. The checksum was summed above
  // over the header as received, so it matches whichever settings the packet carries.
  task automatic settings_check(input longint end_ps, inout integer errors);
    integer i;
    integer previous;
    integer carried;
    integer j;
    i = settings_at(packet_start_ps);
    if (i < 0)
      i = 0;
    if (i == 0 && !setup_ethernet)
      return;
    previous = (i > 0 && packet_start_ps < settings_from_ps[i] + SETTLE_PS) ? i - 1 : -1;
    carried = carries(i) ? i : (previous >= 0 && carries(previous)) ? previous : -1;
    if (carried < 0) begin
      settings_mismatches = settings_mismatches + 1;
      header_check(get48(8) == timeline_dest_mac[i], $sformatf("destination MAC %h, settings %0d", get48(8), i), errors);
      header_check(get48(14) == timeline_source_mac[i], $sformatf("source MAC %h, settings %0d", get48(14), i), errors);
      header_check(get32(34) == timeline_source_ip[i], $sformatf("source IP %h, settings %0d", get32(34), i), errors);
      header_check(get32(38) == timeline_dest_ip[i], $sformatf("destination IP %h, settings %0d", get32(38), i), errors);
      header_check(get16(42) == timeline_source_port[i], $sformatf("source port %0d, settings %0d", get16(42), i), errors);
      header_check(get16(44) == timeline_dest_port[i], $sformatf("destination port %0d, settings %0d", get16(44), i),
                   errors);
    end else begin
      timeline_carried[carried] = timeline_carried[carried] + 1;
    end
    for (j = 1; j < settings_count; j = j + 1)
      if (packet_start_ps < settings_from_ps[j] && end_ps > settings_from_ps[j]) begin
        timeline_straddled[j] = timeline_straddled[j] + 1;
        $display("[%0t] ethernet: packet %0d on the wire at the apply of settings %0d, %0d ns after its start, carried settings %0d",
                 $time, packets, j, (settings_from_ps[j] - packet_start_ps) / 1000, carried);
      end else if (packet_start_ps >= settings_from_ps[j] && !timeline_followed[j]) begin
        timeline_followed[j] = 1;
        if (packet_start_ps < settings_from_ps[j] + SETTLE_PS && carried >= 0)
          timeline_started[j] = timeline_started[j] + 1;
        $display("[%0t] ethernet: packet %0d started %0d ns after the apply of settings %0d and carried settings %0d",
                 $time, packets, (packet_start_ps - settings_from_ps[j]) / 1000, j, carried);
      end
    if (timeline_control_known[i] && !timeline_control[i][0] && packet_start_ps >= settings_from_ps[i] + SETTLE_PS) begin
      packets_held_wrong = packets_held_wrong + 1;
      header_check(0, $sformatf("started %0d ns after settings %0d cleared ETH_CONTROL.enable", 
                   (packet_start_ps - settings_from_ps[i]) / 1000, i), errors);
    end
    if (timeline_control_known[i] && timeline_control[i][12:8] != own_address &&
        packet_start_ps >= timeline_down_since[i] + POLL_GRACE_PS) begin
      packets_held_wrong = packets_held_wrong + 1;
      header_check(0, $sformatf("started while the unit polls PHY address %0d and the PHY answers at %0d",
                   timeline_control[i][12:8], own_address), errors);
    end
  endtask

  task automatic end_packet(input longint end_ps);
    integer i;
    integer length;
    integer count;
    integer errors;
    logic [31:0] crc;
    logic [31:0] sum;
    logic [31:0] packet_sequence;
    logic [511:0] words;
    integer w;

    packets = packets + 1;
    wire_bytes = wire_bytes + packet_length + 12;
    last_end_ps = end_ps;
    last_packet_end_ps = end_ps;
    if (packet_overflow) begin
      fail($sformatf("packet %0d longer than %0d bytes", packets, MAX_PACKET));
      return;
    end
    if (packet_length < 8 + 64 || get32(0) != 32'h55555555 || get32(4) != 32'h555555d5) begin
      fail($sformatf("packet %0d: %0d bytes, preamble and SFD %h%h", packets, packet_length, get32(0), get32(4)));
      return;
    end

    // Frame check number, least significant byte first on the wire
    length = packet_length - 8;
    crc = 32'hffffffff;
    for (i = 8; i < packet_length - 4; i = i + 1)
      crc = crc_step(crc, packet[i]);
    crc = ~crc;
    if (crc != {packet[packet_length - 1], packet[packet_length - 2], packet[packet_length - 3],
                packet[packet_length - 4]}) begin
      packets_cut = packets_cut + 1;
      sequence_free = 1;
      $display("[%0t] ethernet: packet %0d of %0d bytes dropped, bad frame check sequence", $time, packets, length);
      return;
    end

    // Headers
    errors = 0;
    header_check(length >= 14 + 20 + 8 + 16 + 64 + 4, $sformatf("%0d bytes, too short", length), errors);
    if (errors > 0)
      return;
    header_check(get16(20) == 16'h0800, $sformatf("EtherType %h", get16(20)), errors);
    header_check(packet[22] == 8'h45, $sformatf("IPv4 version and length %h", packet[22]), errors);
    header_check(get16(24) == length - 18, $sformatf("IPv4 total length %0d for %0d bytes", get16(24), length), errors);
    header_check(get16(28) == 16'h4000, $sformatf("IPv4 flags and offset %h, DF only expected", get16(28)), errors);
    header_check(packet[30] == 8'd64, $sformatf("TTL %0d", packet[30]), errors);
    header_check(packet[31] == 8'd17, $sformatf("protocol %0d", packet[31]), errors);
    sum = 0;
    for (i = 22; i < 42; i = i + 2)
      sum = sum + get16(i);
    sum = (sum & 32'hffff) + (sum >> 16);
    sum = (sum & 32'hffff) + (sum >> 16);
    header_check(sum == 32'hffff, $sformatf("IPv4 header checksum %h", get16(32)), errors);
    if (settings_count > 0)
      settings_check(end_ps, errors);
    header_check(get16(46) == length - 38, $sformatf("UDP length %0d for %0d bytes", get16(46), length), errors);
    header_check(get16(48) == 16'h0000, $sformatf("UDP checksum %h", get16(48)), errors);

    // Packet header and frames
    count = packet[53];
    header_check(get16(50) == 16'h4c30 && packet[52] == 8'd1,
                 $sformatf("packet header %h version %0d", get16(50), packet[52]), errors);
    header_check(count >= 1 && count <= 16 && length == 14 + 20 + 8 + 16 + 64 * count + 4,
                 $sformatf("frame count %0d for %0d bytes", count, length), errors);
    header_check(get32(62) == 32'h0, $sformatf("packet header spare bytes %h", get32(62)), errors);
    packet_sequence = get32(54);
    if (have_packet_sequence && !sequence_free)
      header_check(packet_sequence == last_packet_sequence + 1,
                   $sformatf("packet sequence %0d after %0d", packet_sequence, last_packet_sequence), errors);
    have_packet_sequence = 1;
    sequence_free = 0;
    last_packet_sequence = packet_sequence;
    if (packet_log)
      $display("[%0t] ethernet: packet %0d from %0d ps, sequence %0d, %0d frames from event %0d", $time, packets,
               packet_start_ps, packet_sequence, count, get32(58));
    if (count >= 1 && count <= 16 && length == 14 + 20 + 8 + 16 + 64 * count + 4) begin
      header_check(get32(58) == {get16(66 + 12), get16(66 + 14)},
                   $sformatf("first event sequence %0d, first frame %0d", get32(58), {get16(66 + 12), get16(66 + 14)}),
                   errors);
      for (i = 0; i < count; i = i + 1) begin
        for (w = 0; w < 32; w = w + 1)
          words[511 - 16 * w -: 16] = get16(66 + 64 * i + 2 * w);
        check_frame(words);
      end
    end
    if (errors == 0) begin
      packets_good = packets_good + 1;
      passed = passed + 1;
    end
  endtask

  // TRANSMIT LINES
  longint pause_from_ps;
  longint pause_until_ps;
  reg     pause_followed;

  // RESTART AFTER A PAUSE
  // The unit counts the quanta from its own decoding, up to 1 us after the PHY's count, and a
  // transmit reset holds the timer, so the case gives the allowance with the command.
  task automatic expect_resume(input longint limit_ps);
    if (pause_until_ps < 0 || $time >= pause_until_ps) begin
      fail("restart check asked for with no pause in force");
      return;
    end
    if (resume_after_ps >= 0)
      fail($sformatf("restart check for the pause ending at %0d ps never met", resume_after_ps));
    resume_after_ps = pause_until_ps;
    resume_limit_ps = limit_ps;
    $display("[%0t] ethernet: a packet must start within %0d ns of the pause end at %0d ps", $time,
             limit_ps / 1000, pause_until_ps);
  endtask

  task automatic check_resume();
    if (resume_after_ps < 0 || packet_start_ps < resume_after_ps)
      return;
    if (packet_start_ps - resume_after_ps > resume_limit_ps)
      fail($sformatf("first packet after the pause started %0d ns after its end, %0d ns allowed",
                     (packet_start_ps - resume_after_ps) / 1000, resume_limit_ps / 1000));
    else begin
      resumes_checked = resumes_checked + 1;
      passed = passed + 1;
    end
    resume_after_ps = -1;
  endtask
  // Low nibble and TX_EN on the rising edge, high nibble and TX_EN xor TX_ER on the falling edge.
  longint last_change_ps;
  longint last_edge_ps;
  reg     txc_running;
  reg     rise_enable;
  reg [3:0] rise_nibble;
  reg     in_packet;
  reg     in_reset_packet;
  longint idle_start_ps;

  always @(rgmii_tx_ctl or rgmii_txd) begin
    if (txc_running && $time - last_edge_ps < HOLD_PS && $time >= quiet_until_ps) begin
      timing_errors = timing_errors + 1;
      if (timing_errors <= 3)
        fail($sformatf("transmit data changed %0d ps after a rgmii_txc edge", $time - last_edge_ps));
    end
    last_change_ps = $time;
  end

  task automatic edge_timing();
    if ($time - last_change_ps < SETUP_PS && $time >= quiet_until_ps) begin
      timing_errors = timing_errors + 1;
      if (timing_errors <= 3)
        fail($sformatf("rgmii_txc edge %0d ps after a data change", $time - last_change_ps));
    end
    last_edge_ps = $time;
    txc_running = 1;
  endtask

  always @(posedge rgmii_txc) begin
    edge_timing();
    rise_enable = rgmii_tx_ctl;
    rise_nibble = rgmii_txd;
    if (rgmii_tx_ctl !== 1'b1 && in_packet) begin
      in_packet = 0;
      if (in_reset_packet)
        in_reset_packet = 0;
      else
        end_packet($time);
      idle_start_ps = $time;
    end
  end

  always @(negedge rgmii_txc) begin : falling
    logic [7:0] data;
    edge_timing();
    if (rise_enable === 1'b1) begin
      data = {rgmii_txd, rise_nibble};
      // A transmit reset drops the lines at any point of a cut packet, which the frame check
      // sequence then rejects, so its error symbol is not a failure.
      if ((rgmii_tx_ctl !== 1'b1 || ^data === 1'bx) && $time >= quiet_until_ps)
        fail($sformatf("transmit error or undefined data %h during a packet", data));
      if (!in_packet) begin
        in_packet = 1;
        packet_length = 0;
        packet_overflow = 0;
        packet_start_ps = $time - 4000;
        if (first_start_ps < 0)
          first_start_ps = packet_start_ps;
        if (phy_reset_n !== 1'b1) begin
          in_reset_packet = 1;
          packets_in_reset = packets_in_reset + 1;
          fail("packet sent while phy_reset_n is low");
        end
        if (last_packet_end_ps >= 0 && packet_start_ps - last_packet_end_ps < GAP_PS) begin
          gap_errors = gap_errors + 1;
          fail($sformatf("inter-packet gap of %0d ps", packet_start_ps - last_packet_end_ps));
        end
        if (pause_until_ps >= 0 && !pause_followed && packet_start_ps >= pause_until_ps) begin
          pause_followed = 1;
          $display("[%0t] ethernet: first packet after the pause started %0d ns after its end", $time,
                   (packet_start_ps - pause_until_ps) / 1000);
        end
        check_resume();
        if (packet_start_ps >= pause_from_ps && packet_start_ps < pause_until_ps) begin
          pause_holds = pause_holds + 1;
          fail($sformatf("packet started %0d ns into a pause that lasts until %0d ps",
                         (packet_start_ps - pause_from_ps + PAUSE_REACTION_PS) / 1000, pause_until_ps));
        end
      end
      if (packet_length < MAX_PACKET)
        packet[packet_length] = data;
      else
        packet_overflow = 1;
      packet_length = packet_length + 1;
    end else if (rgmii_tx_ctl === 1'b1) begin
      fail("TX_ER without TX_EN");
    end
  end

  // RECEIVE SIDE
  // Bytes wait in a queue with their data-valid flag and, above it, their receive-error flag, and
  // the clock runs while the PHY is out of reset and not stopped. The PHY's receive delay centres the data between clock edges.
  byte unsigned rx_queue [$];
  reg [1:0] rx_valid_queue [$];
  longint rx_stop_until_ps;
  longint pending_quanta [$];
  longint pending_end_index [$];
  longint rx_bytes_sent;

  byte unsigned rx_body [$];

  task automatic queue_frame(input longint quanta);
    logic [31:0] crc;
    integer i;
    for (i = 0; i < 7; i = i + 1) begin
      rx_queue.push_back(8'h55);
      rx_valid_queue.push_back(1);
    end
    rx_queue.push_back(8'hd5);
    rx_valid_queue.push_back(1);
    crc = 32'hffffffff;
    for (i = 0; i < rx_body.size(); i = i + 1) begin
      rx_queue.push_back(rx_body[i]);
      rx_valid_queue.push_back(1);
      crc = crc_step(crc, rx_body[i]);
    end
    crc = ~crc;
    for (i = 0; i < 4; i = i + 1) begin
      rx_queue.push_back(crc[8 * i +: 8]);
      rx_valid_queue.push_back(1);
    end
    pending_quanta.push_back(quanta);
    pending_end_index.push_back(rx_bytes_sent + rx_queue.size());
    for (i = 0; i < 12; i = i + 1) begin
      rx_queue.push_back(8'h00);
      rx_valid_queue.push_back(0);
    end
  endtask

  task automatic send_frame(input logic [47:0] destination, input logic [15:0] ether_type,
                            input logic [15:0] opcode, input logic [15:0] quanta, input bit is_pause);
    integer i;
    rx_body.delete();
    for (i = 5; i >= 0; i = i - 1)
      rx_body.push_back(destination[8 * i +: 8]);
    for (i = 5; i >= 0; i = i - 1)
      rx_body.push_back(PHY_ADDRESS[8 * i +: 8]);
    rx_body.push_back(ether_type[15:8]);
    rx_body.push_back(ether_type[7:0]);
    rx_body.push_back(opcode[15:8]);
    rx_body.push_back(opcode[7:0]);
    rx_body.push_back(quanta[15:8]);
    rx_body.push_back(quanta[7:0]);
    while (rx_body.size() < 60)
      rx_body.push_back(8'h00);
    queue_frame(is_pause ? quanta : -1);
  endtask

  task automatic send_pause(input logic [15:0] quanta);
    pauses_sent = pauses_sent + 1;
    send_frame(PAUSE_ADDRESS, 16'h8808, 16'h0001, quanta, 1);
  endtask

  // To ETH_SOURCE_MAC as it is in force now
  task automatic send_pause_unicast(input logic [15:0] quanta);
    pauses_sent = pauses_sent + 1;
    send_frame(source_mac_now(), 16'h8808, 16'h0001, quanta, 1);
  endtask

  // A PAUSE frame with RX_ER set on its first quanta byte must be dropped by the unit, so no
  // pause is expected from it.
  task automatic send_pause_receive_error(input logic [15:0] quanta);
    rx_frames_sent = rx_frames_sent + 1;
    send_frame(PAUSE_ADDRESS, 16'h8808, 16'h0001, quanta, 0);
    rx_valid_queue[rx_valid_queue.size() - 12 - 4 - 60 + 16] = 2'b11;
  endtask

  task automatic send_other(input logic [15:0] ether_type);
    rx_frames_sent = rx_frames_sent + 1;
    send_frame(source_mac_now(), ether_type, 16'h0001, 16'hffff, 0);
  endtask

  // MANAGEMENT INTERFACE
  // Answers clause 22 reads of the basic status register at its own PHY address (0, set by
  // the case, or +phy_address=N, which wins), the link bit from link_up, each bit 300 ns after
  // the rising edge of phy_mdc. Any other command gets no answer, which the unit must take as
  // a link that is down.
  reg     link_up = 1'b1;
  longint link_down_until_ps = 0;
  reg     mdio_drive = 1'b0;
  reg     mdio_value = 1'b1;
  integer mdio_ones = 0;
  integer mdio_bit = -1;
  reg [13:0] mdio_command = 14'd0;
  reg [15:0] mdio_data = 16'd0;
  reg     mdio_answer = 1'b0;
  longint mdio_reads = 0;
  longint mdio_reads_elsewhere = 0;

  assign phy_mdio = mdio_drive ? mdio_value : 1'bz;

  task automatic mdio_later(input reg enable_drive, input reg value);
    fork
      begin
        #300000;
        mdio_drive = enable_drive;
        mdio_value = value;
      end
    join_none
  endtask

  task automatic drop_link(input longint duration_ps);
    link_down_until_ps = $time + duration_ps;
  endtask

  always @(posedge phy_mdc) begin
    if (phy_reset_n !== 1'b1) begin
      mdio_bit = -1;
      mdio_ones = 0;
    end else if (mdio_bit < 0) begin
      if (phy_mdio === 1'b1)
        mdio_ones = mdio_ones + 1;
      else if (mdio_ones >= 32) begin
        mdio_bit = 0;
        mdio_command = 14'd0;
      end else
        mdio_ones = 0;
    end else begin
      mdio_bit = mdio_bit + 1;
      if (mdio_bit <= 13)
        mdio_command = {mdio_command[12:0], phy_mdio === 1'b1};
      if (mdio_bit == 13) begin
        mdio_answer = mdio_command[12:10] == 3'b110 && mdio_command[9:5] == own_address &&
                      mdio_command[4:0] == 5'd1;
        mdio_data = 16'h7949 | {13'd0, link_up && $time >= link_down_until_ps, 2'b00};
        if (mdio_answer)
          mdio_reads = mdio_reads + 1;
        else if (mdio_command[12:10] == 3'b110 && mdio_command[4:0] == 5'd1)
          mdio_reads_elsewhere = mdio_reads_elsewhere + 1;
      end
      if (mdio_bit == 14 && mdio_answer)
        mdio_later(1'b1, 1'b0);
      if (mdio_bit >= 15 && mdio_bit <= 30 && mdio_answer)
        mdio_later(1'b1, mdio_data[30 - mdio_bit]);
      if (mdio_bit == 31) begin
        mdio_later(1'b0, 1'b1);
        mdio_bit = -1;
        mdio_ones = 0;
      end
    end
  end

  task automatic stop_receive_clock(input longint duration_ps);
    rx_stop_until_ps = $time + duration_ps;
  endtask

  // A PAUSE frame counts once its last byte has left the PHY
  task automatic frame_done();
    longint quanta;
    while (pending_end_index.size() > 0 && pending_end_index[0] <= rx_bytes_sent) begin
      quanta = pending_quanta.pop_front();
      void'(pending_end_index.pop_front());
      if (quanta >= 0) begin
        pause_from_ps = $time + PAUSE_REACTION_PS;
        pause_until_ps = $time + quanta * QUANTUM_PS;
        pause_followed = 0;
        $display("[%0t] ethernet: PAUSE of %0d quanta received by the unit", $time, quanta);
      end
    end
  endtask

  initial begin : receive_lines
    byte unsigned data;
    reg valid;
    reg error;
    rgmii_rxc = 0;
    rgmii_rx_ctl = 0;
    rgmii_rxd = 0;
    forever begin
      if (phy_reset_n === 1'b1 && $time >= rx_stop_until_ps) begin
        valid = 0;
        error = 0;
        data = 0;
        if (rx_queue.size() > 0) begin
          data = rx_queue.pop_front();
          {error, valid} = rx_valid_queue.pop_front();
          rx_bytes_sent = rx_bytes_sent + 1;
        end
        rgmii_rx_ctl = valid;
        rgmii_rxd = data[3:0];
        #2000 rgmii_rxc = 1;
        #2000 rgmii_rx_ctl = valid ^ error;
        rgmii_rxd = data[7:4];
        #2000 rgmii_rxc = 0;
        #2000 frame_done();
      end else begin
        // A frame cut by a stop or a reset is not resumed
        if (rx_queue.size() > 0 && (rx_valid_queue[0] & 2'b01) != 0)
          while (rx_queue.size() > 0) begin
            void'(rx_queue.pop_front());
            void'(rx_valid_queue.pop_front());
            rx_bytes_sent = rx_bytes_sent + 1;
          end
        pending_quanta.delete();
        pending_end_index.delete();
        rgmii_rxc = 0;
        rgmii_rx_ctl = 0;
        rgmii_rxd = 0;
        #4000;
      end
    end
  end

  initial begin
    passed = 0;
    failed = 0;
    report_budget = 20;
    malformed = 0;
    packets = 0;
    packets_good = 0;
    packets_cut = 0;
    packets_in_reset = 0;
    frames_received = 0;
    frames_matched = 0;
    frames_mismatched = 0;
    frames_unknown = 0;
    frames_twice = 0;
    frames_reordered = 0;
    frames_missing = 0;
    frames_lost_declared = 0;
    timing_errors = 0;
    gap_errors = 0;
    pauses_sent = 0;
    rx_frames_sent = 0;
    wire_bytes = 0;
    first_start_ps = -1;
    last_end_ps = -1;
    pause_holds = 0;
    cut_allowed = 0;
    sequence_free = 0;
    frame_check = 0;
    expected_count = 0;
    expected_first = 0;
    next_index = 0;
    lost_ranges = 0;
    packet_length = 0;
    packet_overflow = 0;
    last_packet_end_ps = -1;
    have_packet_sequence = 0;
    packet_log = $test$plusargs("packet_log");
    last_packet_sequence = 0;
    last_change_ps = 0;
    last_edge_ps = 0;
    txc_running = 0;
    rise_enable = 0;
    rise_nibble = 0;
    in_packet = 0;
    in_reset_packet = 0;
    idle_start_ps = 0;
    rx_stop_until_ps = 0;
    quiet_until_ps = 0;
    pause_from_ps = -1;
    pause_until_ps = -1;
    pause_followed = 0;
    resume_after_ps = -1;
    resume_limit_ps = 0;
    resumes_checked = 0;
    rx_bytes_sent = 0;
    settings_count = 0;
    setup_ethernet = 0;
    settings_from_ps[0] = 0;
    settings_mismatches = 0;
    packets_held_wrong = 0;
    own_address = 5'd0;
    address_fixed = 0;
    if ($value$plusargs("phy_address=%d", plusarg_address)) begin
      own_address = plusarg_address[4:0];
      address_fixed = 1;
    end
  end

  task report();
    longint span;
    integer i;
    $display("ethernet packets          %0d (%0d good, %0d bad frame check sequence, %0d into PHY reset)", packets,
             packets_good, packets_cut, packets_in_reset);
    $display("  frames received %0d, matched %0d, mismatched %0d", frames_received, frames_matched,
             frames_mismatched);
    $display("  link-status reads answered %0d at address %0d, %0d addressed elsewhere", mdio_reads, own_address,
             mdio_reads_elsewhere);
    if (settings_count > 1) begin
      $display("  settings changes %0d, packets outside the settings in force %0d, packets sent while held %0d",
               settings_count - 1, settings_mismatches, packets_held_wrong);
      for (i = 0; i < settings_count; i = i + 1)
        $display("  settings %0d from %0d ps: carried by %0d packets, %0d on the wire at its apply, %0d started within %0d ns after it",
                 i, settings_from_ps[i], timeline_carried[i], timeline_straddled[i], timeline_started[i], SETTLE_PS / 1000);
    end
    if (frame_check)
      $display("  frames expected %0d: missing %0d, lost as declared %0d, twice %0d, out of order %0d, unknown %0d",
               expected_count, frames_missing, frames_lost_declared, frames_twice, frames_reordered, frames_unknown);
    $display("  edge timing errors %0d, gap errors %0d, packets inside a pause %0d", timing_errors, gap_errors,
             pause_holds);
    $display("  PAUSE frames sent %0d, other frames sent %0d, restarts after a pause checked %0d", pauses_sent,
             rx_frames_sent, resumes_checked);
    span = last_end_ps - first_start_ps + 96000;
    if (packets > 1 && span > 0)
      $display("  wire use %0d Mb/s, %0d frames/s from the first to the last packet", wire_bytes * 8 * 1000000 / span,
               frames_received * 64'd1000000000000 / span);
  endtask
endmodule
