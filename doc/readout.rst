Readout design
==============

Every accept yields one 64-byte frame that travels from the core to the Ethernet PHY through four clock domains. The behaviour seen at the ports is that of the Level-0 decision unit specification (Frames and readout, Derandomizer, SDRAM buffer and throttle, Clocks and resets). This note fixes how the blocks are built and how each buffer keeps its frames through a reset of either side.

Blocks
------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Block
     - Domain
     - Contents
   * - Crossing ring
     - Core
     - 256 records, one per decision crossing, written as the decision path delivers them
   * - Accept queue and frame builder
     - Core
     - Sampled accepts waiting for space, the owed count, the event sequence number, frame assembly
   * - Derandomizer
     - Core to memory
     - Dual-clock block RAM of 128 frames with Gray frame pointers
   * - Frame mover and SDRAM controller
     - Memory
     - SDRAM initialization, refresh, the 2\ :sup:`20`-frame ring, writes ahead of reads
   * - Packet FIFO
     - Memory to Ethernet transmit
     - Dual-clock block RAM of 64 frames with Gray frame pointers
   * - Packet builder and MAC
     - Ethernet transmit
     - Headers, frame check sequence, gap, RGMII transmit, pause timer, link-status poll over MDIO
   * - PAUSE decoder
     - Ethernet receive
     - RGMII receive, frame check, PAUSE quanta to the transmit domain
   * - Throttle
     - Memory
     - ``throttle_out`` from its four causes
   * - Clock-loss monitor
     - Monitor
     - Crossing-clock and ``rgmii_rxc`` watch, crossing PLL reset, PHY reset timer

Only the writes of the crossing ring belong to the core reset. The accept queue, the frame builder, the ring's read port and the derandomizer write side run on the core clock but are reset only by configuration, so a core reset leaves them as they are, and a stopped crossing clock freezes them until it returns.

Run enables
-----------

A PLL can lose lock while its outputs still run, and it runs unlocked while it acquires. Every domain on a PLL clock (core, memory, Ethernet transmit) therefore has a run enable, the PLL lock through a two-flop synchronizer on that clock. Logic runs only while the enable is high, and registers that no reset touches hold their value while it is low, so their next state is their own value and meets setup at any clock frequency. The domain reset is asserted in the same edge at which the enable falls, synchronously, so a pointer outside the reset and the logic inside it that moves the pointer always stop together. Only the pins go to their reset state asynchronously. On the core clock the enable is the synchronized lock of the crossing PLL, and the core reset keeps its own rules.

Crossing ring
-------------

The decision path hands over one record per decision crossing d, with the decision word, the labelled bunch ID, the orbit of d, the source valid and injected flags, the condition bits and their validity, the channels fired and passed, and the fields of frame words 22 to 31. A record is 29 frame words (words 1 to 5 and 8 to 31), 464 bits. It is stored in three rows that match the three rows of a derandomizer frame (see below), so the frame builder copies row for row. Each record also stores a tag of the crossing number d (16 bits) and the core epoch, a count of core resets that the ring tests to tell a record of this run from an older one. The crossing number and the epoch are kept outside the core reset, and the epoch steps at every core reset. The core reset stops the ring writes only. Its read port and output register are outside the reset, so a copy that a reset interrupts still reads whole rows, and the frame is whole.

A record is written about six crossings after its decision crossing and is kept for 256 crossings. ``ACCEPT_LATENCY`` is at least 12, so the record of an accepted crossing is always in the ring when its accept arrives.

Accepts, owed count and frame builder
-------------------------------------

The accept is sampled at tick phase 1 of local crossing a and names decision crossing t = a - ``ACCEPT_LATENCY``. Each accept takes the next event sequence number and enters the accept queue, a block-RAM FIFO of 256 entries holding t, the epoch, and an empty mark for an accept sampled during a core reset. While the queue is full, or while earlier accepts are already waiting outside it, further accepts only raise an overflow count. The owed count is the queue level plus the overflow count.

