Level-0 decision unit specification
====================================

The unit receives the trigger candidates of six source boards on 22 LVDS lanes, decides every 40 MHz bunch crossing and sends a 16-bit decision to the readout supervisor ten crossings after the crossing's first input bit. For every crossing that the supervisor accepts, a 64-byte frame leaves over Gigabit Ethernet, sixteen frames to a UDP packet, through an SDRAM buffer. The device is an LFE5U-85F in CABGA756, first at speed grade 8 and then at grade 7 with the same pins, rates, latency and unit counts.

The reference for the trigger functions is the thesis *Conception de l'unité de décision de niveau 0 du détecteur LHCb*. Our copy ends in section 3.2.1, so it gives the role of the unit (chapter 3, section 3.1), the 16-bit decision word at 40 MHz, the fixed latency and the sixteen consecutive accepts (section 2.2.4), and the input budget of section 3.2.1. Everything below that the thesis does not fix is decided here, and this document is then the reference.

We use these terms throughout.

- A *tick* is one period of the 120 MHz core clock, 8.333 ns. A crossing has three ticks, numbered by their *phase* 0, 1 and 2. Phase 0 starts on the rising edge of the crossing clock.
- The *local bunch count* BC(n) of local crossing n runs from 0 to 3,563 and wraps. An *orbit* is one wrap.
- A *decision crossing* is the local crossing whose data a decision is about (see Arrival alignment).

Source links
------------

Sources and lanes
~~~~~~~~~~~~~~~~~

======  ================  =====  ===========  ================
Index   Source            Lanes  Frame bits   Forwarded clock
======  ================  =====  ===========  ================
0       Calorimeter       8      96           ``calo_clk``
1       Muon quadrant 0   3      36           ``muon0_clk``
2       Muon quadrant 1   3      36           ``muon1_clk``
3       Muon quadrant 2   3      36           ``muon2_clk``
4       Muon quadrant 3   3      36           ``muon3_clk``
5       Pile-up           2      24           ``pileup_clk``
======  ================  =====  ===========  ================

Every lane carries 12 bits per crossing at 480 Mb/s, most significant bit first, on both edges of the source's 240 MHz forwarded clock. The forwarded clock is centred, so its edges fall in the middle of the bits, and its duty cycle must stay between 49% and 51% at the source's pins (see the input and output timing budget). A frame may start on either edge. A source's frame F has 12 x L bits for L lanes. Lane k carries F[12k+11:12k], and all lanes of a source start their word on the same forwarded-clock edge.

Frame layout
~~~~~~~~~~~~

Lane 0 of every source carries the bunch ID and the CRC.

=========  =================================  ===========================================
Lane       Bits [11:8]                        Bits [7:0]
=========  =================================  ===========================================
0          bunch ID [3:0]                     CRC [7:0]
=========  =================================  ===========================================

The other lanes carry the payload.

===========  ====  ============================================================
Source       Lane  Contents, bit 11 to bit 0
===========  ====  ============================================================
Calorimeter  1     electron region [3:0], electron E\ :sub:`T` [7:0]
Calorimeter  2     photon region [3:0], photon E\ :sub:`T` [7:0]
Calorimeter  3     hadron region [3:0], hadron E\ :sub:`T` [7:0]
Calorimeter  4     local pi0 region [3:0], local pi0 E\ :sub:`T` [7:0]
Calorimeter  5     global pi0 region [3:0], global pi0 E\ :sub:`T` [7:0]
Calorimeter  6     sum E\ :sub:`T` [11:0]
Calorimeter  7     sum E\ :sub:`T` [13:12], SPD multiplicity [9:0]
Muon         1     candidate 0 position [3:0], candidate 0 p\ :sub:`T` [7:0]
Muon         2     candidate 1 position [3:0], candidate 1 p\ :sub:`T` [7:0]
Pile-up      1     second peak height [3:0], multiplicity [7:0]
===========  ====  ============================================================

The CRC is CRC-8 with generator x\ :sup:`8` + x\ :sup:`2` + x + 1 (0x07), initial value 0xFF, no reflection and no final inversion. It covers F[12L-1:8] fed most significant bit first, that is the payload lanes from the highest and then the bunch ID. The initial value of 0xFF keeps an all-zero frame from passing, because a stuck link would otherwise lock.

The bunch ID carries the four low bits of the source's own bunch count for the crossing.

Word alignment and lock
~~~~~~~~~~~~~~~~~~~~~~~

The deserializer of each source has a bit slip of 0 to 11, shared by the lanes of the source. Each slip step moves the word boundary one bit later. The core checks the CRC of every captured frame and steps the slip as follows.

==========  =====================================================================  ====================================
State       Action per captured frame                                              Exit
==========  =====================================================================  ====================================
Hunt        Bad CRC or missing frame: one slip step, then ignore 4 crossings       good CRC: Verify
Verify      Count consecutive good frames                                          32 good: Locked. Bad: slip, Hunt
Locked      Bad CRC marks the crossing invalid and is counted                      4 consecutive bad: Hunt (lock loss)
==========  =====================================================================  ====================================

The good frame that ends Hunt is the first of the 32. CRC errors are counted only in Locked, and bunch-ID errors only for frames with a good CRC from a Locked source. A missing frame is taken as all zeros. It counts as a bad frame for the lock and is counted only in ``SRC_MISSING``. The lock state that the valid rules test is the state before the frame is checked, and it travels with the frame.

Loss of the forwarded clock sends the source to Hunt at once and is counted. A source that is not enabled stays in Hunt and its counters do not move. A full hunt over the 12 slip values takes at most 60 crossings, and lock follows after 31 more good frames.

Arrival alignment
-----------------

The source domain writes each complete frame into one of two holding registers in turn and then toggles a flag. The core synchronizes the flag and sees a *frame event* in one tick. The phase of that tick is the source's *arrival phase*, which is readable with the set of phases seen since the last clear.

Each source has a boundary phase b (register ``SRC_CONFIG.boundary``). At tick phase b of local crossing n the core captures the holding register of the last frame event seen in the three ticks before it, and that frame belongs to *capture crossing* n. A window with no frame event is a missing frame, which marks the source invalid for crossing n and is counted while the source's clock is present. We set b two phases after the measured arrival phase, so the arrival sits in the middle of its window and may drift one tick either way. The reset value of b is 2, and the value 3 acts as 2.

A frame event is seen 7 ticks after the frame's first bit reaches the pins (3 ticks of serial arrival and 4 of input register, deserializer, holding register and synchronizer), to within a fraction of a tick. A source is at its *nominal arrival phase* when the first bit of the frame for crossing n reaches the pins at T(n) - 7 ticks, where T(n) is the start of local crossing n. Its events then fall at phase 0, in the middle of the window of the reset boundary. In general, with boundary b, frames whose first bit arrives within 1 tick of T(n) + (b - 9) ticks are captured in crossing n. Events are seen on whole ticks, so the margin is one tick either way and not one and a half. A source must arrive within one tick of its nominal phase, which is set at the source board, and b then stays at 2. Other values of b are a commissioning aid, and they change the latency to 32 - b ticks. A frame that drifts out of its window lands in the neighbouring crossing, where the bunch-ID check flags it. Nothing is realigned automatically.

The CRC, bunch-ID and lock checks run on the holding register before the capture tick, because it is stable for two crossings. The captured frame and its validity are taken into the source's alignment memory at the capture tick of crossing n and read for local crossing n + 1 + D, where D is the source's alignment delay of 0 to 255 crossings. The memory holds 256 crossings. The captured word is held in a register at the end of the capture crossing and written from there at the end of phase 0 of the next crossing, the edge at which the memory is read. Only a delay of 1 reads the slot being written, and it takes the frame from the write register instead. A delay of 0 takes the capture itself. The memory has one clock. At local crossing m the decision path therefore reads, from each source, the frame of capture crossing m - 1 - D. The decision crossing is d = m - 1, and its decision carries bunch ID (BC(d) - ``LABEL_OFFSET``) mod 3,564. With all delays and offsets at zero, this is the bunch count at capture.

No read point depends on a fill level or on the order in which clocks started, so a given arrival phase always gives the same latency.

Bunch counter and checks
------------------------

After a core reset the bunch counter runs from 0 without reference, and decisions are invalid. The bunch-counter reset (``bcr_in``) and the accept (``accept_in``) are driven synchronous to the crossing clock, each high for exactly one crossing, and are sampled at tick phase 1.

- The first bunch-counter reset after a core reset sets the count of the crossing in which it is sampled to ``BCR_PRESET`` and marks the counter *adopted*. The orbit count is then 0.
- A later bunch-counter reset is checked. One that is sampled in a crossing whose count equals ``BCR_PRESET`` is correct. Any other is counted in ``BCR_ERRORS``, sets ``STATUS.bcr_error`` and is ignored.
- Writing ``CONTROL.bcr_rearm`` makes the next bunch-counter reset adopted as if it were the first.

An adopting reset renumbers the crossing in which it is sampled, so the decision and frame record of that crossing carry ``BCR_PRESET`` and orbit 0, its frames are checked against ``BCR_PRESET`` and the counter counts as adopted for its valid bit. Only its injection row is taken from the count before the reset, because the injection memory is read at tick phase 0, before the line is sampled. After a core reset that count runs free, so the injected payload of the first adopting crossing is not defined.

A frame of source s captured in crossing n passes the bunch-ID check when its bunch ID equals the four low bits of (BC(n) - ``SRC_CONFIG.arrival_offset``) mod 3,564.

Source validity
~~~~~~~~~~~~~~~

A source is valid for capture crossing n when all of these hold: it is enabled, its lock state is Locked, its forwarded clock is present, the frame is not missing, the CRC is good and the bunch ID passes. Each failure is counted in its own 16-bit saturating counter (see the register map). Validity travels with the frame through the alignment memory.

Once the bunch counter is adopted, each source counts the orbit boundaries it passes while it is enabled and not Locked. The count restarts when the source locks, when it is disabled and when the core is reset. An enabled source whose count reaches ``DEAD_TIMEOUT`` is marked *dead*, so a link that is lost at any time is marked dead within ``DEAD_TIMEOUT`` orbits. An orbit boundary is any crossing with BC = 0, including one set by an adopted bunch-counter reset. A dead source is still invalid, but no longer holds decisions invalid. It leaves the dead state when it locks.

Decision valid
~~~~~~~~~~~~~~

The valid bit masks only the decision, forced and timing bits of the output word. Channels fire, prescalers advance and counters and frames see the unmasked results whether or not the word is valid.

The valid bit of a decision is set when the bunch counter is adopted, the decision path holds a real crossing captured after the last core reset, the crossing is not before the apply crossing of the reload that followed that reset (see Configuration), and every enabled source is either Locked or dead. While valid is low, the decision, forced and timing bits are sent as 0.

Preparation and fields
----------------------

Muon sort
~~~~~~~~~

The eight muon candidates are numbered i = 2q + c for quadrant q and candidate c. They are sorted by p\ :sub:`T`, highest first. Equal p\ :sub:`T` values keep the lower candidate number first, so the sort is stable. A candidate from an invalid quadrant still takes part with its received value, but every field that depends on the sort is invalid unless all four quadrants are valid.

Field list
~~~~~~~~~~

The decision path uses 40 fields of 16 bits. Narrower quantities are zero-extended. Fields 0 to 23 are base fields and fields 24 to 39 are compound fields.

=====  ==========================  =====  ===========================================================
Field  Name                        Bits   Value and validity
=====  ==========================  =====  ===========================================================
0      ``calo_electron_et``        8      calorimeter
1      ``calo_photon_et``          8      calorimeter
2      ``calo_hadron_et``          8      calorimeter
3      ``calo_pi0_local_et``       8      calorimeter
4      ``calo_pi0_global_et``      8      calorimeter
5      ``calo_sum_et``             14     calorimeter
6      ``calo_spd_mult``           10     calorimeter
7-14   ``muon_pt1`` to ``_pt8``    8      sorted p\ :sub:`T`, highest first, all four quadrants
15     ``muon_pt_sum12``           9      ``muon_pt1`` + ``muon_pt2``, all four quadrants
16-19  ``muon_q0_max_pt`` to q3    8      larger p\ :sub:`T` of the quadrant's two candidates, that quadrant only
20     ``muon_count``              4      number of candidates with p\ :sub:`T` above 0, all four quadrants
21     ``muon_pt1_position``       6      quadrant [5:4] and position [3:0] of ``muon_pt1``, all four quadrants
22     ``pileup_mult``             8      pile-up
23     ``pileup_peak2``            4      pile-up
24-39  ``compound_0`` to ``_15``    16     compound generator output (see below)
=====  ==========================  =====  ===========================================================

Compound fields
~~~~~~~~~~~~~~~

Each of the 16 generators reads two base fields A and B (selects 0 to 23) and applies one operation. A select of 24 or more reads as an invalid field of value 0. The output is valid when both selected fields are valid, except for pass-through, which is valid when A is valid whatever B selects.

====  ====================  ============================================
Code  Operation             Result
====  ====================  ============================================
0     pass                  A
1     sum                   min(A + B, 65,535)
2     difference            max(A - B, 0)
3     absolute difference   \|A - B\|
4     minimum               min(A, B)
5     maximum               max(A, B)
6, 7  reserved              0, with the validity of the sum
====  ====================  ============================================

Elementary conditions
---------------------

Each of the 80 conditions selects one of the 40 fields and compares it with its own 16-bit threshold T.

