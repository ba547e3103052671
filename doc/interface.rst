Level-0 decision unit interface
===============================

The unit sits between six trigger source boards and the readout supervisor. The source links, the crossing clock and the decision output are LVDS on the 2.5 V banks of the left and right sides (banks 2, 3, 6 and 7). The SDRAM, the Ethernet PHY and the timing lines use LVCMOS33 on the 3.3 V top banks (0 and 1), and the register bus uses LVCMOS33 on the 3.3 V bottom bank (4). What is seen at each port and register is given here. The frame formats, the register map and the decision rules are those of the Level-0 decision unit specification, and the timing margins those of the I/O timing budget.

Ports
-----

The reset state is what an output shows after configuration while the logic behind it is in reset. Until configuration ends every pin is high-impedance, so the board holds ``throttle_out`` high and ``phy_reset_n`` and ``sdram_cke`` low with resistors.

.. list-table::
   :header-rows: 1
   :widths: 17 6 9 6 22 22 18

   * - Port
     - Dir.
     - Standard
     - Bank
     - Clock and timing
     - Function
     - Reset state
   * - ``xing_clk_p``
     - in
     - LVDS
     - 7
     - 40 MHz, on a PLL input pin
     - Crossing clock, reference of the crossing PLL
     - (input)
   * - ``dec_clk_p``
     - out
     - LVDS
     - 7
     - 240 MHz output edge clock
     - Forwarded clock of the decision lanes, edge aligned
     - Still while the crossing PLL is unlocked, running otherwise
   * - ``dec_lane_p[1:0]``
     - out
     - LVDS
     - 7
     - Both edges of ``dec_clk_p``, 480 Mb/s, a word from every T(n) + 2 ticks
     - Decision word and its CRC
     - Zero words while the core is in reset, still while the crossing PLL is unlocked
   * - ``calo_clk_p``
     - in
     - LVDS
     - 6
     - 240 MHz, primary clock pin PCLKT6_0
     - Calorimeter forwarded clock
     - (input)
   * - ``calo_lane_p[7:0]``
     - in
     - LVDS
     - 6
     - Both edges of ``calo_clk_p``, 480 Mb/s
     - Calorimeter lanes
     - (input)
   * - ``muon0_clk_p``
     - in
     - LVDS
     - 6
     - 240 MHz, PCLKT6_1
     - Muon quadrant 0 forwarded clock
     - (input)
   * - ``muon0_lane_p[2:0]``
     - in
     - LVDS
     - 6
     - Both edges of ``muon0_clk_p``
     - Muon quadrant 0 lanes
     - (input)
   * - ``muon1_clk_p``
     - in
     - LVDS
     - 2
     - 240 MHz, PCLKT2_0
     - Muon quadrant 1 forwarded clock
     - (input)
   * - ``muon1_lane_p[2:0]``
     - in
     - LVDS
     - 2
     - Both edges of ``muon1_clk_p``
     - Muon quadrant 1 lanes
     - (input)
   * - ``pileup_clk_p``
     - in
     - LVDS
     - 2
     - 240 MHz, PCLKT2_1
     - Pile-up forwarded clock
     - (input)
   * - ``pileup_lane_p[1:0]``
     - in
     - LVDS
     - 2
     - Both edges of ``pileup_clk_p``
     - Pile-up lanes
     - (input)
   * - ``muon2_clk_p``
     - in
     - LVDS
     - 3
     - 240 MHz, PCLKT3_0
     - Muon quadrant 2 forwarded clock
     - (input)
   * - ``muon2_lane_p[2:0]``
     - in
     - LVDS
     - 3
     - Both edges of ``muon2_clk_p``
     - Muon quadrant 2 lanes
     - (input)
   * - ``muon3_clk_p``
     - in
     - LVDS
     - 3
     - 240 MHz, PCLKT3_1
     - Muon quadrant 3 forwarded clock
     - (input)
   * - ``muon3_lane_p[2:0]``
     - in
     - LVDS
     - 3
     - Both edges of ``muon3_clk_p``
     - Muon quadrant 3 lanes
     - (input)
   * - ``osc_25m``
     - in
     - LVCMOS33
     - 1
     - 25 MHz, on a PLL input pin
     - Local oscillator for the clock-loss monitor and the memory and Ethernet PLLs
     - (input)
   * - ``bcr_in``
     - in
     - LVCMOS33
     - 1
     - Crossing clock, sampled at tick phase 1
     - Bunch-counter reset
     - (input)
   * - ``accept_in``
     - in
     - LVCMOS33
     - 1
     - Crossing clock, sampled at tick phase 1
     - Accept
     - (input)
   * - ``throttle_out``
     - out
     - LVCMOS33
     - 1
     - Memory clock, asynchronous to the crossing clock
     - High asks the supervisor to stop accepting
     - High
   * - ``sdram_clk``
     - out
     - LVCMOS33
     - 0
     - 120 MHz memory clock through ODDRX1F, rising half a cycle after the commands
     - SDRAM clock
     - Still while the memory PLL is unlocked
   * - ``sdram_cke``
     - out
     - LVCMOS33
     - 0
     - ``sdram_clk``
     - Clock enable
     - Low
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - LVCMOS33
     - 0
     - ``sdram_clk``
     - Command
     - High
   * - ``sdram_ba[1:0]``, ``sdram_a[12:0]``
     - out
     - LVCMOS33
     - 0
     - ``sdram_clk``
     - Bank and address
     - Low
   * - ``sdram_dqm[3:0]``
     - out
     - LVCMOS33
     - 0
     - ``sdram_clk``
     - Byte masks
     - High
   * - ``sdram_dq[31:0]``
     - inout
     - LVCMOS33
     - 0 (bits 22:0), 1 (bits 31:23)
     - ``sdram_clk``, read data taken 12.5 ns after the clock edge that launched them
     - Data
     - High-impedance
   * - ``rgmii_txc``
     - out
     - LVCMOS33
     - 1
     - 125 MHz, 1.8 ns after the transmit data
     - Transmit clock
     - Still while the Ethernet PLL is unlocked
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - LVCMOS33
     - 1
     - Both edges of the 125 MHz transmit clock
     - Transmit control and data
     - Low
   * - ``rgmii_rxc``
     - in
     - LVCMOS33
     - 0
     - 125 MHz, PCLKT0_0
     - Receive clock, delayed by the PHY
     - (input)
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - LVCMOS33
     - 1
     - Both edges of ``rgmii_rxc``
     - Receive control and data
     - (input)
   * - ``phy_mdc``
     - out
     - LVCMOS33
     - 1
     - transmit, divided by 64
     - Management clock of the link-status poll
     - Low
   * - ``phy_mdio``
     - inout
     - LVCMOS33
     - 1
     - ``phy_mdc``
     - Management data. Driven on the falling edge of ``phy_mdc`` for the read command, sampled on the rising edge for the answer, released otherwise (the board pulls it up)
     - High-impedance
   * - ``phy_reset_n``
     - out
     - LVCMOS33
     - 1
     - Oscillator
     - PHY reset
     - Low for 10 ms after configuration, then high
   * - ``bus_clk``
     - in
     - LVCMOS33
     - 4
     - 33 MHz, through fabric routing
     - Register bus clock
     - (input)
   * - ``bus_reset_n``
     - in
     - LVCMOS33
     - 4
     - Sampled on the falling edge of ``bus_clk``
     - Reset of the register bus domain
     - (input)
   * - ``bus_cs_n``, ``bus_ale``, ``bus_we_n``
     - in
     - LVCMOS33
     - 4
     - Sampled on the falling edge of ``bus_clk``
     - Transfer control
     - (input)
   * - ``bus_ad[15:0]``
     - inout
     - LVCMOS33
     - 4
     - Sampled on the falling edge, driven from the rising edge
     - Address and data
     - High-impedance
   * - ``bus_rdy``, ``bus_err``
     - out
     - LVCMOS33
     - 4
     - Rising edge of ``bus_clk``
     - End of a transfer and its error flag
     - Low