The queue memory is read through its output register and a fabric register, so an entry leaves it three ticks after its address. The entry at the head is therefore kept in a register of its own. The memory is addressed one entry behind the head, counted after the pop of the same tick, and at a pop the head register takes the memory output, which then holds the new head because two takes are always at least three ticks apart. When the new head is the newest entry, which can be younger than the memory's latency, it comes from a copy of the last entry written, and an accept pushed into an empty queue reaches the head register one tick after its push, a tick before the ring address of its row 0 needs it.

The builder takes one accept per crossing, queue first and then the overflow, whenever the derandomizer has room for a frame. An accept from the queue that was sampled in the current epoch, that is not stale, and whose ring entry carries its own t and the current epoch, gets a full frame copied from the record. Any other accept gets an empty frame and is counted in ``FRAMES_EMPTY``. An overflow accept is always empty: it waited behind 256 queued accepts, each of which took at least one crossing, so its record has left the ring by the time it is served.

The 16-bit tag wraps after 65,536 crossings, so an accept that waits that long could match a later record with the same tag. Every 16,384 crossings the builder therefore marks as stale every entry that was already queued at the previous mark. It keeps the queue level taken at the last mark, less the entries served since, and at the next mark that count becomes the number of stale entries at the head of the queue. A stale entry is at least 16,384 crossings old, far beyond the 262 crossings a record lives after its accept, and an entry that is not stale is younger than 32,768 crossings, so its tag cannot have wrapped.

In normal running the queue holds one accept at most, so the record is copied within a crossing of its accept (design review row R31). Frames are built in accept order, so the sequence numbers in the frames run without a gap.

The builder takes an accept in the last tick of a crossing and copies it in the next crossing. It reads ring row r in tick phase r, and it writes derandomizer row 0 in phase 2 and rows 1 and 2 in phases 0 and 1 of the crossing after, so a frame is committed two crossings after it was taken. The ring writes row r one tick after phase r, so a read never meets a write of the same row, and a record being replaced is read either whole or with the new tag in row 0. Whether a frame is full is decided from the queue entry when the accept is taken and from the tag in row 0, and rows 1 and 2 follow that choice. A core reset that begins after the take therefore still gives the full frame, and one that begins before it gives an empty frame. From the take to the commit the copy counts its own tick phase, because a loss of lock forces the core's tick phase to 0 two edges before the run enable falls and the crossing marker sets it again after the relock. The copy then stops with the run enable and goes on where it stopped.

The stale mark interval is the parameter ``STALE_BITS`` (2\ :sup:`14` crossings in the image). The unit testbench shortens it to 32 crossings. The overflow count has 32 bits and stops at its maximum, so accepts beyond 2\ :sup:`32` - 1 owed ones would be lost.

Derandomizer
------------

The derandomizer holds 128 frames of three rows each in eleven DP16KD blocks of 1,024 x 18, written on port A in the core clock and read on port B in the memory clock. A frame occupies rows 4f to 4f + 2, and row 0 holds words 0 to 11, row 1 words 12 to 23 and row 2 words 24 to 31 with 64 bits unused. The builder writes one row per tick, so a frame takes exactly one crossing.

Both pointers count frames modulo 256 and cross in Gray code through two-flop synchronizers.

- The write pointer advances in the tick after row 2 is written. A frame is committed only then, so a frame cut by a stopped crossing clock is never seen by the read side.
- The read pointer advances once the frame mover has issued the last write beat of that frame to the SDRAM. The frame is released only when it is whole in the next buffer.
- The level seen by the core (write pointer minus synchronized read pointer) gates the builder and is ``DERANDOMIZER_LEVEL``. The level seen by the memory domain gates the frame mover and drives the throttle.

Neither pointer, nor any synchronizer flop that carries one, is touched by a core reset or a memory reset, so a reset on one side can neither split nor repeat a frame. The same holds for the pointers of the packet FIFO and their synchronizers in the memory and transmit resets. A stopped core clock only delays the read side's view of new frames. Both pointers step by one frame at a time, so their Gray codes change one bit per step.

Frame mover and SDRAM controller
--------------------------------