====  ===========  ========
Code  Comparison   True when
====  ===========  ========
0     greater      F > T
1     less         F < T
2     equal        F = T
3     not equal    F ≠ T
====  ===========  ========

A select of 40 or more makes the condition invalid. A condition on an invalid field is false and invalid. The result is exactly that of a full 16-bit comparison. It is computed over the three ticks of a crossing from three 6-bit slices, most significant first (the top slice carries two leading zeros).

Channels and decision
---------------------

Channel matrix
~~~~~~~~~~~~~~

Each of the 32 channels has an enable bit and, for every condition i, an enable bit E[i] and an invert bit V[i]. Channel c fires when

- the channel is enabled, and
- at least one E[i] is set, and
- for every i with E[i] set, condition i is valid and (condition i XOR V[i]) is true.

An invalid condition therefore blocks every channel that uses it, whether or not it is inverted, so a dead link can never turn a veto into an accept. Channel enables reset to off.

Prescalers
~~~~~~~~~~

Each channel has a 32-bit ratio R and a 32-bit accumulator A. When the channel fires, the 33-bit sum A + R + 1 is formed, the channel passes when that sum reaches 2\ :sup:`32`, and A takes the low 32 bits of the sum. A channel therefore passes a fraction (R + 1) / 2\ :sup:`32` of its firings, and R = 0xFFFFFFFF passes all of them. The accumulators reset to 0 at a core reset and at a commit that asks for a prescaler reset. The sequence is fully deterministic.

Decision word
~~~~~~~~~~~~~

Each channel has a forced flag and a timing flag. With P the set of channels that passed:

====  ==========  =====================================================================
Bits  Name        Value
====  ==========  =====================================================================
0     decision    P is not empty
1     forced      P is not empty and every channel in P has its forced flag
2     timing      some channel in P has its timing flag
3     valid       see Decision valid
15:4  bunch ID    (BC(d) - ``LABEL_OFFSET``) mod 3,564
====  ==========  =====================================================================

Output lanes
~~~~~~~~~~~~

The word goes out on two LVDS lanes at 480 Mb/s with a 240 MHz forwarded clock (``dec_clk``), most significant bit first, both lanes starting together at a crossing boundary of the output grid. Lane 0 carries word [11:0]. Lane 1 carries CRC [7:0] in bits 11 to 4 and word [15:12] in bits 3 to 0, where the CRC is the link CRC above taken over the 16-bit word, most significant bit first. The forwarded clock is edge aligned. It rises at the start of bits 11, 9, 7, 5, 3 and 1 and falls at the start of the others, so the receiver delays it by a quarter period. The first bit of the decision for decision crossing d leaves at T(d + 7) + 2 ticks. When the core is in reset the lanes send all zeros, so a receiver sees a CRC error and treats the crossing as invalid, and the clock stops while the crossing PLL is unlocked.

Latency
-------

The latency runs from the first bit of a crossing's frame at the input pins to the first bit of its decision at the output pins, with alignment delays at zero. It is exactly 30 ticks (250 ns, ten crossings) for a source at its nominal arrival phase with the boundary at 2. A source earlier or later within its window sees the same output time, so its latency differs from 30 ticks by its own offset, which is under one tick. The output time depends only on the local crossing grid, so the latency is the same after every reset, relock and reload.

Both images run the decision path on the core clock, from the same RTL, in 17 stages. Edge e of the path is the core edge e ticks after T(d + 1), where the payload registers load, so the path runs from edge 1 to edge 17, the end of tick phase 1 of crossing d + 6. At edge 17 the lane registers take the decision word and the record registers take the crossing record. Each prescaler forms its carry a tick before its update, from the accumulator and ratio that the update tick will hold, so the prescalers register the decision, forced and timing bits at edge 16 together with the passed bits. The tick before edge 17 carries only the CRC of the decision bits into the lanes, because the CRC part from the word's upper bits is registered a tick earlier, so the CRC costs no tick. The first bit of the decision for decision crossing d leaves at T(d + 7) + 2 ticks. Times are in core ticks of 8.333 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Stage
     - Edges
     - Ticks
   * - Serial arrival of 12 bits
     -
     - 3
   * - Input register, deserializer, holding register, event at T(d)
     -
     - 4
   * - Capture window and checks, payload register loaded at T(d + 1)
     - 0
     - 3
   * - Field preparation and muon sort, base-field copies
     - 1 to 4
     - 4
   * - Compound generators
     - 5, 6
     - 2
   * - Crossbar slices and running comparison, condition results
     - 7 to 11
     - 5
   * - Condition results to the matrix, two register levels
     - 12, 13
     - 2
   * - Channel matrix, partial and final AND
     - 14, 15
     - 2
   * - Prescalers and decision bits
     - 16
     - 1
   * - Word CRC, lane and record registers
     - 17
     - 1
   * - Lane registers to T(d + 7)
     -
     - 1
   * - Output gearing and serializer to the first bit
     -
     - 2
   * - Total
     -
     - 30

The fourth preparation stage and the second register level in front of the matrix are the two ticks that the earlier images left between the held results and the lane registers. No other tick is free, so the eight conditions and three channels of a later release must fit in the same 17 stages. They do without a new stage: 88 conditions use the same 40-field crossbar, the matrix ANDs six groups of 16 instead of five, and the decision OR over 35 channels stays within the prescaler tick.

The core's tag and the source flags of the crossing record are delayed in the core. The record registers hold the record of decision crossing d through crossing d + 7, when the crossing ring and the rate counters take it.

Configuration
-------------

Settings are written over the register bus and take effect together at a commit (``COMMIT.request``), optionally with a prescaler reset (``COMMIT.prescaler_reset``). A register without a stated reset value resets to 0, so an unused condition compares field 0 with "greater than 0". The settings fall into two groups.

- The decision settings (``COMPOUND``, ``COND_*`` and ``CHAN_*``) are written only into a staging image in block RAM. A commit makes a loader in the core copy the image into a committed image and shift it into sixteen shadow chains, and each stage of the decision path copies its chain into its active settings when the commit crossing reaches it.
- The other settings (``BCR_PRESET``, ``LABEL_OFFSET``, ``SOURCE_ENABLE``, ``DEAD_TIMEOUT``, ``ACCEPT_LATENCY``, ``RATE_WINDOW``, ``THROTTLE_*``, ``SRC_CONFIG``, ``SRC_DELAY`` and ``ETH_*``) keep their small quasi-static registers in the bus domain, 406 bits in all, which the core samples at the apply. Each register has a committed copy in the bus domain, which takes its value when the bus side sees ``served`` change, so the copy holds the values of the last served commit. A reload without an owed commit samples the copies instead of the registers.

The chains exist to save wire. Every chain flip-flop is placed beside the active flip-flop that it loads and is wired only to it and to its two chain neighbours. No write decode is spread over the die, and the decision settings cross from the bus clock into the core only through the block RAM, which the loader reads only while the bus refuses writes. The loader, the chains and the active settings are on the core clock, which runs the decision path in both images.

Images
~~~~~~

The decision settings are 8,400 bits.

==================  =====  =========  =====
Register            Count  Bits each  Bits
==================  =====  =========  =====
``COMPOUND``        16     15         240
``COND_SELECT``     80     8          640
``COND_THRESHOLD``  80     16         1,280
``CHAN_CONTROL``    32     3          96
``CHAN_ENABLE``     32     80         2,560
``CHAN_INVERT``     32     80         2,560
``CHAN_RATIO``      32     32         1,024
Total                                 8,400
==================  =====  =========  =====

They are packed into 527 words of 16 bits, which leaves 32 bits empty. The staging image and the committed image take one DP16KD each, configured as 1,024 words of 18 bits with bits 15:0 used, so the two images take two blocks.

- Staging image. Port A is on the bus clock. It takes every bus write of a setting as a read-modify-write of its word, the second word of a 32-bit value following at once, and serves the readback. A write ends on the bus after its last word is written, six bus cycles after its decision for one word and ten for two. Port B is on the core clock, and only the loader reads it.
- Committed image. Both ports are on the core clock. The loader writes it at a commit and reads it at a reload.

Both images hold the reset values from configuration, and no reset clears them. The staging image also keeps the readback copy of the other settings at words 0x370 to 0x3F4, which the loader never reads: ``ETH_*`` at 0x370 + (address - 0x4000), ``SRC_CONFIG`` and ``SRC_DELAY`` of source s at 0x380 + 16s and 0x381 + 16s, and the global block at 0x3E0 + address.

The words follow the data through the decision path, so that each chain crosses the decision region once, in the same order. Here g is a generator, j = 0 to 39 the pair of conditions 2j and 2j + 1, k a channel, m = 0 to 4 a word of condition enables and q = 0 to 6 a word of channel flags. Channel c has its flags in word 520 + (c mod 7), so positions 520 to 526 of a chain step one channel at a time.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Word
     - Register (address)
     - Bits of the word
   * - g
     - ``COMPOUND`` g (0x1000 + g)
     - 14:0 as in the register, 15 empty
   * - 16 + 3j
     - ``COND_SELECT`` 2j (0x1100 + 4j) and 2j + 1 (0x1102 + 4j)
     - 7:0 condition 2j and 15:8 condition 2j + 1, each with the field in its low six bits and the comparison in its top two
   * - 17 + 3j
     - ``COND_THRESHOLD`` 2j (0x1101 + 4j)
     - 15:0
   * - 18 + 3j
     - ``COND_THRESHOLD`` 2j + 1 (0x1103 + 4j)
     - 15:0
   * - 136 + 10k + 2m
     - ``CHAN_ENABLE`` word m of channel k (0x1201 + 16k + m)
     - 15:0
   * - 137 + 10k + 2m
     - ``CHAN_INVERT`` word m of channel k (0x1206 + 16k + m)
     - 15:0
   * - 456 + 2k
     - ``CHAN_RATIO`` k, low half (0x120C + 16k)
     - 15:0
   * - 457 + 2k
     - ``CHAN_RATIO`` k, high half (0x120D + 16k)
     - 15:0
   * - 520 + q
     - ``CHAN_CONTROL`` of channels q, q + 7, q + 14, q + 21 and q + 28 (0x1200 + 16c for channel c)
     - 3r + 2 to 3r for channel q + 7r (enable, forced, timing from the low bit), 15 empty. Words 524 to 526 hold four channels each, and their bits 14:12 are empty as well

A bus write of ``COND_SELECT`` or ``CHAN_CONTROL`` changes only its own bits of the word. Reading a decision setting returns the bits that the register map names, as last written, and its other bits read 0. Reading another setting returns the 16 bits last written.

Shadow chains
~~~~~~~~~~~~~

The 16 chains are shift registers on the core clock with 527 positions each. Chain i takes bit i of every word, and after a load position p of chain i holds bit i of word p, so a position loads exactly the active bit that the table above gives for its word and bit. Position 0 is the head, where the loader's data enter beside the compound generators. Successive positions lie in the same unit or the next one:

- positions 0 to 15 load the compound generators in order,
- 16 to 135 the conditions two at a time, the pair's select fields first and then its two thresholds,
- 136 to 455 the channel matrix channel by channel, with the enable and invert bits of one condition in successive positions,
- 456 to 519 the prescaler ratios, and 520 to 526 the channel flags beside the prescalers, one channel per position.

The prescaler bank is placed in the order in which the chains reach it, with channel 0 beside the last channel of the matrix, so the link from position 455 to position 456 stays within the neighbouring unit. Of the 8,432 positions, 32 are empty (bit 15 of words 0 to 15 and 520 to 526, bits 14:12 of words 524 to 526). The 16 empty positions at the tails (chain 15 at 520 to 526, chains 12 to 14 at 524 to 526) drive nothing and are not built, so the chains hold 8,416 flip-flops, of which the 16 of chain 15 at positions 0 to 15 only pass data on.

Loader
~~~~~~

The loader reads the image from word 526 down to word 0, one word per tick, so the first word read ends at the tail. Each word it reads for a commit is also written into the committed image. The block RAM has registers on its address and its output, and the loader registers the word once more, so a word reaches the loader's output register 3 ticks after its address.

The shift enable reaches 8,416 clock enables across the decision region, so it goes through a registered tree of equal depth. Each register is placed at the middle of its loads.

=======  =========  ==========================  ==========================================
Level    Registers  Covers                      Drives
=======  =========  ==========================  ==========================================
Root     1          all 527 words               5 level-1 registers
1        5          128 words (the last 15)     up to 4 level-2 registers
2        17         32 words (the last 15)      up to 16 level-3 registers
3        264        2 words (the last 1)        up to 32 chain clock enables
=======  =========  ==========================  ==========================================

The enable thus passes four registers from the loader to every chain flip-flop. The data pass four too, the loader's output register and three delay registers of 16 bits, and enter the chains at position 0 in the tick in which the enable arrives. With L0 the tick in which the core takes a request, a commit load runs as follows.

=============================================================  ======================
Step                                                           Tick
=============================================================  ======================
Address of word w in the staging image                         L0 + 527 - w
Word w in the loader's output register, root enable set        L0 + 530 - w
Word w written into the committed image                        end of L0 + 530 - w
Word w shifted into the chains                                 end of L0 + 533 - w
Load complete (word 0 shifted)                                 end of L0 + 533
Earliest apply                                                 L0 + 535
=============================================================  ======================

The chains shift on 527 consecutive edges and are still outside a load. A load therefore takes 535 ticks (178⅓ crossings, 4.46 µs) from the take to the earliest apply.