T(n) is the rising edge of the crossing clock at ``xing_clk_p`` that starts local crossing n, and a tick is 8.333 ns. The pins of every port are in the pin plan, and the data-sheet figures behind the timing columns are in the I/O timing budget.

Trigger links
-------------

Each source sends 12 bits per lane per crossing on both edges of its centred 240 MHz forwarded clock, with the framing, CRC and bunch ID of the specification (Source links). The clock duty cycle must stay within 49 % to 51 % at the pins. The unit finds the word boundary itself and needs no training pattern. A source is locked within 92 crossings of a clean start and is captured in local crossing n when the first bit of its frame reaches the pins within 1 tick of T(n) + (b - 9) ticks, where b is its ``SRC_CONFIG.boundary``.

A stopped forwarded clock is seen within 1 µs and resets only that source's receiver. The source is then invalid, so only the conditions built on it are disabled, and it locks again by itself when its clock returns.

Timing lines
------------

The supervisor drives ``bcr_in`` and ``accept_in`` synchronous to the crossing clock. A line is high for exactly one crossing per event, and a line held high for two crossings gives two events. The lines may change only within 4 ns of the rising edge of ``xing_clk_p`` at our pins. The core takes them on the core clock edge that starts tick phase 1, 8.33 ns after T(n), which leaves at least 4.3 ns of setup and 12.7 ns of hold at the pins.