The memory domain moves frames from the derandomizer into the SDRAM ring and from the ring into the packet FIFO, one frame per access of 16 beats. Refresh goes first, then a write from the derandomizer, then a read into the packet FIFO, each decided once the previous access is done. The levels that decide an access are loaded from the next values of the pointers, so a decision in the cycle after a commit or release already counts it. The write and read requests are themselves registers in the mover, formed from the next values of the wait after a fetch or commit, the ring level, the unread count, the packet FIFO room and the derandomizer level, so they equal the requests computed from the counts in every cycle, and the controller's choice of an access starts from registers.

- The ring pointers count frames modulo 2\ :sup:`21`, and the level is their difference. A write happens while the derandomizer holds a committed frame and the level is below 2\ :sup:`20`. A read happens while the level is above 0 and the packet FIFO has room for a frame.
- Frame f is in bank f[1:0], row f[19:7], columns 16 x f[6:2] to 16 x f[6:2] + 15, written and read as two bursts of 8, the second with auto-precharge.
- A write advances the ring write pointer and releases the derandomizer frame after the last beat has been issued. A read advances the ring read pointer and commits the packet FIFO frame after the last beat has been captured.
- Command, address, mask and write data leave from registers in the I/O cells, and read data enter through registers in the I/O cells, as the I/O timing budget requires. An ODDRX1F with equal D0 and D1 serves as the output register and the Q0 output of an IDDRX1F as the input register.
- The power-up wait is the parameter ``SDRAM_INIT_CYCLES``, 24,000 cycles (200 µs) in the image. Short simulation cases shorten it, and the testbench's SDRAM model checks it against the same value.

A memory reset clears the controller and the ring pointers, so the frames in the SDRAM are lost and the receiver sees the gap in event sequence numbers. The derandomizer read pointer and the committed packet FIFO write pointer are outside that reset, so a frame in flight is written again from the derandomizer after the initialization, and a frame half written into the packet FIFO is never committed.

Access schedule
~~~~~~~~~~~~~~~

Every access occupies a slot of 23 cycles, and a refresh a slot of 8 (tRFC). The table counts cycles from the one in which ACTIVE is in the command register. Each ODDRX1F adds two cycles to its fabric register, so every command and write beat is at the pins three cycles after its register cycle and is sampled by the SDRAM at the falling edge of the memory clock, where ``sdram_clk`` rises. With CAS latency 3 the data sheets make a word available by the third clock edge after the READ, so it is launched (valid tAC after it) by the second. It is captured in the IDDRX1F 1.5 cycles after that edge and leaves its Q0 register one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Write frame
     - Read frame
   * - ACTIVE, in the register and at the pins
     - 0 and 3
     - 0 and 3
   * - First burst, READ or WRITE at column 16 x f[6:2]
     - 3 and 6
     - 3 and 6
   * - Second burst, with auto-precharge, at column + 8
     - 11 and 14
     - 11 and 14
   * - Derandomizer row presented (rows 0, 1, 2)
     - 0 to 5, 6 to 11, 12 to 15
     -
   * - Data at the pins
     - 6 to 21
     - launched at 8.5 to 23.5
   * - Data captured in the IDDRX1F
     -
     - 10 to 25
   * - Packet FIFO beats 0 to 15
     -
     - 12 to 27
   * - Release or commit
     - 18
     - 28
   * - Next ACTIVE or REFRESH at the earliest
     - 23
     - 23

Row r of a derandomizer frame holds beats 6r to 6r + 5. The mover presents the row of beat k in cycle k and selects the beat from the row two cycles later, so the row is held for as long as its beats need it and the read latency of two cycles is met with no buffer. The commit of a read frame falls in the next slot, so the read issue pointer steps when a read starts and the ring read pointer when its frame is committed. A second read never takes the same frame, and the frame in flight is counted against the packet FIFO space.

The derandomizer keeps two read pointers. The fetch pointer moves on in cycle 18 of a write, when the last row has been read out, and the mover can start the next write at once. The read pointer, which frees the slot and crosses into the core, moves on in cycle 24. The last beat reaches the pins in cycle 21, and when the memory PLL loses lock the pins stop at once while the run enable falls two edges later, so a release any earlier could free a frame whose last beats never reached the SDRAM. The memory reset drops a release still on its way, and while the run enable is low the fetch pointer falls back to the read pointer, so such a frame is written again after the SDRAM is initialized.