The five copy enables are as wide as the shift enable and must land on one exact edge too, so they are spread the same way. The apply flag passes one register per stage of the decision path on its way from the commit controller, each stage has a delay chain of its own that ends a tick before its copy edge, and every unit of the stage (a generator, a condition, a matrix channel, a prescaler channel) registers its own copy of the flag from that chain. No copy enable then drives more flip-flops than one unit holds, at most 160 for the terms of a matrix channel.

Apply
~~~~~

A commit applies at tick A, the start of the first crossing n\ :sub:`a` with BC = 0 that starts at or after tick L0 + 535. The apply is decided in the last tick (phase 2) of the crossing before n\ :sub:`a`, after ``bcr_in`` was sampled at phase 1, so an adopting reset in that crossing renumbers it before the decision (see Where requests meet in the interface). An adopting reset sampled in n\ :sub:`a` itself comes after the apply. It therefore takes the new ``BCR_PRESET``, and a checked reset there is compared with the new preset, but it does not move the apply, and ``COMMIT_ORBIT`` keeps the ``ORBIT`` value that n\ :sub:`a` had at tick A, before the reset renumbered it to orbit 0. The reload's apply crossing behaves the same way.

- Five stages hold decision settings: the compound generators, the conditions, the channel matrix, the prescalers and the decision logic. Each copies its chain positions into its active flip-flops, all in parallel, at the edge at which the first data of decision crossing n\ :sub:`a` enter the stage. Crossing n\ :sub:`a` and every later one then use the new settings, and every earlier one the old. The prescalers clear their accumulators at the same edge when the commit asks for a prescaler reset. The copies fall between A + 3 ticks, when the payload registers of crossing n\ :sub:`a` are loaded, and A + 20 ticks, when the lane and record registers take its word.
- The core samples the other settings within 20 ticks of A, at the same apply as the decision settings. The source settings (``SOURCE_ENABLE``, ``SRC_CONFIG``, ``SRC_DELAY``) act from capture crossing n\ :sub:`a`, and the rest from decision crossing n\ :sub:`a`. ``RATE_WINDOW`` acts from the boundary of n\ :sub:`a` (see Rate counters), and the active ``THROTTLE_*`` and ``ETH_*`` settings change at A and reach the readout domains as the Packets and Throttle sections state.
- ``served`` toggles at A + 20, on the edge of the last stage copy and the last sample of the other settings, and ``COMMIT_ORBIT`` takes the ``ORBIT`` value of crossing n\ :sub:`a` at tick A on the same edge. A core reset before that edge therefore leaves the commit owed, and the reload then completes it whole.
- The core ends its freeze at A + 25 ticks, five ticks after the last stage copied its chain.

Let E be the edge of ``bus_clk`` at which the unit asserts ``bus_rdy`` without ``bus_err`` for the ``COMMIT`` write. The request toggle changes one bus cycle later, at E + 30.3 ns, because the commit controller takes the register bus's request pulse on the edge after E. The core takes the toggle 8.3 to 33.3 ns after it changes, after up to 8.3 ns of routing and a two-flop synchronizer (one to three ticks), which is 38.6 to 63.6 ns after E. The commit applies at an orbit start O when O - E is at least 63.6 ns + 535 ticks = 4,521.9 ns, and never when O - E is below 38.6 ns + 535 ticks = 4,496.9 ns. With k the crossing in which E falls, the commit therefore applies at the first orbit start at or after crossing k + 182, except that an orbit start at crossing k + 180 or k + 181 can be taken or missed.

The model applies each commit at the orbit start that ``COMMIT_ORBIT`` reports. It predicts the first orbit start at or after crossing k + 182. A case that places an orbit start at k + 180 or k + 181 reads ``COMMIT_ORBIT`` after the apply, and its decisions are compared with the model run for that orbit.

Commit handshake
~~~~~~~~~~~~~~~~

Four signals carry a commit between the bus and the core.

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 46

   * - Signal
     - Domain
     - Reset
     - Function
   * - ``request``
     - bus
     - configuration only
     - toggles at E of every accepted ``COMMIT.request``
   * - ``prescaler_reset``
     - bus
     - configuration only
     - written with the request, sampled at the apply
   * - ``served``
     - core
     - configuration only
     - toggles at A + 20 of the apply that serves a request
   * - ``freeze``
     - core
     - set by configuration and by every core reset
     - set when the core takes a request, cleared 25 ticks after an apply

Each side sees the other side's signals through two-flop synchronizers without reset. The core takes a request when its copy of ``request`` differs from ``served`` and ``freeze`` is clear. The bus side reads

   ``COMMIT.pending`` = (``request`` differs from its copy of ``served``) or its copy of ``freeze`` or the core is in reset,

where the core counts as in reset while ``STATUS`` bit 1 reads 0, and from the end of a ``CONTROL`` write that asks for a core reset. Every write of a setting and every ``COMMIT`` write with bit 0 set ends with ``bus_err`` and changes nothing while ``pending`` reads 1. A request is therefore refused, not held, whether it comes during a load, during the apply or in the 25 ticks after it. The first request that the bus side takes after an apply is taken by the core at once, so a load never starts before A + 25, and the next apply comes at a later orbit start. The hardware thus keeps commits apart, and software needs no spacing rule.

``freeze`` rises at least 555 ticks before ``served`` changes and falls 5 ticks after it, so the bus side never sees ``pending`` drop between the two. ``COMMIT`` bit 1 reads ``request``, which only configuration resets. The core takes a request on the level of its copy of ``request``, not on its change, because a toggle can reach the core while it is in reset or reloading and must still be taken when the freeze ends. Neither toggle is reset by either domain's reset. At the release of either reset the two sides compare the toggles instead of assuming a state, so a reset never creates or loses a commit. A ``COMMIT`` write has requested a commit exactly when the unit asserted ``bus_rdy`` without ``bus_err`` for it. A host that lost the response to a bus reset reads ``COMMIT`` bit 1 and compares it with the value that it read before the write. ``COMMIT_ORBIT`` cannot tell, because two commits can apply with the same ``ORBIT`` value after a ``bcr_rearm`` and every reload applies in orbit 0.

The core ends the freeze at A + 25 ticks (208.3 ns), and the bus side sees it 1 to 3 bus cycles after it arrives, which is at most 8.3 ns later. The toggle of ``served`` at A + 20 (166.7 ns) is seen in the same way, 197.0 to 265.9 ns after the apply, so ``pending`` reads 0 from a bus cycle that starts 238.6 to 307.5 ns (9.5 to 12.3 crossings) after the apply. From E to that point a commit holds ``pending`` at 1 for 4.74 µs at the least and 93.9 µs at the most (one orbit plus 4.83 µs), unless an adoption of the bunch counter moves the orbit start. An access in the 9.5 to 12.3 crossings can find ``pending`` either way, so software waits for it to read 0. The testbench cases keep every bus access that depends on ``pending`` 13 crossings (325 ns) clear of an apply. The one exception is a write started in the crossing after an apply, which the bus side decides within a few bus cycles, long before ``pending`` can fall, and which must therefore end with ``bus_err``.

Core reset and reload
~~~~~~~~~~~~~~~~~~~~~

A core reset, commanded or not (a crossing-clock loss included), stops the loader and sets ``freeze``. It returns the active settings to their reset values, except ``THROTTLE_*`` and ``ETH_*``, which keep their active values. No channel fires and no source is enabled until the reload. It keeps the committed image, the committed copies of the other settings and ``served``, and the chains are overwritten later. Let R be the first tick after the release, phase 0 of the first crossing.

- A commit is *owed* when the core's copy of ``request`` differs from ``served`` at the release, that is when the bus accepted it and its apply had not reached A + 20 before the reset. The loader then first copies the staging image into the committed image, reading word w at R + 526 - w and shifting nothing. The staging image is still the image of the request, because every write has been refused since.
- The reload then reads the committed image in the order of a commit load and shifts it into the chains, starting at R with no owed commit and at R + 527 after a copy. The chains are never loaded from the staging image after a reset, so a write that nobody committed never goes live.
- The reload applies with a prescaler reset at the first crossing that starts at or after its L0 + 535, which is crossing 178 after the release (tick R + 534), or crossing 354 (R + 1,062) after a copy. It does not wait for an orbit start, because its time follows from the release alone and every decision before it is invalid. ``COMMIT_ORBIT`` reads 0 from the reset, and the reload loads it with the ``ORBIT`` value of its crossing, which is 0 as well, since ``ORBIT`` counts its first wrap 3,564 crossings after the release.
- With an owed commit, the reload's apply samples the other settings from their registers and toggles ``served`` at its A + 20, so the commit completes there. Without one, it samples their committed copies, which hold the values of the last served commit, and the prescaler-reset flag is not used. A write of another setting that nobody committed therefore stays out of the reload as well.
- Decisions stay invalid for every decision crossing before the reload's apply crossing. The bunch counter ignores a bunch-counter reset until the reload has applied, neither adopting nor checking it, so no decision crossing made on reset values is ever adopted. Such a crossing is counted in no ``RATE`` window, and an accept that names it gets a frame with valid 0 in its decision word, as for any crossing before an adoption. ``ACCEPT_LATENCY`` holds its reset value 20 until the reload applies.
- A core reset during the copy or the reload starts them again after its release.

The core ends the freeze at R + 559 ticks, or R + 1,087 after a copy. ``pending`` reads 0 from a bus cycle that starts 4.69 to 4.76 µs after the release (9.09 to 9.16 µs after a copy), and ``STATUS`` bit 1 first shows the core out of reset 30 to 99 ns after the release. ``pending`` therefore falls 4.59 to 4.73 µs after ``STATUS`` first shows the core out of reset, or 8.99 to 9.13 µs after a copy. A write that the bus side accepted before it saw the reset stays in the staging image and goes live only with a later commit.

A core reset during a commit's load leaves the commit owed, and the reload completes it. A reset after the load but before A + 20 of the apply does the same, also between the stage copies. A reset from A + 20 on reloads the committed image, which already holds the commit, and the committed copies of the other settings, which the bus side updates when it sees ``served`` change, 197.0 to 265.9 ns after the apply and long before the reload applies.

The sources are enabled again only at the reload's apply, so they lock from crossing 178 (or 354) after the release, and the adoption waits for the first bunch-counter reset after the apply. With a bunch-counter reset in every orbit, the unit is valid at most one orbit plus the 92 crossings of a lock later than with a reload in the first crossing.

A request that the bus side takes after a core reset has begun, before the bus side sees the reset, is owed if the core's copy of ``request`` shows it at the release. Otherwise the core takes it as an ordinary commit when the freeze of the reload ends, and it applies at a later orbit start. Either way it applies once.

Bus reset
~~~~~~~~~

A reset of the bus domain alone keeps the staging image, the other settings, ``request``, ``prescaler_reset`` and the synchronizers of the core's signals. The address, data and write-enable registers of port A of the staging image have no reset, so a write of a setting that has reached port A completes, both words of a 32-bit value included. A write cut by a bus reset is thus either complete or absent, and a readback tells which. ``freeze`` belongs to the core, so a bus reset cannot end it, and a load or a reload in progress runs on and applies as it would have. The bus side takes its inputs through two registers and decides a transfer at edge 4 of the transfer (see Register bus), when the synchronizers show the core's state again even if ``bus_clk`` had stopped.

Other rules
~~~~~~~~~~~

- A write to ``COMMIT`` while the core is in reset ends with an error, whatever its data.
- A commit that changes ``SRC_CONFIG.boundary``, ``SRC_DELAY`` or ``ACCEPT_LATENCY`` remaps crossings near the boundary. Decisions for the 256 crossings after it and frames for its first 256 accepts are not defined.

32-bit values are read and written through a low and a high address. Writing the high half stores it in a holding register, and writing the low half writes all 32 bits at once. For ``CHAN_RATIO`` that write puts both words into the staging image within the one transfer, which a bus reset does not cut, and the loader reads the image only while writes are refused, so it never loads half a ratio. Reading the low half returns it and latches the high half for the next read of the high address.

Protocol check
~~~~~~~~~~~~~~

We checked the commit handshake with the Murphi model checker rumur before writing its RTL. ``make model`` runs it together with the readout models, outside CI, and fails on any failed property, on a missing rumur and on a run longer than five minutes.

The model moves one event per step. The image has three words of one bit each. Word 0 is copied by the first stage, and words 1 and 2 are the low and high words of a ratio, copied by the last stage. One bus-domain register stands for the other settings.

- The bus side writes word 0, the ratio and the other setting, reads back the ratio and takes commit requests, each only while ``pending`` reads 0. A ratio reaches port A as two writes in successive steps. A bus reset can occur at any step.
- The core takes a request, and the loader moves one word per step in a commit load, an owed copy or a reload. The apply is three steps: the orbit start (A), the first stage copy, and the last stage copy with the sample of the other setting and the toggle of ``served`` (A + 20). The freeze ends in the next step. The wait for the orbit start, or for the reload's crossing, takes any number of steps.
- A core reset can occur at any step, and the release follows after any number of steps, which covers a crossing-clock loss.
- Each synchronizer copies the present value of its source at any later step, so a copy can lag by any number of steps and can miss a pulse.

The model checks these properties:

- A commit is owed exactly while ``request`` differs from ``served``, and every accepted request is served once. A toggle that reaches a side that does not expect it is an error.
- Every stage copies the word of the commit being applied, and at the end of every apply the active settings, the other setting included, equal the image of the last served commit.
- No bus write changes the staging image while the loader reads it or an accepted commit waits for it, and a readback never returns half a ratio.
- No load starts and no chain shifts before the last apply has passed the last stage.
- Once the bus side has seen the freeze, its copy stays set until the core ends the freeze, so a bus reset cannot lift it. The bus side refuses every write while a commit is owed.
- No state is left without a step. From every state, once resets and bus traffic stop, the core can reach idle with every accepted commit served.

.. list-table::
   :header-rows: 1
   :widths: 46 16 14 24

   * - Run, on commit ``4260dba``
     - States
     - Time, 2 threads
     - Result
   * - As committed
     - 51,776
     - 0.4 s
     - No error
   * - Three values per word (value range 0..2)
     - 676,836
     - 6.5 s
     - No error

Each property was seen to fail on a planted fault in a copy of the model, run with one thread so that the trace is the shortest.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Planted fault
     - Failure
   * - A bus reset clears ``request``
     - A commit is lost (11 steps)
   * - The reload reads the staging image
     - A word written after the last commit goes live after a core reset (17 steps)
   * - The bus refuses on its copy of ``freeze`` alone
     - A commit is owed while ``pending`` reads 0 (10 steps)
   * - Every release copies the staging image, owed or not
     - A write changes the staging image during the copy (15 steps)
   * - The freeze ends at A
     - A load starts before the last stage has copied (9 steps)
   * - A bus reset clears the bus copy of ``freeze``
     - The freeze is lifted during the reload after configuration (1 step)
   * - The core takes a request on the change of its copy of ``request``
     - Deadlock with a commit owed (21 steps), and with deadlock detection off the drain property fails
   * - A bus reset stops a ratio write between its two words
     - A readback returns half a ratio (12 steps)

The model found two faults in this section as first written, which the text above now covers.

- *A core reset in the first 20 ticks of an apply lost part of the commit.* ``served`` toggled at A, while the other settings are sampled up to A + 20. Take a write of the other setting, a commit, its load and the orbit start, then a core reset before the last sample. At the release the commit is not owed, so the reload restores the decision settings from the committed image but keeps the old active value of the other setting (27 steps). ``served`` now toggles at A + 20, and the model passes.
- *A bus reset could cut a ratio write.* The text did not say what a bus reset does to a write that has reached port A. With the first word written and the second dropped, a readback returns half a ratio and the next commit loads it (12 steps). The write registers of port A now have no reset, so the write completes.

Two points that the text left open were decided in the model, and the text now states them. The owed test at the release uses the core's copy of ``request``, and a request that this copy misses is taken as an ordinary commit after the reload. The core takes a request on the level of that copy, because a toggle that arrives during a reset or a reload would otherwise never be taken, as the planted fault shows.

Neither the ``STATUS`` term of ``pending`` nor any timing margin is in the model. With the freeze term removed from ``pending`` as well, every property still holds (53,024 states, on commit ``4260dba``), so the toggles alone keep the staging image and the other settings unchanged from the request to the last copy. The freeze term makes the refusal last until A + 25 and through a reset and its reload, as the interface states.

These cases can become testbench cases: a core reset at each tick from A to A + 20 of a commit that changes a threshold and ``LABEL_OFFSET``, followed by a comparison with the model after the reload, and a bus reset at each bus cycle of a ``CHAN_RATIO`` low-half write, followed by a readback of both halves.

The model leaves out the following.

- Timing. The orbit position, the 535-tick load, the window of crossings k + 180 and k + 181 and the time at which ``pending`` falls are not modelled, and a commit may apply after any wait.
- ``prescaler_reset``, ``COMMIT_ORBIT``, ``STATUS`` and the ``CONTROL`` write that orders a core reset. How a host learns the outcome of a ``COMMIT`` write whose response a bus reset cut is therefore not checked.
- The bus cycles from an address to its decision. A transfer is decided in one step, so a bus reset before the decision is the same as no transfer.
- The holding register and read latch of 32-bit values, and the read-modify-write of a shared word.
- The sixteen chains, the enable tree and the pipeline of the loader. One chain of three positions moves one word per step.

Rate counters
-------------

There are 112 rate counters: one per condition (true and valid) and one per channel (passed, after its prescaler). Counting windows last ``RATE_WINDOW`` orbits. An adoption of the bunch counter restarts them, and the first window opens at the next orbit boundary, so every window holds whole orbits. ``RATE_WINDOW_NUMBER`` counts the windows closed since the adoption, from 1. A commit that changes ``RATE_WINDOW`` applies to the window that is open, which closes at the first orbit boundary, the boundary of the apply included, where it holds at least the new number of orbits. At every window boundary all counts are copied to a snapshot at once, so the count of a condition that is true on every crossing is exactly 3,564 times the window length. A read returns the last complete window, whose number is in ``RATE_WINDOW_NUMBER``.

- A window opens at decision crossing BC = 0 and takes that crossing. It closes at the first later crossing with BC = 0 at which it holds at least ``RATE_WINDOW`` orbits, and that crossing opens the next window. A value of 0 acts as 1.
- A commit that changes ``RATE_WINDOW`` applies from its own boundary, so the open window closes there if it already holds the new number of orbits.
- An adopting bunch-counter reset drops the open window, sets ``RATE_WINDOW_NUMBER`` to 0 and keeps the snapshot. With ``BCR_PRESET`` at 0 the adopting crossing is itself a boundary and opens the first window.
- A count is at most 3,564 x 65,535 = 233,566,740, which needs 28 bits, so the counters never wrap or saturate. ``RATE_WINDOW_NUMBER`` wraps from 65,535 to 0.
- A core reset clears the counts, the snapshot and the number, so every ``RATE`` reads 0 until the first window closes. ``CONTROL.clear_counters`` does not act on them.
- The counters count only adopted crossings, and the adoption after a core reset waits for the reload (see Core reset and reload), so no window holds a crossing decided on reset values.

The core publishes a closed window, its counts and its number together, at tick phase 2 of local crossing d + 28, where d is the decision crossing that closes it. A read that reaches the core earlier returns the window before. An adoption in decision crossing a sets ``RATE_WINDOW_NUMBER`` to 0 at tick phase 2 of local crossing a + 6. The testbench cases start no read of ``RATE`` or ``RATE_WINDOW_NUMBER`` in the 40 crossings (1 µs) after a closing boundary.

Injection and spy
-----------------

Each source has an injection memory and a spy memory of 2,048 crossings, reached through the indirect window (``MEM_*`` registers).

- With ``SRC_CONFIG.inject`` set (applied at a commit), the source's frames are replaced by the injection memory at address BC mod 2,048. Memory word j of a crossing holds F[16j+15:16j]. Injected frames bypass the CRC and bunch-ID checks, are valid, and are marked injected.
- Writing ``MEM_CONTROL.spy_arm`` makes every spy memory capture the frames read by the decision path for 2,048 consecutive crossings starting with the next BC = 0, with their validity and injected flags. ``MEM_CONTROL.spy_done`` then reads 1.

The frame captured for capture crossing n of an injecting source is replaced by injection crossing BC(n) mod 2,048, and only its payload, F[12L-1:12], reaches the alignment memory. It is valid whenever the source is enabled, even with its clock absent or its frame missing. The link keeps hunting and locking on the live frames, and its CRC, missing-frame, lock-loss and clock-loss counts go on as usual. The bunch ID of the live frame is not checked, so ``SRC_BCID_ERRORS`` and ``SRC_LAST_BCID`` stay as they were. An injecting source that is neither Locked nor dead still holds decisions invalid. The injected flag travels with the frame through the alignment memory to the decision path and the frame builder.

A capture starts with the first decision crossing d\ :sub:`0` with BC = 0 that ends after the arm was served, and spy crossing k holds what the decision path reads for decision crossing d\ :sub:`0` + k. While the bunch counter runs undisturbed, spy crossing k is therefore the decision crossing with BC = k, and with the alignment delays at 0 an injecting source returns its injection crossing k there. The alignment memory keeps only the payload, so frame bits 11:0 of a spy crossing, where the link frame carries its bunch ID and CRC, read 0.


Memory window
~~~~~~~~~~~~~

``MEM_SELECT`` picks one of the twelve memories, and ``MEM_ADDRESS`` a crossing (bits 10:0) and a word of it (bits 14:12). Word w of a crossing holds frame bits F[16w+15:16w], so the calorimeter uses words 0 to 5, a muon quadrant words 0 to 2 and the pile-up words 0 and 1, and bits above the frame read 0. Word 7 of a spy crossing holds the valid flag in bit 0 and the injected flag in bit 1. Other words read 0 and ignore writes. After every ``MEM_DATA`` access that ends without an error the word steps by one. After word 7 it returns to 0 and the crossing steps, wrapping from 2,047 to 0. ``MEM_SELECT`` and ``MEM_ADDRESS`` are core registers and return to 0 at a core reset. In ``MEM_CONTROL``, ``MEM_SELECT`` and ``MEM_ADDRESS`` the bits that the register map does not name read 0 and ignore writes, and a ``MEM_CONTROL`` write with bit 0 clear does nothing.

The window refuses an access that would meet the core's own use of a memory, rather than return a mixture of old and new data. A ``MEM_DATA`` access ends with ``bus_err`` and changes nothing when it is

- a write to a spy memory,
- a read of a spy memory while a capture is armed or running, from the ``spy_arm`` write until ``spy_done`` reads 1,
- a read or write of the injection memory of a source whose active ``SRC_CONFIG.inject`` is set,
- an access with source 6 or 7 selected.

``MEM_CONTROL`` bit 0 reads 1 while a capture is armed or running, and a ``spy_arm`` written in that time ends with ``bus_err`` and leaves the capture alone. A ``spy_arm`` that is accepted clears ``spy_done``. A core reset cancels a capture. The spy memories then keep the crossings already written, and ``spy_done`` reads 0 until the next capture ends. Both kinds of memory keep their contents through a core reset.

A commit that changes ``SRC_CONFIG.inject`` and an injection-memory access can meet in one crossing. Their order is then free, and the access is either served whole or refused with ``bus_err``.

Memory timing
~~~~~~~~~~~~~

Every source memory is a block RAM on the core clock. The table gives the tick in which each port is addressed and the edge at which it is read or written, for a frame of local crossing n and a window access whose strobe is in tick t. An edge is named by the tick that it ends. The core side of each memory keeps the crossing grid of Arrival alignment, so no decision, frame or spy crossing changes. Only the window side moved in commit ``7d755ba``, where it took registers because it has no latency bound.

=============================  ==========================================  ==========================================
Memory and port                Commit ``1208689``                          Commit ``7d755ba``
=============================  ==========================================  ==========================================
Alignment, write               end of phase 0 of n + 1, from the write     unchanged
                               register loaded at the capture of n
Alignment, read                addressed in phase 0 of n + D, read at its  unchanged
                               end, output register at the end of phase 1
Injection, core read           addressed in phase 0 of n with BC(n) mod    addressed and read as before, the block's
                               2,048, read at its end, fabric register at  output register loads at the end of phase
                               the end of phase 1, captured in phase 2     1 and is captured in phase 2
Spy, core write                end of phase 0 of d + 1 for decision        address, data and enable registered at the
                               crossing d                                  end of phase 0, written at the end of phase
                                                                           1 of d + 1
Injection, window write        end of t + 1                                end of t + 3
Injection and spy, window      read at every edge, fabric register,        address register beside the blocks, output
read                           answer in tick t + 4                        register, fabric register, answer in t + 7
=============================  ==========================================  ==========================================

The injection read stays at phase 0, so an adopting crossing still takes the row of the count before the reset. The spy write moved one tick, but the decision path holds the frames of crossing d through crossing d + 1, so spy crossing k holds the same frames. A capture ends, and ``spy_done`` is set, at the end of phase 0 of its last crossing, one tick before the last write lands. A read is decided in tick t + 1 and takes the block read at the end of t + 2, so the first read that the end of a capture lets through comes one edge after the last write. No delay of one crossing passes through these memories, and the alignment memory, which serves it from its write register, is unchanged.

Frames and readout
------------------

Accepts
~~~~~~~

An accept sampled in local crossing a is for decision crossing a - ``ACCEPT_LATENCY``. The latency may be set from 12 to 240 crossings. A ring of 256 crossing records keeps what a frame needs. Every accept yields exactly one frame, in order. When the record is missing, because the core was reset in between, the frame is sent with its empty flag set and counted in ``FRAMES_EMPTY``.

The frame builder takes an accept in crossing a + 1, or later while the derandomizer is full, and copies its record in the two crossings after that. A core reset clears the ring, so an accept that has not been taken when the reset begins gets an empty frame, and this includes an accept sampled in the last crossing before the reset. A copy that has begun is completed from its record, also across a loss of lock.

Frame layout
~~~~~~~~~~~~

A frame is 32 words of 16 bits, each sent most significant byte first.

======  ==================================================================================
Word    Contents
======  ==================================================================================
0       bits 15:12 = 0xA, bit 11 = empty, bits 10:0 = 0
1       labelled bunch ID [11:0] in bits 11:0, as in the decision word
2, 3    orbit number of the decision crossing, [31:16], [15:0]
4       decision word
5       injected flags [5:0] in bits 13:8, source valid flags [5:0] in bits 5:0
6, 7    event sequence number [31:16], [15:0], counting accepts from 0 since power-up. It and ``FRAMES_EMPTY`` survive a core reset
8-12    condition bits [79:64], [63:48], [47:32], [31:16], [15:0]
13-17   condition valid bits, same order
18, 19  channels fired [31:16], [15:0]
20, 21  channels passed after prescaler [31:16], [15:0]
22-28   fields 0 to 6
29      field 21 (``muon_pt1_position``)
30      field 7 in bits 15:8, field 8 in bits 7:0
31      field 22 in bits 15:8, field 23 in bits 3:0
======  ==================================================================================