- An accept sampled in local crossing a is for decision crossing a - ``ACCEPT_LATENCY``. At most one accept is sampled per crossing.
- Accepts are taken whenever the crossing PLL is locked, also while the core is in reset and while ``throttle_out`` is high. While the PLL is unlocked no accept is seen, and the supervisor must send none, because ``throttle_out`` is high and ``dec_clk_p`` is still.
- The bunch-counter reset is expected once per orbit at a fixed bunch. It is ignored while the core is in reset. The first one after a core reset, or after ``CONTROL.bcr_rearm``, is adopted, and later ones are checked (see Bunch counter and checks in the specification).

``throttle_out`` is a level. High asks the supervisor to stop accepting, and the unit assumes that the supervisor sends no accept more than 2.0 µs after ``throttle_out`` rises at our pin (assumed, see Derandomizer, SDRAM buffer and throttle in the specification). It changes on the memory clock, so the supervisor must synchronize it. It is high from configuration until the SDRAM is ready and the core runs, while the core is in reset, and while the derandomizer or the SDRAM buffer is above its watermark. The throttle is advisory, and every accept that arrives while it is high still yields a frame.

Decision output
---------------

The word for decision crossing d leaves on ``dec_lane_p`` with its first bit at T(d + 7) + 2 ticks, 16.7 ns after the crossing-clock edge that starts local crossing d + 7. Each lane then sends 12 bits, most significant first, one every 2.083 ns.

========  ==========================================
Lane      Bits 11 to 0
========  ==========================================
0         decision word [11:0]
1         CRC [7:0], decision word [15:12]
========  ==========================================

The CRC is the link CRC of the specification taken over the 16-bit word. ``dec_clk_p`` rises at the start of bits 11, 9, 7, 5, 3 and 1 and falls at the start of bits 10, 8, 6, 4, 2 and 0, so it is edge aligned and the receiver delays it by a quarter period (1.042 ns). From the first bit of a crossing's frame at the input pins to the first bit of its decision, with alignment delays at zero and the source at its nominal arrival phase, the latency is 30 ticks (250 ns). The output time is tied to the crossing clock alone, so the latency is the same after every reset, relock and reconfiguration.

The supervisor sees one of four states.

.. list-table::
   :header-rows: 1
   :widths: 34 16 26 24

   * - Unit state
     - ``dec_clk_p``
     - Words
     - Supervisor's view
   * - Running, decision valid
     - running
     - decisions with the valid bit set
     - valid
   * - Running, decision not valid (counter not adopted, an enabled source neither locked nor dead, pipeline not yet refilled, reload after a core reset not yet applied)
     - running
     - valid bit 0, decision, forced and timing bits 0, bunch ID present
     - invalid
   * - Core in reset, crossing PLL locked
     - running
     - all-zero words, whose CRC fails
     - invalid
   * - Crossing PLL unlocked (crossing clock lost, relock)
     - still
     - none
     - invalid, the last word is discarded after two crossings without a clock edge

Words sent between the last edge of a stopping crossing clock and the stop of ``dec_clk_p``, at most 1 µs later, are not specified. After the crossing clock returns, ``dec_clk_p`` restarts with zero words, the words then carry valid 0, and valid rises within 20 ms of the return (17.53 ms worst case with the budget figures and ``DEAD_TIMEOUT`` at 16). The first valid word is for a crossing captured after the relock.