The mover chooses no access in the three cycles after a fetch or a packet FIFO commit. The derandomizer level and the packet FIFO space must show it within that time, or a frame could be written twice or the packet FIFO overfilled. With the fetch in cycle 18 the next choice falls in cycle 22, so the wait costs nothing in a run of writes. The derandomizer level register sits beside the derandomizer block RAMs, and the memory domain takes it through a copy of its own beside the mover and the throttle. A fetch therefore shows in the copy two cycles after it, a cycle before the wait ends.

We measured 5.17 million frames per second in writes alone and 5.17 million in reads alone in the unit testbench, with the refresh included.

Packet FIFO, packet builder and MAC
-----------------------------------

The packet FIFO holds 64 frames as 1,024 words of 32 bits in two DP16KD blocks of 1,024 x 18. Beat b of a frame holds frame words 2b in bits 31:16 and 2b + 1 in bits 15:0, and bytes leave from bit 31 down. The write side commits a frame after its 16th beat. The read side has two pointers: the read pointer of the packet being sent, and the release pointer, which takes the read pointer's value after the last byte of the frame check sequence has left. The release pointer can jump by up to 16 frames, so a follower counter steps towards it by one frame per cycle, and only the follower crosses to the memory domain in Gray code. The space of a frame is therefore reused only once its packet has been sent, and the memory side never sees a torn pointer.

A packet starts when ``ETH_CONTROL.enable`` is set, the PHY reports its link up, no pause is running, and either 16 frames are waiting or at least one frame has waited ``ETH_TIMEOUT`` microseconds, counted in the transmit domain from the cycle in which the first frame of the packet became visible there. The packet carries every frame waiting at its start, up to 16. The builder sends the preamble and start delimiter, the 42 bytes of Ethernet, IPv4 and UDP headers, the 16-byte packet header, the frames and the frame check sequence, then holds at least 12 idle bytes. The IPv4 header checksum is summed from the settings and the total length during the preamble.

The timeout is kept per frame. The committed pointer seen in the transmit domain is followed one frame per cycle, and each frame is stamped with a 17-bit microsecond count as it becomes visible. The oldest frame not yet past the timeout is compared with the count on every cycle, so it reaches that comparison no older than the timeout and its age never wraps, however long the link was held. The check reads the stamp and the count less ``ETH_TIMEOUT`` and one in its first cycle and tests the sign of their difference in the second, so the setting is taken a cycle before the compare. A frame is past the timeout once the count has advanced by more than ``ETH_TIMEOUT``, so its packet leaves between ``ETH_TIMEOUT`` and ``ETH_TIMEOUT`` + 1 microseconds after it became visible, and a value of 0 sends it at once. The frames behind it keep their own stamps, so frames left over after a packet of 16 leave on their own timeout and not on one restarted by that packet.

``packet_fifo_space`` is registered in the memory domain and counts a commit in the cycle it happens, so a writer that looks at the space in the cycle after its commit cannot overfill the FIFO.

RGMII transmit data and ``rgmii_tx_ctl`` leave through ODDRX1F on the transmit clock, the low nibble in the first half of the cycle, and ``rgmii_txc`` from its own ODDRX1F on the shifted clock.

The transmit domain takes a new copy of the ``ETH_*`` settings only between packets, before a preamble, so a packet never mixes two settings. Its quasi-static copy is enabled only while no packet is being built, and a copy held that way is never torn, because it is still taken only from two equal samples. The IPv4 header checksum is therefore summed from the same copy that the header sends.

The packet sequence number counts packets whose frame check sequence has left. An Ethernet transmit reset stops the packet on the wire and returns the read pointer to the release pointer. The frame count of the packet on the wire is kept with it, so the next packet after the reset carries the same frames, the same frame count and the same packet sequence number as the cut one, and then 12 idle bytes are held after the release before it starts. A reset that arrives after the last byte of the frame check sequence has left but before the release can repeat a whole packet with a good frame check sequence, so a receiver drops a packet whose packet sequence number it has already taken. The release pointer, the frame count of the packet on the wire, the packet sequence number and the pause timer are reset only by configuration, and the run enable holds them while the transmit PLL is unlocked.

Link status
-----------