An empty frame has every word 0 except words 0, 6 and 7.

Packets
~~~~~~~

Frames leave in order, sixteen to a UDP packet over IPv4. A packet that has waited ``ETH_TIMEOUT`` microseconds since its first frame leaves with fewer, within the following microsecond, and with an ``ETH_TIMEOUT`` of 0 a packet starts as soon as a frame is waiting. A received PAUSE frame stops transmission for its quanta.

===========================  =======  ==========================================================
Part                         Bytes    Contents
===========================  =======  ==========================================================
Ethernet header              14       destination MAC, source MAC, EtherType 0x0800
IPv4 header                  20       no options, DF set, TTL 64, protocol 17, header checksum
UDP header                   8        ports from registers, checksum 0
Packet header                16       0x4C30, version 1 (1 byte), frame count (1 byte), packet sequence [31:0], first event sequence [31:0], 4 bytes of 0
Frames                       64 x n   n from 1 to 16
Frame check sequence         4
===========================  =======  ==========================================================

A full packet is 1,086 bytes, or 1,106 bytes on the wire with preamble and gap. At the peak accept rate of 1 MHz that is 62,500 packets per second and 553 Mb/s.

A packet carries, whole, the ``ETH_*`` settings in force when its preamble starts. The settings in force change at the apply of a commit (see Configuration), and the transmit domain takes them only between packets. A packet on the wire at an apply therefore keeps the old addresses and ports, with the header checksum of those, and the packets after it carry the new ones. A packet whose preamble starts less than 250 ns after the apply may carry either, because the copy needs a few transmit cycles to cross. No packet starts more than 250 ns after an apply that clears ``ETH_CONTROL.enable``. The link-status poll reads the PHY at ``ETH_CONTROL`` bits 12:8, and a PHY at another address does not answer, so the link counts as down and no packet starts more than two reads (70 µs) after such an address applies.

Derandomizer, SDRAM buffer and throttle
---------------------------------------

Frames pass from the frame builder in the core to the Ethernet port through three buffers, each counted in whole 64-byte frames.

- The derandomizer takes up to one frame per crossing. It is the dual-clock FIFO from the core into the memory domain.
- The SDRAM buffer holds 2\ :sup:`20` frames, 1.05 s of accepts at 1 MHz, while the link is paused or slow.
- The packet FIFO holds 64 frames, four full packets. It is the dual-clock FIFO from the memory domain into the Ethernet transmit domain.

A frame is committed to a buffer once all 32 of its words are written, and it is released only once it is whole in the next buffer. The packet FIFO releases a frame once the packet that carries it has been sent. A reset on one side of a buffer therefore never splits or repeats a frame.

Rates
~~~~~

A frame is one 16-beat SDRAM access of 23 cycles with the page closed after it (see the I/O timing budget, section SDRAM). The SDRAM therefore moves 120 MHz / 23 = 5.22 million frames per second, or 5.16 million after refresh, in writes and reads together. The link carries 16 frames in 1,106 bytes on the wire, which is 1.81 million frames per second at 1 Gb/s.

=====================================================================  =================
Flow                                                                   Frames per second
=====================================================================  =================
Accepts within a burst, one per crossing                               40 million
Accepts, average at the peak rate                                      1 million
SDRAM in normal running, 1 million written and 1 million read          2.0 million
SDRAM draining after a pause, 1 million written and 1.81 million read  2.81 million
SDRAM capacity                                                         5.16 million
=====================================================================  =================

The two SDRAM loads are the 1.02 Gb/s and 1.44 Gb/s of the I/O timing budget. Writes from the derandomizer go ahead of reads for the packet FIFO, and refresh ahead of both. While the SDRAM buffer has space the derandomizer drains at up to 5.16 million frames per second, five times the average accept rate. After a pause the SDRAM buffer drains at 0.81 million frames per second while accepts still arrive at 1 MHz, so a full buffer is empty again after 1.3 s.

Derandomizer
~~~~~~~~~~~~

The readout supervisor sends up to 16 consecutive accepts and 1 MHz on average (the thesis, section 2.2.4). A burst of 16 lasts 400 ns, during which the derandomizer drains about two frames, so in normal running its level never exceeds 16. The watermark ``THROTTLE_HIGH`` is set above that, at 32 frames, and is reached only when the SDRAM path stops taking frames.

Once the level reaches the watermark, the space above it must hold every accept that can still arrive. We take the supervisor's reaction time as 2.0 µs (80 crossings) from the rise of ``throttle_out`` at our pin to its last accept, with an accept in every one of those crossings. No supervisor figure was available, so the reaction time is assumed and must be confirmed.

==========================================================================  ======
Item                                                                        Frames
==========================================================================  ======
Highest level in normal running, one burst                                  16
``THROTTLE_HIGH``, reset value                                              32
Throttle raised inside the unit, within 3 crossings                         3
Supervisor reaction, 2.0 µs at one accept per crossing (assumed)            80
Highest level with the drain stopped                                        115
Depth                                                                       128
==========================================================================  ======

The derandomizer holds 128 frames. A frame of 512 bits is written in the three ticks of one crossing, so the write port is at least 171 bits wide. Eleven block RAMs with 18-bit ports give 198 bits per tick. A frame takes four row addresses and writes three of them, so the 128 frames use 512 of the 1,024 rows. Every block RAM port in the design is 18 bits wide or less, because yosys and nextpnr place the two halves of a 36-bit read on opposite output pins. ``THROTTLE_LOW`` resets to 16, so the throttle falls once a whole burst fits below the watermark again.

A supervisor that ignores the throttle until the derandomizer is full loses no accept from the count. Each further accept is counted as owed, takes its event sequence number in order, and gets its frame as soon as there is space, with the empty flag set if its record has left the crossing ring. The same count carries the accepts sampled during a core reset.

SDRAM buffer
~~~~~~~~~~~~

=====================  ========================================================================
Item                   Value
=====================  ========================================================================
Part                   16M x 32 bits (64 MiB), 4 banks of 8,192 rows of 512 columns
Mode                   CAS latency 3, sequential bursts of 8
Frame                  two bursts of 8 in one row (16 beats), the second with auto-precharge
Capacity               2\ :sup:`20` frames, 1.05 s of accepts at 1 MHz
Frame f                bank f[1:0], row f[19:7], first column 16 x f[6:2]
=====================  ========================================================================

The write and read pointers count frames modulo 2\ :sup:`21`, and the level is their difference. Both start at 0 at configuration and after a memory reset, so the first frame written goes to frame address 0. When the level reaches 2\ :sup:`20` the memory domain stops taking frames from the derandomizer. The SDRAM watermarks are fixed in the design. The throttle rises at 1,047,552 frames (2\ :sup:`20` - 1,024) and falls at 983,040 (2\ :sup:`20` - 65,536). The 1,024 frames above the watermark cover the 83 frames of the reaction time and the 128 that the derandomizer can still pass on.

Throttle
~~~~~~~~

``throttle_out`` is driven from the memory domain, which runs from the local oscillator and is always on. It is high while any of these holds.

====================================================================  ===========================================
Cause                                                                 Ends
====================================================================  ===========================================
Configuration, memory domain in reset, SDRAM not yet initialized      when the SDRAM is initialized
Core in reset, which covers a stopped crossing clock and the relock   when the core leaves reset
Derandomizer level at or above ``THROTTLE_HIGH``                      at or below ``THROTTLE_LOW``
SDRAM level at or above 1,047,552 frames                              at or below 983,040 frames
====================================================================  ===========================================

It rises within 3 crossings of its cause. If ``THROTTLE_LOW`` is not below ``THROTTLE_HIGH``, the derandomizer cause holds exactly while the level is at or above ``THROTTLE_HIGH``. The throttle is advisory. An accept that arrives while it is high is honoured and yields a frame like any other, and decisions do not depend on it. ``STATUS.throttle`` shows its level.

Pause
~~~~~

A received PAUSE frame stops transmission at the end of the packet being sent, for its quanta of 512 ns each counted from its reception. Frames keep flowing into the SDRAM buffer meanwhile. A PAUSE frame received during a pause restarts the time with its own quanta, and quanta 0 ends the pause. The longest pause, 65,535 quanta or 33.6 ms, fills 33,554 frames at 1 MHz, 3.2 % of the buffer, so a single PAUSE frame never raises the throttle. At 1 MHz the SDRAM watermark is reached only after about one second of repeated pauses, or of a link that is down or disabled (``ETH_CONTROL.enable`` clear).

Register bus
------------

The control computer reaches the unit over a 16-bit multiplexed bus on bank 4, clocked by ``bus_clk`` at 33 MHz. The host launches its signals on the rising edge of ``bus_clk`` and samples ``bus_rdy``, ``bus_err`` and read data on the next rising edge. The unit samples its inputs on the falling edge, because ``bus_clk`` reaches its primary clock through fabric routing and rising-edge capture would fail hold (see the input and output timing budget).

1. The host drives the word address on ``bus_ad`` with ``bus_ale`` high and ``bus_cs_n`` low for one cycle.
2. It then keeps ``bus_cs_n`` low with ``bus_ale`` low. For a write it drives ``bus_we_n`` low and the data on ``bus_ad``. For a read it drives ``bus_we_n`` high and releases ``bus_ad``.
3. The unit ends the transfer by asserting ``bus_rdy`` for one cycle, with ``bus_err`` in the same cycle and, for a read, the data on ``bus_ad``.
4. The host raises ``bus_cs_n`` for at least one cycle before the next transfer.

Every transfer ends within 64 bus cycles. A transfer to a register whose domain is in reset, a write to a setting while ``COMMIT.pending`` reads 1, a write to a read-only register and any access to an unmapped address end with ``bus_err`` and change nothing. A read that ends with an error returns 0xDEAD.

The cycles of a transfer are counted from its address cycle, cycle 0, and edge n is the rising edge that starts cycle n. The unit decides a transfer at edge 4. ``ID``, ``VERSION``, ``CONTROL``, ``STATUS``, ``COMMIT`` and the high half of every 32-bit value are answered in cycle 4, as is every transfer that the bus side refuses. A setting is answered in cycle 10, and the low half of a 32-bit setting in cycle 14, once the staging image has taken its words (see Configuration). A setting meets a later answer only behind a write that a bus reset cut and that the staging image is still finishing. A core register is answered when the core has served it. A write to a read-only register, core registers included, is refused by the bus side in cycle 4.

``bus_reset_n`` passes the same two input registers as the other inputs, so it reaches the bus side at the second rising edge after the falling edge that first samples it low. A host that drives it low from edge N, as it drives its other signals, resets the bus side at edge N + 2, and edge N + 1 is still an ordinary edge. The transfer in progress then ends as below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Transfer at the reset
     - ``bus_rdy``
     - Effect
   * - Answered by edge N + 1
     - In its cycle, which can be cycle N + 1, with ``bus_err`` where it applies
     - As without the reset. A write is written, and a ``COMMIT`` write with bit 0 set is a commit request.
   * - Decided by edge N + 1 (N of 3 or more), not answered
     - None
     - A write of a setting completes in the staging image (see Configuration, Bus reset). A core access is completed by the core if the bus side has handed it over by edge N + 1, which it does at edge 6 when no earlier access is in flight, and changes nothing otherwise.
   * - Not decided by edge N + 1 (N of 2 or less)
     - None
     - None

From edge N + 2 until the release, ``bus_rdy`` and ``bus_err`` stay low and ``bus_ad`` is released. The host must therefore still sample ``bus_rdy`` at edge N + 2 to learn whether the transfer ended. A reset driven without regard to ``bus_clk`` ends a transfer in the same way, with edge N taken as the rising edge before the falling edge that first samples it low. The release passes the same registers, so a transfer whose address cycle is the first cycle after ``bus_reset_n`` rises is served normally.

Register map
~~~~~~~~~~~~

Addresses are word addresses. S marks settings, which take effect at a commit. Those from 0x1000 to 0x13FF are decision settings and pass through the staging image and the shadow chains, and the others are quasi-static registers (see Configuration). Counters are 16 bits, saturate, and clear on ``CONTROL.clear_counters``.