SDRAM
-----

The buffer is one 16M x 32 SDR SDRAM (64 MiB, 4 banks of 8,192 rows of 512 columns) at 120 MHz. Its organization, the address of each frame and its bandwidth are in the specification (Derandomizer, SDRAM buffer and throttle).

- After the memory domain leaves reset, the controller waits 200 µs with ``sdram_cke`` high and no-operation commands, precharges all banks, issues 8 auto-refresh commands and loads the mode register with 0x033 (CAS latency 3, sequential bursts of 8). The 200 µs and the 8 refreshes are assumed and must be checked against the data sheet of the part.
- Each frame moves as two bursts of 8 in one row, 16 beats in a row on ``sdram_dq``, and the second command carries auto-precharge. All four byte masks are low in a frame.
- One auto-refresh command is issued every 7.8 µs (8,192 in 64 ms, assumed, as in the I/O timing budget).
- The other command timings are those of the part's data sheet, rounded up to whole 8.33 ns cycles. They are checked by the testbench's SDRAM model.

Ethernet PHY
------------

The link runs at 1000 Mb/s only, full duplex, over RGMII. The PHY must come up in that mode with its receive delay on and its transmit delay off, set by its configuration straps. The unit shifts ``rgmii_txc`` by 1.8 ns in its PLL. It uses the management interface only to read the link-status bit of the basic status register (register 1, bit 2) of the PHY at ``ETH_CONTROL`` bits 12:8, once every 34 µs with ``phy_mdc`` at about 1.95 MHz, and starts no packet while the link is down or ``rgmii_rxc`` is absent.

- ``phy_reset_n`` is held low for 10 ms after configuration (assumed, no PHY figure was available) and then stays high.
- Packets carry 1 to 16 frames as in the specification (Packets), with the standard preamble and a gap of 12 bytes. They are sent only while ``ETH_CONTROL.enable`` is set. Clearing it ends transmission after the packet being sent, and frames then wait in the SDRAM buffer.
- A PAUSE frame (EtherType 0x8808, opcode 0x0001, sent to 01-80-C2-00-00-01 or to ``ETH_SOURCE_MAC``, at least 64 bytes long, received without error and with a good frame check sequence) stops transmission after the packet being sent for its quanta of 512 ns, counted from its reception. A later PAUSE frame restarts the time with its own quanta, and quanta 0 ends the pause. All other received frames are ignored.

Register bus
------------

The transfer protocol is that of the specification (Register bus). The host must wait for ``bus_rdy``, which comes within 64 cycles of the address cycle. The unit drives ``bus_ad`` only in the cycle in which it asserts ``bus_rdy`` for a read and releases it at the next rising edge. ``bus_err`` is valid only with ``bus_rdy``. A bus reset reaches the bus side on a later ``bus_clk`` edge than the one that samples ``bus_reset_n`` low, so the transfer in progress can still end normally. The specification gives that edge and every outcome (Register bus). A transfer whose address cycle is the first cycle after ``bus_reset_n`` rises is served normally.

Registers
---------