A link that is down drops every packet sent into it, so the transmit domain polls the link-status bit of the PHY's basic status register (register 1, bit 2) over ``phy_mdc`` and ``phy_mdio`` at about 1.95 MHz (the transmit clock divided by 64), one read every 34 µs. The PHY address is ``ETH_CONTROL`` bits 12:8. The next command bit is registered a transmit cycle before the falling edge of MDC at which it goes out, so the address is read a cycle earlier than the pins take it. A read with the bit clear, an absent ``rgmii_rxc`` or a read that the PHY does not answer holds packet starts, and frames wait in the SDRAM buffer. A read is 64 MDC periods and two idle periods follow it, so reads start every 33.8 µs. The PHY has answered when it drives the second turnaround bit low, since the board pulls ``phy_mdio`` up. An absent ``rgmii_rxc`` holds starts at once, and the link counts as up again only after the next read. A transmit reset cuts the read in progress and clears the result, so after the release packet starts wait for the first read, 34 µs later. Packets started between the drop of the link and the next read are lost, at most 63 frames at the peak drain rate, and the receiver sees the gap in event sequence numbers.

PAUSE
-----

The receive domain assembles bytes from IDDRX1F on ``rgmii_rxc``, checks the frame check sequence and decodes a PAUSE frame as the interface specification gives it. Frames shorter than 64 bytes and frames with a receive error are ignored, and a receive reset drops the frame it cuts and waits for the line to go idle. The residue check of the frame check sequence is registered with the CRC, one flag per nibble, so the end of the frame reads eight flags. Its quanta reach the transmit domain by a toggle handshake with the quanta held until the next PAUSE frame, which is at least 84 byte times later. The transmit domain reloads its pause timer with quanta x 64 cycles, and a timer above zero holds off the next packet but never cuts the current one. The toggle, the quanta register, the transmit side's copy of the toggle and the pause timer are reset only by configuration, so neither a receive nor a transmit reset ends, replays or invents a pause. A stopped clock only lengthens it.

Throttle
--------

``throttle_out`` is a register in the memory domain, set to 1 by the memory reset. It is high while any cause of the specification's table holds: the memory domain is in reset or the SDRAM is not initialized; the core is in reset (the core reset through a two-flop synchronizer, which also holds while the crossing PLL is unlocked); the derandomizer level seen in the memory domain has reached ``THROTTLE_HIGH`` and not yet fallen to ``THROTTLE_LOW``; or the SDRAM level has reached 1,047,552 frames and not yet fallen to 983,040.

The two hysteresis flags and the throttle register each take one cycle, so a cause seen in the memory domain reaches the pin within two cycles. The core reset crosses through two more flops. The derandomizer level adds more stages, counted from the core clock edge that commits a frame:

- up to two memory cycles until the first synchronizer flop holds the new write pointer, one to the next edge and one more when that edge samples the old value,
- the second synchronizer flop, the level register of the derandomizer and its copy in the memory domain, one cycle each,
- the hysteresis flag and the throttle register.

A commit that takes the level to ``THROTTLE_HIGH`` therefore raises the pin within seven memory cycles, 58.3 ns or 2.33 crossings at 120 MHz. At one accept per crossing, three more accepts can arrive in that time, which the derandomizer budget of the specification counts.

The active ``THROTTLE_*`` and ``ETH_*`` settings are copied by the core at every apply (a commit or the reload after a core reset) and cross as quasi-static values. Each receiving domain samples the value on every cycle and takes a copy when two consecutive samples agree. A change lands within one core tick and its bits arrive within one destination period of each other, so two equal samples are never torn, and no toggle is needed that a reset or a stopped clock could miss. The memory, transmit and receive domains keep their last copy through a core reset and through their own resets, which only configuration clears.

Clock-loss monitor
------------------

The monitor runs on ``osc_25m`` and is reset only by configuration.

- A three-bit counter without reset on the crossing clock gives a 5 MHz square wave, which the monitor samples through a two-flop synchronizer. No change for 0.5 µs declares the crossing clock lost, and the monitor then drives the RST input of the crossing PLL. Because the core reset follows the PLL lock, the core is held in reset and ``throttle_out`` rises.
- The PLL reset is held for at least 1 ms and until the crossing clock has run 256 periods without a gap (64 changes of the square wave, none more than 0.25 µs apart). The PLL then locks, the tick phase is recovered and the core reset is released as before.
- ``rgmii_rxc`` is watched the same way through a divide-by-32 counter, and the Ethernet receive domain is held in reset while it is absent.
- ``phy_reset_n`` is held low for 10 ms after configuration.