==============  =======================  ====  ===================================================================
Address         Name                     Type  Contents
==============  =======================  ====  ===================================================================
0x0000          ``ID``                   R     0x4C30
0x0001          ``VERSION``              R     0x0100 for this release
0x0002          ``CONTROL``              W     bit 0 core_reset (self-clearing pulse), bit 1 bcr_rearm, bit 2 clear_counters, bit 3 clear_status
0x0003          ``STATUS``               R     bit 0 crossing PLL locked, bit 1 core out of reset, bit 2 counter adopted, bit 3 decision valid, bit 4 bcr_error (sticky), bit 5 throttle, bit 6 commit pending, bits 13:8 source locked
0x0004          ``COMMIT``               RW    write: bit 0 request, bit 1 prescaler_reset. read: bit 0 pending
0x0005, 0x0006  ``COMMIT_ORBIT``         R     orbit of the last commit or reload applied, low and high
0x0007          ``BCR_ERRORS``           R     counter
0x0008          ``BCR_PRESET``           S     bunch count given to the crossing of an adopted bunch-counter reset, 0 to 3,563
0x0009, 0x000A  ``ORBIT``                R     current orbit number, low and high
0x000B          ``LABEL_OFFSET``         S     0 to 3,563
0x000C          ``SOURCE_ENABLE``        S     bits 5:0, one per source, reset 0
0x000D          ``DEAD_TIMEOUT``         S     orbits, reset 16
0x000E          ``ACCEPT_LATENCY``       S     12 to 240, reset 20
0x000F          ``RATE_WINDOW``          S     orbits, 1 to 65,535, reset 1
0x0010          ``RATE_WINDOW_NUMBER``   R     number of the last complete window
0x0011          ``FRAMES_EMPTY``         R     counter
0x0012          ``DERANDOMIZER_LEVEL``   R     frames waiting in the derandomizer
0x0013          ``THROTTLE_HIGH``        S     derandomizer watermark in frames
0x0014          ``THROTTLE_LOW``         S     derandomizer release level in frames
0x0100 + 16s    ``SRC_CONFIG``           S     bits 1:0 boundary, bits 7:4 arrival_offset, bit 8 inject
0x0101 + 16s    ``SRC_DELAY``            S     alignment delay, 0 to 255
0x0102 + 16s    ``SRC_STATUS``           R     bit 0 locked, bit 1 clock present, bit 2 dead, bits 5:4 arrival phase, bits 10:8 phases seen (clear_status clears), bits 15:12 slip
0x0103 + 16s    ``SRC_CRC_ERRORS``       R     counter
0x0104 + 16s    ``SRC_BCID_ERRORS``      R     counter
0x0105 + 16s    ``SRC_LOCK_LOSSES``      R     counter
0x0106 + 16s    ``SRC_CLOCK_LOSSES``     R     counter
0x0107 + 16s    ``SRC_MISSING``          R     counter
0x0108 + 16s    ``SRC_LAST_BCID``        R     bunch ID of the last captured frame
0x1000 + g      ``COMPOUND``             S     generator g: bits 5:0 select A, bits 11:6 select B, bits 14:12 operation
0x1100 + 2c     ``COND_SELECT``          S     condition c: bits 5:0 field, bits 9:8 comparison
0x1101 + 2c     ``COND_THRESHOLD``       S     condition c: threshold
0x1200 + 16k    ``CHAN_CONTROL``         S     channel k: bit 0 enable, bit 1 forced, bit 2 timing
0x1201 + 16k    ``CHAN_ENABLE``          S     five words, word j holds condition enables 16j+15 to 16j
0x1206 + 16k    ``CHAN_INVERT``          S     five words, same layout
0x120C + 16k    ``CHAN_RATIO``           S     prescaler ratio, low and high
0x2000 + 2i     ``RATE``                 R     rate counter i (conditions 0 to 79, then channels 0 to 31), low and high
0x3000          ``MEM_CONTROL``          RW    bit 0 spy_arm (write), bit 1 spy_done (read)
0x3001          ``MEM_SELECT``           RW    bits 2:0 source, bit 4 spy (1) or injection (0)
0x3002          ``MEM_ADDRESS``          RW    bits 10:0 crossing, bits 14:12 word within the crossing
0x3003          ``MEM_DATA``             RW    data, the address increments after each access
0x4000-0x4002   ``ETH_DEST_MAC``         S     most significant word first
0x4003-0x4005   ``ETH_SOURCE_MAC``       S
0x4006, 0x4007  ``ETH_DEST_IP``          S     high, low
0x4008, 0x4009  ``ETH_SOURCE_IP``        S     high, low
0x400A          ``ETH_DEST_PORT``        S
0x400B          ``ETH_SOURCE_PORT``      S
0x400C          ``ETH_TIMEOUT``          S     microseconds
0x400D          ``ETH_CONTROL``          S     bit 0 enable, bits 12:8 PHY address for the link-status poll
==============  =======================  ====  ===================================================================

Here s is the source index 0 to 5, g the generator 0 to 15, c the condition 0 to 79, k the channel 0 to 31 and i the counter 0 to 111. Unused addresses inside each block are unmapped.

Clocks and resets
-----------------

Clock domains
~~~~~~~~~~~~~

The crossing PLL makes the core, sample and output clocks from the 40 MHz crossing clock. The crossing clock itself clocks only a divider that the monitor watches. The 25 MHz local oscillator runs the clock-loss monitor and, through two more PLLs, the memory and Ethernet transmit domains, so stored frames keep draining while the crossing clock is stopped. The forwarded clocks of the sources, the PHY receive clock and the bus clock come from outside.