The addresses and bit layouts are those of the register map in the specification. Each register lives in one clock domain, and a transfer to a register whose domain is in reset ends with ``bus_err`` and changes nothing. Registers of the core domain are refused from the start of a core reset, or while the crossing PLL is unlocked, until the bus side has seen the core leave reset, at most 3 bus cycles after it does. Every error read returns 0xDEAD.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Register
     - Domain
     - Access
     - Rules and side effects
   * - ``ID``, ``VERSION``
     - bus
     - R
     - Constant. A write ends with ``bus_err``.
   * - ``CONTROL``
     - bus
     - W
     - Reads 0. Each bit written as 1 starts one action and holds nothing, so every bit is self-clearing. ``core_reset`` resets the core, whose active decision settings then hold their reset values until the reload applies the committed ones. ``bcr_rearm`` makes the next bunch-counter reset adopted. ``clear_counters`` sets every 16-bit counter of the core to 0 (``BCR_ERRORS``, ``FRAMES_EMPTY`` and the ``SRC_*`` counters, not ``RATE``). ``clear_status`` clears ``STATUS.bcr_error`` and the phases seen in ``SRC_STATUS``. The write is always accepted. Bits 1 to 3 written while the core is in reset are dropped, because the reset clears the same state.
   * - ``STATUS``
     - bus
     - R
     - Synchronized copies, each at most 3 bus cycles behind its source. Bits 2, 3, 4 and 13:8 read 0 while the core is in reset or the crossing PLL is unlocked. Bit 4 stays set until ``clear_status`` or a core reset. Bit 5 follows ``throttle_out`` at all times. Bit 6 equals ``COMMIT.pending``. A write ends with ``bus_err``.
   * - ``COMMIT``
     - bus
     - RW
     - A write with bit 0 set requests a commit, and bit 1 asks for a prescaler reset with it. A read returns ``pending`` in bit 0 and the request toggle in bit 1, which every taken request inverts and only configuration resets. A request while ``pending`` reads 1 ends with ``bus_err`` and is dropped, never held. A write with bit 0 clear does nothing. A request has been taken exactly when its write ends without ``bus_err``. ``pending`` reads 1 from the end of that write, through the load (535 ticks) and the wait for the next orbit start, until 9.5 to 12.3 crossings after the apply, 4.74 µs to 93.9 µs in all. It also reads 1 from the first bus cycle in which ``STATUS`` shows the core in reset until the reload after the reset has applied, and falls 4.59 to 4.73 µs after ``STATUS`` first shows the core out of reset, or 8.99 to 9.13 µs when the reload completes an owed commit (see the specification, Configuration). Any write while the core is in reset ends with ``bus_err``.
   * - ``COMMIT_ORBIT``
     - core
     - R, 32-bit
     - ``ORBIT`` value of the crossing where the last commit applied, loaded 20 ticks after the apply. It reads 0 from a core reset, and a reload leaves it at 0, because it applies in the first orbit after the release. After a ``bcr_rearm`` two commits can show the same value, so ``COMMIT`` bit 1 is the way to learn whether a request was taken.
   * - ``ORBIT``
     - core
     - R, 32-bit
     - 0 after a core reset and at adoption, then one more at every wrap of the bunch count.
   * - ``BCR_ERRORS``, ``SRC_CRC_ERRORS``, ``SRC_BCID_ERRORS``, ``SRC_LOCK_LOSSES``, ``SRC_CLOCK_LOSSES``, ``SRC_MISSING``
     - core
     - R
     - 16-bit counters that stop at 0xFFFF. They read 0 after a core reset and after ``clear_counters``.
   * - ``FRAMES_EMPTY``
     - core
     - R
     - 16-bit counter that stops at 0xFFFF. It keeps its count through a core reset, as the event sequence number does, and reads 0 after ``clear_counters``.
   * - ``RATE_WINDOW_NUMBER``, ``RATE``
     - core
     - R, ``RATE`` 32-bit
     - The last complete window. Both read 0 after a core reset until the first window ends.
   * - ``DERANDOMIZER_LEVEL``
     - core
     - R
     - Frames in the derandomizer, 0 to 128, at most 2 crossings old.
   * - ``SRC_STATUS``, ``SRC_LAST_BCID``
     - core
     - R
     - Reset to 0 by a core reset, with the source in Hunt.
   * - Decision settings (type S, 0x1000 to 0x13FF)
     - bus
     - RW
     - Held in the staging image, with the reset values of the register map. They are set at configuration only, and neither ``bus_reset_n`` nor a core reset changes them. A read returns the bits that the register map names as last written, not the active value, and the other bits read 0. A write while ``COMMIT.pending`` is 1 ends with ``bus_err`` and changes nothing. A read is served at any time, also during a load and a core reset.
   * - Other settings (type S)
     - bus
     - RW
     - Quasi-static registers with the reset values of the register map, and ``THROTTLE_HIGH`` 32 and ``THROTTLE_LOW`` 16 frames. They are set at configuration only, and neither ``bus_reset_n`` nor a core reset changes them. A core reset returns the active settings to their reset values, except ``THROTTLE_*`` and ``ETH_*``, which keep their active values. The reload restores those of the last commit. A read returns the 16 bits last written, not the active value. Writes are refused as for the decision settings. No setting is range checked, and a value outside the range of the register map gives results that are not specified.
   * - ``MEM_CONTROL``
     - core
     - RW
     - Writing bit 0 arms a spy capture. Reads give bit 0 set while a capture is armed or running and bit 1 (``spy_done``) set from the end of a capture until the next arm. An arm while armed or running ends with ``bus_err``. A core reset cancels a capture and clears both bits.
   * - ``MEM_SELECT``, ``MEM_ADDRESS``
     - core
     - RW
     - 0 after a core reset. ``MEM_ADDRESS`` steps after every ``MEM_DATA`` access that ends without an error (see Memory window in the specification).
   * - ``MEM_DATA``
     - core
     - RW
     - Ends with ``bus_err`` and changes nothing for a write to a spy memory, a read of a spy memory while a capture is armed or running, any access to the injection memory of a source that is injecting, and source 6 or 7.