While the crossing PLL is unlocked, the output gearing sends ``dec_clk`` as a constant low. The lock is synchronized into the output domain, so a PLL that loses lock while its outputs still run never forwards a clock (design review row R19).

Block RAMs
----------

Every readout memory uses DP16KD blocks with ports of 18 bits. A 36-bit read is avoided because yosys reads the low half of the word from DOA and nextpnr's PDPW16KD packing from DOB, and the order on silicon is not known.

========================================  ======
Use                                       Blocks
========================================  ======
Crossing ring, 3 x 256 rows of 192 bits   11
Accept queue, 256 entries of 33 bits      2
Derandomizer, 512 rows of 192 bits        11
Packet FIFO                               2
Total                                     26
========================================  ======

The accept queue and the crossing ring read through the block's output register (``REGMODE_B`` ``OUTREG``). The synthesis report fails on any block RAM port wider than 18 bits.

Protocol check
--------------

We checked the frame protocol of the three buffers with the Murphi model checker rumur before writing the RTL. Each buffer holds 2 frames, a packet carries up to 2 frames and each pointer has one wrap bit above the slot index, as in the design. ``make model`` runs both models and fails on any failed property, on a missing rumur and on a run longer than five minutes. It is not part of CI.

The first model moves whole frames, one event per step. The builder writes a derandomizer slot and commits it with the write pointer. The memory side writes a frame into the SDRAM ring and releases the derandomizer slot at the last beat, and reads the ring into the packet FIFO and commits it at the last beat. The transmit side decides the packet length at the start, reads the frames and moves the release pointer after the frame check sequence. A memory reset or a transmit reset can occur at any step. Each side sees the other side's pointer as a stale copy that advances by one frame at a time, which is every value a Gray pointer can show through its synchronizer. A core reset changes nothing that the model holds, and a stopped clock is a side that takes no step.

The second model steps the memory and transmit domains one clock cycle at a time. The mover decides each access from registered levels in the cycle after the previous access, a write releases its frame in its second cycle and ends after a third, a read commits in its second and last cycle, and the packet builder decides the length from a registered count of waiting frames. It has no resets.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Model
     - States
     - Time, 2 threads
     - Result
   * - Frames, with resets
     - 520,056
     - 12 s
     - No error
   * - Cycles, no resets
     - 26,880
     - below 1 s
     - No error

The models check the properties below, the resend only in the first.

- Ownership. A slot is written only when the other side can no longer read it, and a frame is read only from a slot that holds a committed frame.
- Data and order. Frames carry their event sequence number, counted from the next one the receiver expects. Every delivered frame is the next one, apart from frames that were in the SDRAM ring at a memory reset, and no frame stays in a buffer once it has been delivered.
- Resend. The packet after a transmit reset starts with the first frame of the cut packet and has its length.
- Drain. From every reachable state, once resets and new frames stop, a path exists on which every committed frame is delivered. In the first model a state where nothing can move before that is also an error.

Each property was seen to fail on a planted fault, which was then removed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Planted fault
     - Failure
   * - Derandomizer frame released at the start of its SDRAM write
     - Builder rewrites the slot while the last beat is still to come (10 steps)
   * - Release pointer set at the start of the packet
     - Read pointer falls behind the release pointer (10 steps)
   * - Transmit reset leaves the read pointer in the cut packet
     - Drain stops with the cut packet's frames undelivered
   * - Ring read takes the newest frame
     - Frame 0 missing from the stream without a memory reset
   * - Memory reset declares no frame lost
     - Drain stops short of the lost frames
   * - Packet waits for a full packet, without the timeout
     - Drain stops with one frame in the packet FIFO
   * - Memory reset leaves a read into the packet FIFO running
     - Read commits a frame that no longer exists
   * - Derandomizer frame released at the write decision, cycle model
     - Builder rewrites the slot before the last beat (10 steps)
   * - Packet length one frame longer than the waiting count, cycle model
     - Packet reads a slot that is not committed