.. list-table::
   :header-rows: 1
   :widths: 17 13 28 42

   * - Domain
     - Clock
     - Source
     - Contents
   * - Core
     - 120 MHz
     - Crossing PLL (CLKOP), rising edges on the crossing-clock edges
     - Capture and checks, alignment memories, bunch counter, settings loader, committed image, shadow chains, active settings, decision path, output buffer, crossing ring, frame builder, derandomizer write side, rate counters, injection and spy memories, the core side of the register access
   * - Sample
     - 120 MHz, +270°
     - Crossing PLL (CLKOS2)
     - Tick phase recovery only
   * - Output
     - 240 MHz and 120 MHz
     - Crossing PLL (CLKOS) through ECLKSYNCB, and its CLKDIVF /2 clock
     - ODDRX2F of the decision lanes and ``dec_clk``
   * - Source s, six domains
     - 240 MHz
     - Forwarded clock of the source
     - IDDRX1F, deserializer, holding registers
   * - Monitor
     - 25 MHz
     - ``osc_25m``
     - Crossing-clock loss monitor, watch of ``rgmii_rxc``, PHY reset timer
   * - Memory
     - 120 MHz
     - Third PLL, from the oscillator
     - Derandomizer read side, SDRAM controller and buffer pointers, packet FIFO write side, throttle
   * - Ethernet transmit
     - 125 MHz
     - Second PLL, from the oscillator
     - Packet FIFO read side, packet builder, MAC, RGMII transmit, pause timer
   * - Ethernet receive
     - 125 MHz
     - ``rgmii_rxc``
     - PAUSE decoding
   * - Register bus
     - 33 MHz
     - ``bus_clk`` through fabric routing, always on
     - Bus interface, ``CONTROL``, ``STATUS``, ``COMMIT``, the quasi-static settings and port A of the staging image

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer on the domain clock, except the register bus, whose reset is sampled like the other bus inputs (see Register bus). No port accepts a transfer while the logic behind it is in reset. The table gives what a reset of one domain alone does, what its ports do meanwhile and what the first access after the release sees.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Domain and causes
     - What the reset does
     - Ports while in reset
     - After the release
   * - Core. Configuration, crossing PLL out of lock (the monitor's PLL reset included), ``CONTROL.core_reset``, and a crossing-clock edge seen off tick phase 0.
     - Clears the bunch counter (not adopted), the orbit count, the lock states (Hunt) and slips, the arrival phases, the fill of the alignment memories, the prescaler accumulators, rate counters, core counters and sticky flags, the crossing ring, the spy capture state, ``COMMIT_ORBIT``, ``MEM_SELECT`` and ``MEM_ADDRESS``, and stops the settings loader. Returns the active settings to their reset values, except ``THROTTLE_*`` and ``ETH_*``, which keep their active values for the readout domains to copy. Holds every source domain in reset. Keeps the injection and spy memory contents, the accept sampler, the event sequence number, the count of owed accepts, the derandomizer write side, the committed image and the commit handshake.
     - Core registers end with ``bus_err``. The decision lanes send zero words while the PLL is locked. No frame is captured and ``bcr_in`` is ignored. Accepts are counted as owed while the PLL is locked. ``throttle_out`` is high.
     - The reset ends after tick phase 2, so the first crossing starts at phase 0 with count 0, not adopted. The first bunch-counter reset is adopted. Owed accepts and accepts for crossings before the reset give empty frames. A bus access is served once the bus side has seen the release, at most 3 bus cycles later, and one whose address cycle the bus side takes before that ends with ``bus_err``. An access started in the first bus cycle after the release can get either outcome, depending on the phase of the two clocks, and a served read returns the value after the reset.
   * - Output. Configuration, crossing PLL out of lock.
     - Stops the output gearing. The next lock realigns it with ALIGNWD.
     - ``dec_clk`` and the lanes are still.
     - The first word starts on a crossing boundary of the output grid. It is a zero word, because the core leaves reset later.
   * - Sample. Configuration, crossing PLL out of lock.
     - Restarts tick phase recovery.
     - None.
     - The core stays in reset until the phase is known.
   * - Source s. Configuration, loss of its forwarded clock, core reset.
     - Clears the deserializer and its word counter. The core ignores the source while its clock is absent.
     - No frame reaches the core. The source is invalid, its loss is counted, and missing frames are not counted while its clock is absent.
     - The first whole word gives the first frame event. The source hunts and locks within 92 crossings.
   * - Monitor. Configuration only.
     - Starts with every monitored clock absent. The crossing PLL has not run yet, so its reset stays released and the PLL locks by itself, and only a loss after the crossing clock was qualified resets it.
     - ``phy_reset_n`` is low for 10 ms, and the Ethernet receive domain is held in reset until ``rgmii_rxc`` is qualified.
     - Clocks are qualified as below.
   * - Memory. Configuration, memory PLL out of lock.
     - Restarts the SDRAM controller and empties the SDRAM buffer, whose frames are lost. The receiver sees the gap in event sequence numbers. Keeps the derandomizer contents and read side and the frames in the packet FIFO.
     - SDRAM outputs in their reset states (``sdram_clk`` still and low, ``sdram_cke`` low and ``sdram_dq`` released at once, commands and masks high within three memory clock cycles while the clock runs). The derandomizer is not drained. ``throttle_out`` is high.
     - The SDRAM is initialized (see Level-0 decision unit interface, section SDRAM) with ``throttle_out`` high, and then the oldest frame of the derandomizer is the first one written.
   * - Ethernet transmit. Configuration, second PLL out of lock.
     - Ends the packet on the wire early and returns the packet FIFO read side to the start of that packet. Keeps the frame count and packet sequence number of that packet, the pause timer and the settings copy.
     - ``rgmii_txc`` is still, ``rgmii_tx_ctl`` and ``rgmii_txd`` are low, and the packet FIFO is not read.
     - After 12 idle bytes the cut packet is sent again whole, with the same frames and packet sequence number. The receiver drops the cut copy by its frame check sequence, and a repeated packet sequence number as a duplicate. The link-status poll restarts, so packets wait for its first read, 34 µs after the release.
   * - Ethernet receive. Configuration, ``phy_reset_n`` low, ``rgmii_rxc`` absent.
     - Clears the PAUSE decoder, and a PAUSE frame being received is dropped.
     - Received frames are ignored.
     - Decoding starts with the next frame that begins after the release.
   * - Register bus. Configuration, ``bus_reset_n`` low.
     - Ends a transfer that is not answered by then without a response, and clears the 32-bit write holding register and read latch. The staging image, the quasi-static settings, a pending commit and the handshakes with the core keep their state, and a load in progress goes on.
     - From the edge at which the reset reaches the bus side (see Register bus), ``bus_rdy`` and ``bus_err`` are low, ``bus_ad`` is released, and no transfer is answered.
     - A transfer whose address cycle is the first cycle after the release is served normally. A core access left in flight completes in the core first, within the 64-cycle bound.

After any core reset, commanded or not, the decision settings are reloaded from the committed image as the Configuration section describes, so after a relock the decisions resume with the settings of the last commit and without reconfiguration.

Phase of the divided clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A divider can start in more than one phase after a lock. Every phase that a port or a crossing depends on is fixed again at each lock, as below. We assume that the PLL starts its output dividers together, so that CLKOS and CLKOS2 keep their programmed phase to CLKOP at every lock. This was not found in the material we had and must be confirmed. The testbench's PLL model keeps it and draws the feedback divider state, and with it the tick phase, at random at each lock, unless the state is fixed for a run (``+pll_feedback_state``).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Clock
     - Phase at lock
     - How it is fixed
   * - Core, 120 MHz
     - Rising edges on the crossing-clock edges, and any of the three can start a crossing
     - The tick phase is recovered from the crossing clock, sampled on the sample clock. The core reset is held until the phase is known and for 16 ticks after, and is released at the end of tick phase 2.
   * - Sample, 120 MHz
     - 6.25 ns after the core clock
     - PLL phase setting (270°).
   * - Output edge clock, 240 MHz
     - Edges on the core-clock edges
     - PLL phase setting.
   * - Output CLKDIVF, 120 MHz
     - Starts on either of two edge-clock edges
     - After each release of the core reset, ALIGNWD is pulsed until the divided clock rises with the core clock, and the lane reset holds the lanes at zero words until then. The first bit of every word then leaves at T(n) + 2 ticks. One pulse takes about 75 ticks (16 equal samples, a 40-tick settle and 16 samples again), far less than the 178 crossings before the reload applies, so no valid decision is lost.
   * - ``sdram_clk``, 120 MHz
     - Half a memory cycle after the commands
     - ODDRX1F with D0 = 0 and D1 = 1 on the memory clock.
   * - ``rgmii_txc``, 125 MHz
     - 1.8 ns after the transmit data
     - Phase setting of the second PLL.

The crossing block keeps the reference tick phase (``tick_phase``) for the core reset, the core's tag logic and the decision path. The other units of the core do not read it. Each of them counts the tick phase in small counters of its own (``tick_counter``), placed beside the logic they drive, and all of them are restarted by one marker (``crossing_marker``), a register of the crossing block that is high in tick phase 1. The marker passes one register beside each counter, and the counter restarts at the phase that makes up for it, so the counters equal ``tick_phase`` in each tick while the core is out of reset. The one exception is the tick that flags a crossing edge seen off tick phase 0. The counters take the new phase two ticks after ``tick_phase`` does, and the core reset rises at the end of that tick. The top-level testbench compares every counter with ``tick_phase`` in all other ticks out of core reset and stops at the first difference.

Crossing-clock loss and relock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor watches the crossing clock through a copy divided by 8 and declares it lost 0.5 µs after the copy last changed, which is 0.5 to 0.7 µs after the last edge of the crossing clock. It then resets the crossing PLL, which holds the core in reset and stops the core and output clocks. ``dec_clk`` stops with them, which the supervisor takes as invalid, and ``throttle_out`` rises. The memory and Ethernet domains keep running. The monitor watches ``rgmii_rxc`` in the same way and holds the Ethernet receive domain in reset while it is absent.

Each forwarded clock is watched through a divided copy that runs without reset in its source domain. It is declared lost within 1 µs of its last edge and present again within 1 µs of its return. A source whose clock stops is reset alone, so only the conditions built on it lose validity.

When the crossing clock returns, the steps below run in order and end when the valid bit rises. The figures are those of the I/O timing budget (section Relock after a crossing-clock loss).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Worst case
   * - Return qualified, 256 crossing-clock periods without a gap
     - 0.006 ms
   * - PLL reset held for its minimum pulse width (assumed)
     - 1.000 ms
   * - PLL lock (assumed)
     - 15.000 ms
   * - Lock synchronized, tick phase recovered, output gearing aligned, core reset released
     - 0.001 ms
   * - Settings reloaded, applied at crossing 178 after the release
     - 0.005 ms
   * - Bunch counter adopted at the first bunch-counter reset after the reload, sent once per orbit
     - 0.089 ms
   * - Every enabled source locked, or marked dead after ``DEAD_TIMEOUT`` at its reset value of 16 orbits
     - 1.426 ms
   * - Total
     - 17.53 ms

Decisions resume 2.47 ms inside the 20 ms that the experiment allows, with the settings of the last commit. ``DEAD_TIMEOUT`` must not exceed 40 orbits. The PLL lock time is 86 % of the total, and a confirmed figure above 17.4 ms would break the 20 ms.

Clock crossings
---------------

No timed path joins two clock domains, because nextpnr does not time paths between clocks, not even between two outputs of one PLL. A signal crosses in one of six forms.

- A two-flop synchronizer carries a single-bit flag or the release of a reset.
- A toggle handshake carries data that the sender holds stable from its toggle until the receiver answers.
- A dual-clock block-RAM FIFO moves whole frames, with Gray-coded frame pointers through two-flop synchronizers.
- A dual-clock block RAM holds data that one side writes and the other reads only while the writer is held off.
- A quasi-static value changes only at a known event and is stable whenever the other side samples it.
- Between two outputs of the crossing PLL, a register that changes only at one fixed edge of each crossing is sampled at one fixed edge of the other clock. The separation follows from the PLL phases, and the testbench asserts that the register never changes within the stated separation of a sampling edge, at every phase that a lock can give.

Every crossing in the routed design has a row below, and every row other than a reset, a level or a block RAM has a bound on the routed delay. Unless the row says otherwise the bound is one period of the faster clock of the two. A flag, toggle or pointer that arrives within that period is taken at most one edge of the receiving clock later than it would be with no routing delay. A row with a skew bound also limits the spread of the delays of its bits to one period of the faster clock, so the receiver sees at most one bit of a Gray pointer in transit, and two equal samples of a quasi-static copy are never torn. Fixed-edge rows keep 0.58 ns of their separation for setup and for the skew between PLL outputs, which nextpnr does not give.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 30 24

   * - From
     - To
     - Signals
     - Kind
     - Bound
   * - Source s
     - Core
     - Frame of 12 x L bits
     - Two alternating holding registers. A register is stable for 6 ticks and is captured 2 to 5.5 ticks after it is written.
     - 4.2 ns, one source clock period
   * - Source s
     - Core
     - Frame toggle
     - Two-flop synchronizer
     - 4.2 ns
   * - Source s
     - Core
     - Clock presence
     - Divided copy without reset, two-flop synchronizer
     - 4.2 ns
   * - Core
     - Source s
     - Slip step, reset request
     - Toggle, and a reset with synchronized release. The core ignores 4 crossings after each step.
     - 4.2 ns
   * - Crossing clock pin
     - Sample
     - Crossing-clock level
     - Sampled 6.25 ns after the rising edge, so the sample clock edges nearest to a crossing-clock edge are 2.08 ns from it
     - Within ±1.5 ns of the sample clock at the flop, both measured from the pin. 2.08 ns less 0.58 ns.
   * - Sample
     - Core
     - Crossing marker
     - Fixed launch and capture edges 6.25 ns apart, on one PLL
     - 2 ns, which keeps 4.25 ns for the insertion of the core clock's global network and the PLL output skew
   * - Core
     - Output
     - Lane groups, lane reset
     - Fixed edges. A four-bit group is loaded at a core rising edge and taken by the lane cells at the next word clock edge, half a tick (4.17 ns) later. The lane reset is released the same way.
     - 3.5 ns, 4.17 ns less 0.58 ns
   * - Output
     - Core
     - Word clock probe
     - Toggle on the word clock, sampled at the falling and the next rising core edge to find the phase for ``ALIGNWD``
     - 2 ns. The toggle must change within 4.17 ns of its word clock edge, less 0.58 ns, which leaves 1.59 ns for the divided clock to trail the core clock beyond what the SDF shows.
   * - Core
     - Output
     - Core reset into the lane cells
     - Asynchronous clear only, released a tick later by the lane reset
     - none (reset)
   * - Core
     - Output
     - ``ALIGNWD``
     - Pulse of four ticks into CLKDIVF. The phase it gives is measured again before the next pulse.
     - none (pulse)
   * - Crossing PLL lock
     - Output
     - Lock for the output gearing
     - Two-flop synchronizer, holds ``dec_clk`` low
     - none (level)
   * - Register bus
     - Core
     - Register access (address, data, request)
     - Toggle handshake. The toggles have no reset, and the core takes a request that arrives during its reset as refused.
     - 8.3 ns
   * - Core
     - Register bus
     - Read data, error, acknowledge
     - Toggle handshake
     - 8.3 ns
   * - Register bus
     - Core
     - Decision settings, through the staging image
     - Dual-clock block RAM (DP16KD). The bus side writes port A only while ``COMMIT.pending`` reads 0, and the loader reads port B only while the core's freeze is set. The last write ends before the ``COMMIT`` write starts, at least three bus cycles (90 ns) before the core can take the request.
     - none (memory)
   * - Register bus
     - Core
     - Quasi-static settings, their committed copies, prescaler-reset flag
     - Quasi-static, frozen from the ``COMMIT`` write until ``pending`` falls. The core samples them within 20 ticks of an apply, which comes at least 535 ticks after it took the request, and ends its freeze 25 ticks after the apply. A reload samples the registers only to complete an owed commit, whose request froze them, and otherwise the committed copies, which change only in the bus cycle after the bus side sees ``served`` change and hold from there to the next served commit.
     - 8.3 ns
   * - Register bus
     - Core
     - Commit ``request`` toggle
     - Two-flop synchronizer without reset
     - 8.3 ns
   * - Core
     - Register bus
     - Commit ``served`` toggle and ``freeze`` level
     - Two-flop synchronizer per signal, without reset. ``freeze`` rises at least 555 ticks before ``served`` changes and falls 5 ticks after it.
     - 8.3 ns
   * - Register bus
     - Core
     - ``CONTROL`` pulses
     - Toggles without reset, and ``core_reset`` as an asynchronous request with synchronized release
     - 8.3 ns
   * - Core
     - Register bus
     - ``STATUS`` flags, core in reset, source locked
     - Two-flop synchronizer per bit
     - 8.3 ns
   * - Crossing PLL lock
     - Register bus
     - PLL locked for ``STATUS``
     - Two-flop synchronizer
     - none (level)
   * - Crossing PLL lock
     - Core
     - Core run enable
     - Two-flop synchronizer without reset. The core reset is asserted asynchronously at the same loss of lock.
     - none (level)
   * - Memory PLL lock
     - Memory
     - Memory run enable, reset of the SDRAM pins and the throttle
     - Two-flop synchronizer without reset. The pins and the throttle are reset asynchronously by the raw lock, and the run enable holds the logic behind them for two more edges after LOCK rises.
     - none (level)
   * - Ethernet transmit PLL lock
     - Ethernet transmit
     - Transmit run enable, reset of the RGMII and management pins
     - As for the memory PLL
     - none (level)
   * - Core
     - Memory
     - Frames
     - Derandomizer, a dual-clock block RAM. A frame's rows are written before its pointer step, which reaches the read side through the two flops.
     - none of its own, ordered by the write pointer
   * - Core
     - Memory
     - Derandomizer write pointer
     - Gray pointer in frames, two-flop synchronizer
     - 8.3 ns, skew 8.3 ns
   * - Memory
     - Core
     - Derandomizer read pointer
     - Gray pointer, two-flop synchronizer
     - 8.3 ns, skew 8.3 ns
   * - Core
     - Memory
     - Core in reset
     - Two-flop synchronizer, raises the throttle
     - 8.3 ns
   * - Core
     - Memory, Ethernet transmit, Ethernet receive
     - Active ``THROTTLE_*`` and ``ETH_*`` settings
     - Quasi-static, changing only at the apply of a commit (a reload that completes an owed commit included), and taken when two consecutive samples agree
     - 8 ns, skew one period of the receiving clock
   * - Memory
     - Register bus
     - Throttle level for ``STATUS``
     - Two-flop synchronizer
     - 8.3 ns
   * - Memory
     - Ethernet transmit
     - Frames
     - Packet FIFO, a dual-clock block RAM. A frame's beats are written before its pointer step.
     - none of its own, ordered by the write pointer
   * - Memory
     - Ethernet transmit
     - Packet FIFO write pointer
     - Gray pointer in frames, two-flop synchronizer
     - 8 ns, skew 8 ns
   * - Ethernet transmit
     - Memory
     - Packet FIFO read pointer (the follower of the release pointer)
     - Gray pointer, two-flop synchronizer
     - 8 ns, skew 8 ns
   * - Ethernet receive
     - Ethernet transmit
     - PAUSE quanta
     - Toggle handshake
     - 8 ns
   * - Monitor
     - Crossing PLL, Ethernet receive
     - PLL reset, receive reset
     - Asynchronous assertion, release synchronized in the destination
     - none (reset)
   * - Monitor
     - Ethernet transmit
     - ``rgmii_rxc`` absent
     - Two-flop synchronizer
     - 8 ns
   * - Crossing clock, Ethernet receive
     - Monitor
     - Clock activity
     - Divided copy without reset, two-flop synchronizer
     - 8 ns

Crossing check
~~~~~~~~~~~~~~

``scripts/crossing_check.py`` checks every row above on a routed run, from nextpnr's SDF, the routed netlist and nextpnr's timing report. Its rows are kept in ``flow/crossing_rows.toml`` for both grades, and ``make pnr`` runs it after the report on either grade.

- Every clock net of the netlist must be named by exactly one clock of the rows, and a register, a block RAM port or a distributed RAM belongs to the clock on its own clock pin. The LOCK outputs of the PLLs and the crossing-clock pin are followed as launch points, and the control inputs of the PLLs and clock dividers (``RST``, ``ALIGNWD``) are endpoints.
- Every path from a register of one clock to a register or control input of another must match exactly one row or reset entry by its two clocks and the names of its two ends, and every block RAM with its ports on two clocks must match a block RAM row. A path, RAM or row that matches nothing fails the check, and so does a path that matches two rows.
- The data path is the clock-to-output time, the routing and logic arcs and the setup time, each at its slow-corner value. Between two outputs of the crossing PLL the figure adds the SDF clock arrival of the launching register and subtracts that of the capturing one. Between other clocks there is no phase to refer to, and the figure is the data path alone. A skew is the spread of the data path plus the launch arrival less the capture arrival over the paths of the row.
- The sample of the crossing clock is measured from the pin. The clock side runs from the pin to the PLL input, through the PLL, whose routed feedback from CLKOP to CLKFB it takes as compensated, and on to the sample flop.
- nextpnr's worst path for each pair of clocks must be found in the SDF within 5 ps, and every pair with a path must appear in its report. A missing file or report section, an SDF line that does not parse and a clock network that does not trace back to a PLL output or a pin all fail.

nextpnr gives a global network no delay from its DCC to any clock pin. A PLL output and a clock pin reach their DCC through a fixed figure, and ECLKSYNCB and CLKDIVF carry no arc at all, so the SDF arrivals differ only where a clock runs on fabric routing (the sample clock, ``bus_clk`` before its DCC, the oscillator and the crossing-clock pin). Two figures therefore stay outside the check.

- The output word phase is not checked. The word clock must trail the core clock by no more than 1.59 ns beyond the SDF figure, and the SDF's own figure consists of the fixed entries alone, with no delay for either global network or for CLKDIVF.
- The crossing-clock sample is checked against its window on the routed delays of both sides, but it rests on the fixed figure from the pin to the PLL input and on a PLL without static phase offset, neither of which is confirmed.

Hold is not checked from the routed delays.

Test-case files
---------------

The model and the testbench share one description of each test. A case is a JSON file in ``tests/cases/`` with the register settings and a scenario. The model's generator (``python3 -m model.generate CASE.json OUTDIR``) turns it into the text files below, which the testbench reads. Crossing numbers, times and counts are decimal, and addresses, data, words and frames are lowercase hexadecimal without a prefix. Lines that start with ``#`` are comments, and a line that does not parse fails the test.

Crossing k of a case is local crossing K0 + k, where K0 is 16 crossings after the testbench first reads ``STATUS`` with bits 1:0 set (PLL locked, core out of reset) and bit 6 clear (the reload after the configuration has applied), and at least 40. A case can therefore write and commit its settings at crossing 0. T(n) is the start of local crossing n.

``setup.txt``
   Key and value lines: ``crossings N``, ``seed S``, ``bcr_preset P``, ``compare_from k``, ``phase s PS`` (arrival offset of source s from its nominal phase in picoseconds, signed, whole-crossing shifts included) and ``drift s PPM`` (optional slow drift, positive is later, counted from crossing 0). A case that checks the readout adds ``readout 1``, ``ethernet DMAC SMAC DIP SIP DPORT SPORT`` (the active ``ETH_*`` settings in hexadecimal), ``cut_packets N`` (packets that may fail their frame check sequence), ``drain_us N`` (how long the frames may take to drain after the stimulus) and one ``lost FIRST LAST`` line per range of event sequence numbers whose frames may be lost.

``stimulus.txt``
   ``k bcr accept f0 f1 f2 f3 f4 f5`` for every crossing k from 0. Field f\ :sub:`s` is the whole frame that source s sends for crossing k, with its bunch ID and CRC and with any error already applied (24, 9, 9, 9, 9 and 6 digits). The first bit of frame k of source s reaches the pins at T(K0 + k) - 7 ticks plus the source's phase. Sources send zeros outside the stimulus. The ``bcr`` and ``accept`` flags drive ``bcr_in`` and ``accept_in`` for the whole of local crossing K0 + k. A case may send accepts while the crossing PLL is certainly unlocked, from 8 crossings after a ``CLOCK_STOP`` begins until 240 crossings after the crossing clock returns, before the monitor releases the PLL reset. The unit sees none of them, so they take no event sequence number and give no frame. Accepts from 480 crossings after the return, when the PLL has locked again, are owed as usual and compared by their sequence words.

``bus.txt``
   Register operations in order, each started once the testbench reaches crossing k and the previous one has ended:

   - ``k W aaaa dddd`` write, which must end without ``bus_err``
   - ``k WE aaaa dddd`` write, which must end with ``bus_err``
   - ``k R aaaa dddd mmmm`` read, which must end without ``bus_err`` and match ``dddd`` in the bits of ``mmmm``
   - ``k RE aaaa`` read, which must end with ``bus_err`` and return ``dead``
   - ``k WAITCORE`` poll ``STATUS`` until bits 1:0 are set
   - ``k WAITLOCK mmmm`` poll ``STATUS`` until bits 1:0 are set, bit 6 is clear and bits 13:8 cover the mask
   - ``k CORE_RESET`` write 0001 to ``CONTROL``
   - ``k CLOCK_STOP NS`` hold the crossing clock low for NS nanoseconds, restarting on the crossing grid
   - ``k RUNT now`` and ``k RUNT lock`` put a runt on the crossing clock in crossing k, or in the crossing whose edge next raises the LOCK of the crossing PLL, while the PLL model keeps LOCK high. The runt is a 2 ns pulse around the sample edge 14.58 ns into the crossing, so the crossing marker comes one tick off phase 0 and the core resets, which the model counts as a core reset. The case fails if the runt is never placed.
   - ``k SOURCE_CLOCK_STOP s NS`` hold source s's clock and lanes low for NS nanoseconds
   - ``k MEMORY_RESET NS`` and ``k TRANSMIT_RESET NS`` hold the LOCK output of the memory or Ethernet transmit PLL low for NS nanoseconds
   - ``k RECEIVE_CLOCK_STOP NS`` stop ``rgmii_rxc`` for NS nanoseconds
   - ``k BUS_RESET NS`` hold ``bus_reset_n`` low for NS nanoseconds
   - ``k PAUSE Q`` send a PAUSE frame of Q quanta to 01-80-C2-00-00-01, ``k PAUSE_UNICAST Q`` the same frame to ``ETH_SOURCE_MAC`` as it is in force, and ``k RX_FRAME tttt`` a 60-byte frame of EtherType tttt to ``ETH_SOURCE_MAC``
   - ``k ETHERNET A DMAC SMAC DIP SIP DPORT SPORT CONTROL W`` follows the ``COMMIT`` write of crossing k without waiting and tells the PHY model that the active ``ETH_*`` settings (``CONTROL`` is ``ETH_CONTROL``) change at T(K0 + A). With W = 1 the case fails unless a packet with a good frame check sequence is on the wire at that time, and with W = 2 unless one starts in the 250 ns after it, carrying either the settings before the apply or the new ones. The generator writes one line for every apply that changes them, the first included.
   - ``k RESUME_WITHIN NS`` the first packet that starts after the end of the PAUSE now in force, its quanta counted from its last byte at the PHY, must start within NS nanoseconds of that end, and one must start before the case ends
   - ``k LOCK_DROP domain OFFSET NS`` hold the LOCK output of the memory PLL (``memory``) or of the crossing PLL (``core``) low for NS nanoseconds with its clock running, placed so that the run enable of the domain falls OFFSET clock edges (-3 to 3) after a step of the derandomizer read pointer (``memory``) or write pointer (``core``). The step is predicted from three evenly spaced ones after crossing k. The case fails if the enable falls on another edge, if the pointer did not step at the predicted edge with OFFSET 0 or above, or if it stepped there with OFFSET below 0. After a memory drop the frames that may be lost are those whose 16 beats the SDRAM model held when ``sdram_cke`` fell, including any read from it in the 200 ns before, and the generator declares no ``lost`` range for it
   - ``0 PHY_ADDRESS N`` the PHY model answers management reads at address N only, 0 when the line is absent. The plusarg ``+phy_address=N`` takes precedence over the case.
   - ``k AFTER_RESET domain R aaaa dddd mmmm`` or ``k AFTER_RESET domain RE aaaa`` read with the address cycle in the first bus cycle after the reset of the domain (``core``, ``bus``, ``memory``, ``transmit``, ``receive`` or ``source``) ends, with the outcome of the reset table. It follows the operation that caused the reset and shares its crossing. The core's release is taken from the core reset itself, the others from the end of what the testbench held.
   - ``k AFTER_RESET domain RX aaaa dddd mmmm`` the same read where the specification leaves the outcome free: it must either end with ``bus_err`` and return ``dead``, or match ``dddd`` in the bits of ``mmmm``
   - ``k AFTER_RESET domain W aaaa dddd`` and ``k AFTER_RESET domain WE aaaa dddd`` a write with its address cycle in that bus cycle, which must end without or with ``bus_err``
   - ``k APPLY_DROP A TICK NS`` hold the LOCK output of the crossing PLL low for NS nanoseconds with its clock running, from 1 ps after the core edge TICK ticks (-1 to 25) after T(K0 + A), so that the core reset begins in tick A + TICK of an apply at crossing A. The case fails unless the commit controller decides an apply in the tick before T(K0 + A) and, for TICK 0 and above, raises it at T(K0 + A). The hold ends in the background, so the next operation, which shares the crossing, starts while LOCK is still low.
   - ``k PENDING_FALL LOW HIGH`` read ``STATUS`` back to back until bits 1:0 are set, which the first read must not show, then ``COMMIT`` until bit 0 reads 0. The fall must come LOW to HIGH nanoseconds after the first ``STATUS`` read that showed the core out of reset, widened on each side by the longest spacing of the reads, because each read can see its event up to one read late.
   - ``k CUT_RATIO N aaaa OLD NEW OUTCOME`` write the 32-bit setting whose low half is at aaaa and high half at aaaa + 1 with OLD, then write the high half of NEW and the low half of NEW with ``bus_reset_n`` pulled low 2 ns after edge N of that write (its address cycle is cycle 0) for 4 bus cycles. The host gives up the transfer with the reset. OUTCOME is the cycle in which the unit must assert ``bus_rdy`` without ``bus_err``, ``written`` for a write that must get no answer and still be written, or ``none`` for one that must get no answer and change nothing, as the Register bus section gives for a reset from edge N. A read of the low half and of the high half must then return NEW whole, or OLD whole after ``none``.
   - ``k CUT_COMMIT N OUTCOME`` read ``COMMIT``, which must show ``pending`` clear, write 0001 to ``COMMIT`` cut as above and read ``COMMIT`` again. OUTCOME is the cycle in which the unit must answer the write without ``bus_err``, or ``none`` for no answer. Bit 1 must be inverted and bit 0 set exactly when an answer is expected.
   - In both cut operations the unit must not assert ``bus_rdy`` from edge N + 2 until ``bus_reset_n`` rises again.

   A poll read that ends with ``bus_err`` counts as not ready. A poll still open at the end of the stimulus fails. ``ETH_CONTROL.enable`` and the other ``ETH_*`` settings change through ``W`` operations and a commit like any other setting.

``expected.txt``
   ``k flag word fired passed`` gives the decision word and the channels fired and passed for the decision crossing that captures crossing k. With flag 1 the word must match exactly, its CRC must be good and its first bit must leave at T(K0 + k + 7) + 2 ticks, within 500 ps. The latency from the first bit of calorimeter frame k is then 250,000 ps minus the calorimeter's phase. With flag 0 the word is not compared.

``frames.txt``
   ``sequence accept mask w0 ... w31`` gives one frame per accept in stream order, with the accept crossing and a mask of the words to compare (bit i for word i). A frame whose bunch count the case does not know ends with a 36th field, the bits of word 4 (the decision word) that are compared when bit 4 of the mask is set.

Readout checks
~~~~~~~~~~~~~~

The testbench connects an SDRAM model and an RGMII PHY model to the unit in every case. The SDRAM model fails a case on any command timing of the I/O timing budget (section SDRAM, Command timings), on a command before the initialization of the Level-0 decision unit interface (section SDRAM) completes, on a mode register other than 0x033, on write data that would meet read data on ``sdram_dq`` without an idle cycle between, and on a read of a location never written since the last initialization. A fall of ``sdram_cke`` starts the initialization again and empties the model. The PHY model checks every packet in every case: preamble and SFD, a gap of at least 12 bytes, the headers of the Packets section with the addresses and ports in force when the packet started (the ``ethernet`` line, then the ``ETHERNET`` lines of ``bus.txt``), the IPv4 header checksum over the header as received, no start while ``ETH_CONTROL`` holds transmission back, the frame count against the length, packet sequence numbers that step by one, and the first event sequence against the first frame. ``rgmii_txc`` must rise and fall at least 1.0 ns after and before every change of the transmit lines. A packet begun while ``phy_reset_n`` is low fails the case, because a PHY in reset would lose it.

Frames are compared only in a case with ``readout 1``, so the cases without it never fail on frames. Each frame is taken out of its packet and compared, in order, with ``frames.txt`` under its mask, and packet boundaries are not compared. A packet with a bad frame check sequence is dropped and counted, and more of them than ``cut_packets`` fails the case. Each ``TRANSMIT_RESET`` adds one to ``cut_packets``, and after it or after a dropped packet the packet sequence number may jump. A frame that arrives twice, after a later frame, or with a sequence number outside ``frames.txt`` fails at once. After the stimulus the testbench waits up to ``drain_us`` microseconds for the remaining frames, and every frame that has not arrived by then fails unless its sequence number lies in a ``lost`` range. The generator writes a ``lost`` range for each ``MEMORY_RESET``, covering the accepts of the 400 crossings before it, because a memory-domain reset empties the SDRAM buffer.

A PAUSE frame counts from its last byte at the PHY. A packet may start up to 1 µs after that point, which covers decoding and the crossing into the transmit domain, and no packet may then start until its quanta have passed. With frames waiting past their timeout, a packet starts within 1.5 µs of the end of the quanta counted in this way. A transmit reset during the pause holds the timer for as long as the transmit PLL is unlocked and a receive reset leaves it alone, so the cases allow the length of any transmit reset on top of the 1.5 µs.

The power-up wait of the SDRAM is the parameter ``SDRAM_INIT_CYCLES`` of the RTL and of the SDRAM model. The testbench builds with 2,400 cycles (20 µs) so that short cases start their accepts with the SDRAM ready, and the full-length runs build with the 24,000 cycles (200 µs) of the interface. The 10 ms hold of ``phy_reset_n`` must shrink in the same way in simulation, because the PHY model sends no ``rgmii_rxc`` while ``phy_reset_n`` is low and fails every packet sent then. It is the parameter ``PHY_RESET_CYCLES`` of the RTL, in 25 MHz cycles, 250,000 in the bitstream and 500 (20 µs) in the testbench.

``rates.txt``
   ``number closed c0 ... c111`` gives the 112 counts of a rate window, its ``RATE_WINDOW_NUMBER`` and the crossing that closed it.