The 32-bit values are ``COMMIT_ORBIT``, ``ORBIT``, ``CHAN_RATIO``, ``RATE``, ``ETH_DEST_IP`` and ``ETH_SOURCE_IP``. Their low half is at the lower address, except for the two IP addresses, whose low half is at the higher address (0x4007 and 0x4009). One holding register serves the high halves of all writes and one latch the high halves of all reads, so the host must write the high half and then the low half of one value, and read the low half and then the high half, with no access to another 32-bit value in between. The high half of a read-only value follows the error rules of its low half. Unmapped addresses end with ``bus_err``.

Where requests meet
-------------------

Each case gives the outcome, or says that the order is free and what either order gives.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A setting written while a commit is pending (its load, the wait for the orbit start, the apply and the 25 ticks after it)
     - Refused with ``bus_err`` and no change until ``COMMIT.pending`` reads 0. A read of a setting is served and returns the staged value, which is the one being loaded. Other registers are served as usual.
   * - ``COMMIT.request`` during a load, during the apply or in the 25 ticks after it
     - Refused with ``bus_err`` and dropped, not held. The commit in progress goes on unchanged.
   * - ``COMMIT.request`` right after an apply
     - Taken when its write is decided in a bus cycle in which ``COMMIT.pending`` reads 0, and refused with ``bus_err`` before. ``pending`` falls 9.5 to 12.3 crossings after the apply, so a request in that interval can get either outcome. A taken request starts its load in the core 38.6 to 63.6 ns after its ``bus_rdy``, one bus cycle and the synchronizer later, never before 25 ticks after the apply.
   * - A setting or ``COMMIT.request`` written during a core reset or the reload after it
     - Refused with ``bus_err`` and no change, from the first bus cycle in which ``STATUS`` shows the core in reset until ``COMMIT.pending`` falls, 4.59 to 4.73 µs after ``STATUS`` first shows the core out of reset (8.99 to 9.13 µs when the reload completes an owed commit). ``COMMIT.pending`` reads 1 throughout. A write that ended before the bus side saw the reset stays in the staging image and is not part of the reload. It goes live only with a later commit.
   * - A bus access to a register whose domain is in reset
     - ``bus_err`` within 64 cycles, 0xDEAD for a read, and no change.
   * - A core access in flight when a core reset begins that the unit started itself (crossing-clock loss, loss of lock)
     - Ends normally if the core served it before the reset, otherwise with ``bus_err`` and no change. It is never served after the reset ends.
   * - ``CONTROL.core_reset`` and a bus transfer to the core
     - They cannot overlap, because the bus has one master and one transfer at a time. The ``CONTROL`` write ends normally, and every core access after it ends with ``bus_err`` until ``STATUS`` shows the core out of reset.
   * - A commit taken and not yet applied when the core is reset (during its load, while it waits for the orbit start, or in the first 20 ticks of its apply)
     - Completed, never dropped. After the release the loader copies the staging image into the committed image and reloads the chains from it, and the commit applies with a prescaler reset at crossing 354 after the release, together with its other settings. A commit whose apply had passed those 20 ticks before the reset is reloaded from the committed image and applies again at crossing 178 after the release, with its other settings from their committed copies.
   * - A commit requested near the end of an orbit
     - With its ``bus_rdy`` in crossing k, the commit applies at the first orbit start at or after crossing k + 182. An orbit start at crossing k + 180 or k + 181 can be taken or missed, and ``COMMIT_ORBIT`` tells which.
   * - ``bus_reset_n`` during a load
     - The load goes on and applies as it would have without the reset. ``COMMIT.pending`` keeps reading 1, because the freeze belongs to the core.
   * - A transfer in the first bus cycle after a bus reset, during a load
     - A write of a setting or a ``COMMIT`` request ends with ``bus_err`` and changes nothing. A read of a setting is served with the staged value, and ``COMMIT`` reads 1 in bit 0.
   * - A transfer in the first bus cycle after a core reset that cut a load short
     - A write of a setting or a ``COMMIT`` request ends with ``bus_err`` and changes nothing, because the reload keeps ``COMMIT.pending`` at 1. A read of a setting is served with the staged value, and ``COMMIT`` reads 1 in bit 0. A core register such as ``COMMIT_ORBIT`` follows the rule for core registers after a core reset, and a served read of ``COMMIT_ORBIT`` returns 0.
   * - A bunch-counter reset before the reload after a core reset has applied
     - Ignored, neither adopted nor checked, so no crossing decided on reset values is adopted. The first bunch-counter reset from the reload's apply crossing on is adopted.
   * - ``bus_reset_n`` during a ``COMMIT`` write
     - The commit is taken exactly when the unit asserts ``bus_rdy`` without ``bus_err`` for the write, which it still does for a write decided before the reset reaches the bus side (specification, Register bus). A host that missed the response reads ``COMMIT`` bit 1 and compares it with the value that it read before the write.
   * - ``bus_reset_n`` during a write of a setting
     - The write is either complete or absent. A write that the unit decided before the reset reached the bus side completes in the staging image, both halves of a 32-bit value included, whether or not it was answered (specification, Register bus), and a readback tells which. A transfer decided in the first bus cycles after the reset waits until that write has ended.
   * - A bunch-counter reset in the crossing where a commit applies
     - The settings are applied at tick phase 0 and the line is sampled at phase 1, so the commit is not moved. A checked reset is checked as usual. An adopting reset gives that crossing the count ``BCR_PRESET`` from then on. An adopting reset in the last crossing before the boundary re-numbers that crossing first, so the commit waits for the next crossing that the new count numbers 0.
   * - An accept while ``throttle_out`` is high
     - Honoured. A frame is built and sent as for any other accept, and decisions are not affected.
   * - Two accepts for the same crossing
     - Cannot happen, because one accept is sampled per crossing. Two accepts name the same decision crossing only across a commit that raises ``ACCEPT_LATENCY``, and each then yields its own frame with its own event sequence number.
   * - An accept while the core is in reset, or in the last crossing before a core reset begins
     - Counted while the crossing PLL is locked. Its frame is built after the reset, with its empty flag set.
   * - Accepts with the derandomizer full
     - Counted as owed and given frames in order once there is space, empty if the crossing record has left the ring. Event sequence numbers stay continuous.
   * - A spy capture and a read of the spy memory
     - The read is refused with ``bus_err`` from the arm until ``spy_done`` reads 1. A read never returns a mixture of two captures.
   * - An injection memory written while its source is injecting
     - Refused with ``bus_err``, as is a read. A commit that turns injection on or off and an access in the same crossing meet in a free order, and the access is then either served whole or refused.
   * - ``clear_counters`` or ``clear_status`` and a counted event
     - The clear acts in one tick, a few ticks after the write, and an event in that tick counts as the first one after the clear.
   * - Two reads of ``RATE`` counters across a window boundary
     - Each 32-bit read is consistent, but two counters may come from different windows. ``RATE_WINDOW_NUMBER`` read before and after tells.
   * - A 32-bit value accessed with another 32-bit access between its halves
     - The one holding register or latch now holds the other value's high half, so the host must not interleave them.
   * - ``bus_reset_n`` during a transfer
     - A transfer answered before the reset reaches the bus side ends normally, and any other gets no response (specification, Register bus). A core access already handed over is completed by the core, and the first transfer after the reset waits for it.
   * - A PAUSE frame during a packet
     - The packet is sent whole. The quanta count from the end of the PAUSE frame, and no packet starts before they have passed.