Findings
~~~~~~~~

The models found three points, which the design above now covers.

- *A resent packet can carry more frames than the cut one.* The packet length is decided at the start from the frames waiting. Take two frames on their way to the packet FIFO. Frame 0 is committed and seen by the transmit side, its timeout ends and a packet of one frame starts. Frame 1 is committed and seen by the transmit side. An Ethernet transmit reset cuts the packet, and the next packet, with the same packet sequence number, carries frames 0 and 1. No frame is lost or repeated, but the statement that the resent packet carries the same frames does not hold. We propose to keep the frame count of the packet on the wire in a register reset only by configuration, like the release pointer, and to take it for the first packet after a transmit reset. The first model holds this count, and a testbench can then compare the resent packet with the cut one byte for byte.
- *A level registered from the current pointers lets a read follow an empty ring.* The read commits in its last cycle, so in the next cycle a level register loaded from the pointers before that commit still shows the frame. With one frame in the ring and room in the packet FIFO, the mover writes frame 0, reads it into the packet FIFO and at once starts a second read of the empty ring slot, whose old contents would be committed as a frame. The packet FIFO level is one low in the same cycle, so it could also overrun a frame that has not been sent. The levels that decide an access must be loaded from the next values of the pointers. The second model does so and passes. A write alone is safe with the older level, because its precharge cycle follows its last beat, and we checked this with stale levels for writes only. The packet builder is also safe with a count registered from the current pointers, even without the gap, because the frame check sequence separates its last read from the next start.
- *A pointer synchronizer must keep its value through its domain's reset.* Neither pointer is reset, but the text leaves the synchronizer flops open. If a memory reset clears the copy of the derandomizer write pointer while the read pointer stays at 1, the level seen after the initialization is 3 and the mover reads a slot that holds no frame (one frame built, written to SDRAM, memory reset, initialization, next write). The same holds for the copy of the packet FIFO write pointer in a transmit reset (one frame sent and released, transmit reset, the level reads 3) and for the copy of the release pointer in a memory reset. In the design the 200 µs initialization hides the two memory-domain cases, because the synchronizers copy the pointers again long before the first access, but nothing holds the packet builder after a transmit reset. The synchronizer flops of every Gray pointer are therefore reset by configuration only.

The first two cases can become testbench cases. The first needs a transmit reset between the start of a one-frame packet and the end of its frame check sequence, with a second frame committed to the packet FIFO in between, and compares the two packets. The second needs a single accept on an idle readout with the link enabled, and the extra frame read from the empty ring slot breaks the rule that event sequence numbers never repeat. The third opens a window of two cycles after a transmit reset, which a testbench is unlikely to hit, so it is better checked by a rule that no synchronizer flop of a pointer has a domain reset.

Limits
~~~~~~

- Only the event sequence number travels with a frame. Frame words, the empty mark, the accept queue and the owed count are outside the models, so the rule for empty frames after a core reset is not checked here.
- Buffers of 2 frames and packets of 2 stand for 128, 2\ :sup:`20`, 64 and 16. At most 7 frames are in flight or lost at once, a bound of the model.
- Refresh, the initialization time, the throttle, the pause timer and ``ETH_CONTROL.enable`` are left out. Each only delays a step, which the models already allow.
- Pointers are stored with the oldest one below the buffer depth. A shift of every pointer of a buffer by its depth keeps every slot and level, and it halves the states per buffer.
- The drain property asks for one path on which every frame is delivered, not every path. In the first model every step in drain advances a pointer, a copy or an access toward a bound, so no cycle exists that delivers nothing. The cycle model allows idle cycles, so there it rests on the path alone.
- The cycle model has no resets, a 3-cycle write, a 2-cycle read and a gap of one cycle, against 23 cycles per access and 12 idle bytes in the design.

Assumptions
-----------

- A PLL that loses lock or is reset stops its outputs without runt pulses. The core-clock registers of the builder and the derandomizer write side rely on it, and it was not found in the material we had.
- The supervisor's reaction to the throttle is that of the derandomizer depth budget in the specification.
