Later change: 88 conditions and 35 channels
===========================================

The later image has 88 elementary conditions and 35 channels, eight conditions and three channels more than release 1.0. Everything else stays: the pins, one netlist for both speed grades, the 17 stages of the decision path and the latency of 30 ticks (ten crossings). The decision path takes the two counts as parameters, and the Level-0 decision unit specification (Latency) places the extra work in the stages it already has. What grows is the configuration and the readout around the path. The decision settings, the shadow chains and their load, the orbit rule of a commit, the reload after a core reset, the frame, the rate counters and the register map all change, and this note fixes them before the RTL does.

Each table below replaces the table of the same name in the specification or in the Level-0 decision unit interface, in full. What this note does not name stays as those documents give it. Where they are silent we decide here, and the text says so.

Figures
-------

Every figure follows from the register map below, the loader steps of the specification (Configuration) and its take of a request (Apply). E is the edge of ``bus_clk`` at which the unit asserts ``bus_rdy`` without ``bus_err`` for a ``COMMIT`` write, k the crossing in which it falls and R the first tick after a core reset. A tick is 8.333 ns. The request toggle changes one bus cycle after E, and the core takes it 8.3 to 33.3 ns later, so the take comes 30.3 + 8.3 = 38.6 to 30.3 + 33.3 = 63.6 ns after E.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Quantity
     - Release 1.0
     - 88 conditions
     - Derivation
   * - Decision settings
     - 8,400 bits
     - 9,737 bits
     - 240 + 88 x 8 + 88 x 16 + 35 x 3 + 2 x 35 x 88 + 35 x 32
   * - Channel matrix
     - 5,120 bits
     - 6,160 bits
     - 2 x 35 x 88
   * - Image
     - 527 words
     - 610 words
     - 16 + 3 x 44 + 11 x 35 + 2 x 35 + 7
   * - Empty bits of the image
     - 32
     - 23
     - 610 x 16 - 9,737
   * - Chain flip-flops
     - 8,416
     - 9,753
     - 9,760 positions less the 7 empty tail positions of chain 15
   * - Load, take to earliest apply
     - 535 ticks
     - 618 ticks
     - words + 8, from the loader steps
   * - First orbit start always taken
     - k + 182
     - k + 210
     - O - E of at least 618 ticks + 63.6 ns = 5,213.6 ns holds for every E in k from O = k + 210 on, where O - E exceeds 209 x 25 = 5,225 ns
   * - Orbit starts taken or missed
     - k + 180, k + 181
     - k + 208, k + 209
     - O - E below 618 ticks + 38.6 ns = 5,188.6 ns for every E in k up to O = k + 207, where O - E is at most 207 x 25 = 5,175 ns
   * - ``freeze`` ahead of ``served``
     - 555 ticks
     - 638 ticks
     - 618 + 20
   * - ``COMMIT.pending`` held
     - 4.74 to 93.9 µs
     - 5.43 to 94.6 µs
     - 5,188.6 + 238.6 = 5,427.2 ns, and 5,213.6 + 89,100 + 307.5 = 94,621.1 ns
   * - Reload apply
     - crossing 178
     - crossing 206
     - R + 610 + 7 = R + 617, up to the next crossing start R + 618
   * - Reload after an owed copy
     - crossing 354
     - crossing 409
     - R + 2 x 610 + 7 = R + 1,227
   * - Rate counters
     - 112
     - 123
     - 88 + 35
   * - Frame bits for the new results
     - none
     - 22, in bits 15:8 of words 22 to 25
     - 8 + 8 + 3 + 3 = 22 of the 5 x 8 = 40 zero bits above fields 0 to 4
   * - Largest copy-enable load
     - 160
     - 176
     - 88 enable and 88 invert flip-flops of a matrix channel

The design review (R88) estimated about 9,700 bits, about 610 ticks and about 209 crossings. The bits agree with the table. The 610 is the number of words, and the load from the take to the earliest apply is eight ticks longer. The rule comes out one crossing later than the estimate, at k + 210, because the take comes one bus cycle after E. A rule taken from 590 ticks, the load of 8,400 + 900 bits, would apply every commit from k + 201 on (200 x 25 = 5,000 ns is at least 590 ticks + 63.6 ns = 4,980.3 ns), so for a request 205 crossings before an orbit start it would predict that orbit start. The 618-tick load never takes it, because 205 lies below 208, and such a model would run one orbit ahead of the unit.

The RTL as it stands, set to 88 conditions, gives a different layout. It rounds each channel's enables and inverts up to six words each, 12 words a channel, which makes 645 words, a 653-tick load and an orbit rule of k + 222, with k + 220 and k + 221 taken or missed (653 ticks + 63.6 ns = 5,505.3 ns, at most 221 x 25 = 5,525 ns, and 653 ticks + 38.6 ns = 5,480.3 ns, above 219 x 25 = 5,475 ns). It also moves ``CHAN_INVERT`` to 0x1207 + 16k and ``CHAN_RATIO`` to 0x120E + 16k. The control block testbench runs that layout at 88 conditions and 35 channels. We replace it with the layout below, which is 35 words shorter and keeps every present address.

Decision settings
-----------------

Images
~~~~~~

==================  =====  =========  =====
Register            Count  Bits each  Bits
==================  =====  =========  =====
``COMPOUND``        16     15         240
``COND_SELECT``     88     8          704
``COND_THRESHOLD``  88     16         1,408
``CHAN_CONTROL``    35     3          105
``CHAN_ENABLE``     35     88         3,080
``CHAN_INVERT``     35     88         3,080
``CHAN_RATIO``      35     32         1,120
Total                                 9,737
==================  =====  =========  =====

The enables and inverts of conditions 80 to 87 are counted with ``CHAN_ENABLE`` and ``CHAN_INVERT``, although the bus reaches them through the new register ``CHAN_UPPER``. The settings are packed into 610 words of 16 bits, which leaves 23 bits empty. Both images still take one DP16KD each, and the readback copy of the other settings stays at words 0x370 to 0x3F4, well above word 609.

We decide that the eight enables and the eight inverts of conditions 80 to 87 share one word per channel. Six words of enables and six of inverts would leave 16 bits of every channel empty, 560 bits in all, and would need a sixth enable address, which today belongs to ``CHAN_INVERT``. The shared word fills the offset 0xB, unused in every channel block today, so no register moves. A write of ``CHAN_UPPER`` covers its whole word, and its readback returns all 16 bits.

Here g is a generator, j = 0 to 43 the pair of conditions 2j and 2j + 1, k = 0 to 34 a channel, m = 0 to 4 a word of condition enables and q = 0 to 6 a word of channel flags. Channel c has its flags in word 603 + (c mod 7), so positions 603 to 609 of a chain step one channel at a time.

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
   * - 148 + 11k + 2m
     - ``CHAN_ENABLE`` word m of channel k (0x1201 + 16k + m)
     - 15:0
   * - 149 + 11k + 2m
     - ``CHAN_INVERT`` word m of channel k (0x1206 + 16k + m)
     - 15:0
   * - 158 + 11k
     - ``CHAN_UPPER`` of channel k (0x120B + 16k)
     - bit n for n = 0 to 7 is the enable of condition 80 + n, and bit 8 + n its invert
   * - 533 + 2k
     - ``CHAN_RATIO`` k, low half (0x120C + 16k)
     - 15:0
   * - 534 + 2k
     - ``CHAN_RATIO`` k, high half (0x120D + 16k)
     - 15:0
   * - 603 + q
     - ``CHAN_CONTROL`` of channels q, q + 7, q + 14, q + 21 and q + 28 (0x1200 + 16c for channel c)
     - 3r + 2 to 3r for channel q + 7r (enable, forced, timing from the low bit), 15 empty

Every flag word now holds five channels, so the empty bits 14:12 of words 524 to 526 of release 1.0 have no counterpart.

Shadow chains and loader
------------------------

The 16 chains have 610 positions each, and position p of chain i still loads bit i of word p.

- Positions 0 to 15 load the compound generators in order.
- Positions 16 to 147 load the conditions two at a time, the pair's select fields first and then its two thresholds.
- Positions 148 to 532 load the channel matrix, eleven positions per channel. For conditions 0 to 79 the enable and invert bits of one condition lie in successive positions as before. Position 158 + 11k carries the enable of condition 80 + i on chain i and its invert on chain i + 8, both inside the unit of channel k.
- Positions 533 to 602 load the prescaler ratios, and 603 to 609 the channel flags beside the prescalers, one channel per position.

The link from position 532 to position 533 joins the last matrix channel to prescaler 0, as the link from 455 to 456 does today. Of the 9,760 positions, 23 are empty, bit 15 of words 0 to 15 and of words 603 to 609. The seven at the tail of chain 15 (603 to 609) drive nothing and are not built, so the chains hold 9,753 flip-flops, of which the 16 of chain 15 at positions 0 to 15 only pass data on.

The enable tree keeps its four levels and its coverage per register.

=======  =========  ==========================  ==========================================
Level    Registers  Covers                      Drives
=======  =========  ==========================  ==========================================
Root     1          all 610 words               5 level-1 registers
1        5          128 words (the last 98)     up to 4 level-2 registers
2        20         32 words (the last 2)       up to 16 level-3 registers
3        305        2 words                     up to 32 chain clock enables
=======  =========  ==========================  ==========================================

With L0 the tick in which the core takes a request, a commit load runs as follows.

=============================================================  ======================
Step                                                           Tick
=============================================================  ======================
Address of word w in the staging image                         L0 + 610 - w
Word w in the loader's output register, root enable set        L0 + 613 - w
Word w written into the committed image                        end of L0 + 613 - w
Word w shifted into the chains                                 end of L0 + 616 - w
Load complete (word 0 shifted)                                 end of L0 + 616
Earliest apply                                                 L0 + 618
=============================================================  ======================

The chains shift on 610 consecutive edges, and a load takes 618 ticks (206 crossings, 5.15 µs) from the take to the earliest apply. The copy enables are spread as today, and the largest load of one is the 176 terms of a matrix channel.

Commit timing
-------------

A commit applies at tick A, the start of the first crossing with BC = 0 that starts at or after L0 + 618. The commit controller takes the register bus's request pulse on the ``bus_clk`` edge after E, so the request toggle changes 30.3 ns after E and the core takes it 38.6 to 63.6 ns after E, as the specification (Apply) gives for release 1.0. The outcome at an orbit start O is therefore fixed by O - E.

==============================================  ======================================================
O - E                                           Outcome at O
==============================================  ======================================================
at least 63.6 ns + 618 ticks = 5,213.6 ns       applied
from 5,188.6 ns up to 5,213.6 ns                applied or missed, ``COMMIT_ORBIT`` tells which
below 38.6 ns + 618 ticks = 5,188.6 ns          missed, the commit applies one orbit later
==============================================  ======================================================

Counted in crossings, the commit applies at the first orbit start at or after crossing k + 210, and an orbit start at k + 208 or k + 209 can be taken or missed. The crossing rule is the safe reading of the time rule. E in the first 11.4 ns of crossing k (5,225 - 5,213.6 ns) makes an orbit start at k + 209 certain and leaves k + 208 open, and E later in the crossing makes k + 208 a certain miss and leaves k + 209 open. At the boundary itself, O - E = 5,213.6 ns exactly, the latest take still leaves 618 ticks, so the commit applies at O.

``COMMIT.pending`` reads 1 from E through the load and the wait until a bus cycle 238.6 to 307.5 ns after the apply, as today. It therefore reads 1 for at least 5.43 µs and at most 94.6 µs (one orbit plus 5.52 µs), and it does not show which orbit start the commit waits for. Software reads ``COMMIT_ORBIT`` once ``pending`` reads 0. ``freeze`` rises at least 638 ticks before ``served`` changes and still falls 5 ticks after it.

Core reset and reload
~~~~~~~~~~~~~~~~~~~~~

The reload starts at R, or at R + 610 when it first copies an owed commit, whose word w it reads at R + 609 - w. Its apply carries a prescaler reset as today.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 22 22

   * - Reload
     - Apply
     - Freeze ends
     - ``pending`` reads 0, after the release
     - ``pending`` falls, after ``STATUS`` shows the core out of reset
   * - Without an owed commit
     - crossing 206 (R + 618)
     - R + 643
     - 5.39 to 5.46 µs
     - 5.29 to 5.43 µs
   * - After the copy of an owed commit
     - crossing 409 (R + 1,227)
     - R + 1,252
     - 10.46 to 10.53 µs
     - 10.36 to 10.50 µs

The sources lock from crossing 206 (or 409) after the release, and a bunch-counter reset before then is ignored. In the relock sequence the reload row becomes crossing 206, 5.15 µs, which still rounds to 0.005 ms, so the total stays 17.53 ms.

Decision word
-------------

The word keeps its 16 bits and its output lanes. No bit names a channel. Channels 32 to 34 enter the three trigger bits through the same OR as every other channel, which the prescaler tick forms at edge 16 over 35 passed bits, and the frame (words 24 and 25) and the rate counters (120 to 122) carry them one by one. With P the set of channels 0 to 34 that passed:

====  ==========  =====================================================================
Bits  Name        Value
====  ==========  =====================================================================
0     decision    P is not empty
1     forced      P is not empty and every channel in P has its forced flag
2     timing      some channel in P has its timing flag
3     valid       see Decision valid
15:4  bunch ID    (BC(d) - ``LABEL_OFFSET``) mod 3,564
====  ==========  =====================================================================

Valid still masks bits 2:0 only, and a channel without its enable never enters P.

Frame layout
------------

The frame stays at 32 words, and no field moves. The new results are 22 bits, the eight condition bits and eight valid bits of conditions 80 to 87 and the fired and passed bits of channels 32 to 34. Fields 0 to 4, the five 8-bit calorimeter E\ :sub:`T` values, fill bits 7:0 of words 22 to 26, and bits 15:8 of those words are 0 in release 1.0. The new results go into 22 of those 40 bits, so every word keeps its release-1.0 contents in the bits it used, and 18 bits stay 0 (bits 15:11 of words 24 and 25 and bits 15:8 of word 26).

======  ==================================================================================
Word    Contents
======  ==================================================================================
0       bits 15:12 = 0xA, bit 11 = empty, bits 10:8 = 2 (frame layout), bits 7:0 = 0
1       labelled bunch ID [11:0] in bits 11:0, as in the decision word
2, 3    orbit number of the decision crossing, [31:16], [15:0]
4       decision word
5       injected flags [5:0] in bits 13:8, source valid flags [5:0] in bits 5:0
6, 7    event sequence number [31:16], [15:0], counting accepts from 0 since power-up. It and ``FRAMES_EMPTY`` survive a core reset
8-12    condition bits [79:64], [63:48], [47:32], [31:16], [15:0]
13-17   condition valid bits, same order
18, 19  channels fired [31:16], [15:0]
20, 21  channels passed after prescaler [31:16], [15:0]
22      condition bits [87:80] in bits 15:8, field 0 in bits 7:0
23      condition valid bits [87:80] in bits 15:8, field 1 in bits 7:0
24      channels fired [34:32] in bits 10:8, field 2 in bits 7:0
25      channels passed [34:32] in bits 10:8, field 3 in bits 7:0
26      field 4 in bits 7:0
27      field 5
28      field 6
29      field 21 (``muon_pt1_position``)
30      field 7 in bits 15:8, field 8 in bits 7:0
31      field 22 in bits 15:8, field 23 in bits 3:0
======  ==================================================================================

The bits we use are 0 today in the RTL and in the model.

- Word 0 bits 10:8. ``frame_builder`` writes bits 10:0 of word 0 as a constant 0 beside the 0xA and the empty flag when it writes derandomizer row 0, and the model's ``frame_words`` starts word 0 at 0xA000 and adds only the empty flag 0x0800.
- Bits 15:8 of words 22 to 25. ``frame_builder`` copies words 22 to 26 whole from the 16-bit slots of fields 0 to 4, whose bits 15:8 ``field_preparation`` leaves at 0, and the model's ``base_fields`` masks the five values to 8 bits before ``frame_words`` copies them.

An empty frame still has every word 0 except words 0, 6 and 7, and its word 0 reads 0xAA00. We decide that word 0 bits 10:8 carry 2 in this layout, where release 1.0 has 0, so that a frame taken out of its packet still shows its layout. The packet header carries version 2 and ``VERSION`` reads 0x0200, so that a receiver and the control software can tell the two images apart as well. A decoder of release 1.0 that takes fields 0 to 4 from bits 7:0 of their words reads them correctly from either layout, while one that takes the whole word must mask bits 15:8.

The crossing ring and the derandomizer keep their rows. A record stays 29 frame words (words 1 to 5 and 8 to 31, 29 x 16 = 464 bits), which with the 32 bits of crossing tag and epoch fill 496 of the 3 x 192 = 576 bits of its three ring rows, as in release 1.0. Ring row 1 still ends with words 22 and 23 and row 2 starts with words 24 to 26, now with the new bits above the fields. Word 0 is formed when the frame is copied into the derandomizer, so its mark needs no ring bit.

Rate counters
-------------

There are 123 rate counters, one per condition (true and valid) and one per channel (passed, after its prescaler). The new counters follow the present ones, so that no counter moves.

===========  =================================  ==================
Index i      Counter                            ``RATE`` address
===========  =================================  ==================
0 to 79      condition i                        0x2000 to 0x209F
80 to 111    channel i - 80                     0x20A0 to 0x20DF
112 to 119   condition i - 32 (80 to 87)        0x20E0 to 0x20EF
120 to 122   channel i - 88 (32 to 34)          0x20F0 to 0x20F5
===========  =================================  ==================

The sweep of release 1.0 has two lanes of 56 counter slots, 112 in all, and its size check stops elaboration at 123 counters. We decide to add a third lane and keep the sweep of 64 slots, so the publish time (tick phase 2 of local crossing d + 28), the bus slot and the bound of 43 on a live count do not change.

Register map
------------

Addresses are word addresses. S marks settings, which take effect at a commit. Those from 0x1000 to 0x142F are decision settings and pass through the staging image and the shadow chains, and the others are quasi-static registers. Counters are 16 bits, saturate, and clear on ``CONTROL.clear_counters``.

==============  =======================  ====  ===================================================================
Address         Name                     Type  Contents
==============  =======================  ====  ===================================================================
0x0000          ``ID``                   R     0x4C30
0x0001          ``VERSION``              R     0x0200 for this image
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
0x120B + 16k    ``CHAN_UPPER``           S     bits 7:0 condition enables 87 to 80, bits 15:8 condition inverts 87 to 80
0x120C + 16k    ``CHAN_RATIO``           S     prescaler ratio, low and high
0x2000 + 2i     ``RATE``                 R     rate counter i (see Rate counters), low and high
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

Here s is the source index 0 to 5, g the generator 0 to 15, c the condition 0 to 87, k the channel 0 to 34 and i the counter 0 to 122. Unused addresses inside each block are unmapped.

Every address of release 1.0 keeps its register and its bits, and only the value of ``VERSION`` changes. The image adds these addresses.

- ``COND_SELECT`` and ``COND_THRESHOLD`` of conditions 80 to 87, 0x11A0 to 0x11AF.
- ``CHAN_UPPER`` of every channel, at 0x120B + 16k.
- The blocks of channels 32 to 34, 0x1400 to 0x140D, 0x1410 to 0x141D and 0x1420 to 0x142D.
- ``RATE`` 112 to 122, 0x20E0 to 0x20F5.

The reset value of every new setting is 0, so a new condition compares field 0 with "greater than 0" and a new channel is off. Readback follows the present rules. A new ``COND_SELECT`` returns bits 5:0 and 9:8, ``CHAN_UPPER`` all 16 bits, and a new ``CHAN_RATIO`` its low half with the high half latched for the next read.

Model, testbench and case files
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Constant
     - Release 1.0
     - 88 conditions
   * - ``CONDITIONS``, ``CHANNELS`` (``model/settings.py``)
     - 80, 32
     - 88, 35
   * - ``RATE_COUNTERS``
     - 112, conditions then channels
     - 123, in the order of Rate counters
   * - ``CHAN_UPPER`` offset in a channel block
     - none
     - 0xB
   * - ``VERSION_VALUE``, ``PACKET_VERSION``
     - 0x0100, 1
     - 0x0200, 2
   * - ``COMMIT_LEAD`` (``model/l0du.py``)
     - 182
     - 210
   * - ``RELOAD_CROSSING``, ``OWED_RELOAD_CROSSING``
     - 178, 354
     - 206, 409
   * - ``COMMIT_SETTLE``
     - 11
     - 11
   * - ``LOAD_EITHER``, ``LOAD_CERTAIN`` (``model/generate.py``)
     - 180, 182
     - 208, 210
   * - ``RELOAD_SEEN``
     - 192
     - 220, the same 14 crossings past the reload
   * - ``PENDING_FALL_RELOAD``, ``PENDING_FALL_OWED``
     - 4,590 to 4,730 ns, 8,990 to 9,130 ns
     - 5,290 to 5,430 ns, 10,360 to 10,500 ns
   * - ``UNLABELLED_MASK``
     - 0x003FFFFD, words 1 and 22 to 31 left out
     - 0x03FFFFFD, words 1 and 26 to 31 left out, words 22 to 25 compared under the field mask
   * - Word 0 of a full and an empty frame (``model/readout.py``)
     - 0xA000, 0xA800
     - 0xA200, 0xAA00

- ``frame_words`` of the model puts the new bits into words 22 to 25 as in Frame layout and sets word 0 bits 10:8 to 2. Words 18 to 21 take only channels 0 to 31, so words 18 and 20 must mask the fired and passed bits, which they take today as ``fired >> 16`` and ``passed >> 16`` without a mask.
- The model tests and the readout unit testbench that build word 0 or words 22 to 26 themselves take the new layout: ``expected_words`` and the empty-frame checks of ``tests/model/test_readout.py``, the empty frames of ``tests/model/test_generate_readout.py`` (0xAA00) and ``frame_of`` in ``readout_core_tb``.
- The PHY model of the top-level testbench checks version 2 in the packet header.
- The control block testbench follows the layout of Decision settings. Its owed-reload crossing is (2W + 10) / 3, which gives 410 at 610 words where the loader gives 409. The formula should read (2W + 9) / 3, the first crossing start at or after R + 2W + 7, although its check window of one crossing early to two late passes either.

A scratch copy of the model and the JSON cases of commit ``bea0930``, with ``COMMIT_LEAD``, the two reload crossings, ``LOAD_EITHER``, ``LOAD_CERTAIN``, ``RELOAD_SEEN`` and the two fall windows set to their 88-condition values, generated 39 of the 44 JSON cases and refused five, while an unchanged copy generated all 44. ``apply_lock_drops``, ``commit_orbit_end`` and ``settings_chains`` place a bus operation where a commit is now still pending, ``frames_empty_reset`` places accepts before the later reload has certainly applied, and ``relock`` moves a bunch-counter reset past the end of its case. An earlier copy of commit ``6f889f3`` with 207 and 209 for ``LOAD_EITHER`` and ``LOAD_CERTAIN`` refused the same five. Those cases must move their events, and ``commit_orbit_end`` must place requests more than 221 crossings before an orbit start to keep a certain side, since the generator refuses requests 208 to 12 + 210 - 1 = 221 crossings before one. The frame, register and rate changes were not made in either copy.

Test-case files
~~~~~~~~~~~~~~~

Three files of the specification (Test-case files) change their format.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - File
     - Release 1.0
     - 88 conditions
   * - ``expected.txt``
     - ``k flag word fired passed``, fired and passed in 8 hex digits
     - fired and passed in 9 hex digits, channels 34 to 0, so channel 34 alone reads ``400000000``
   * - ``frames.txt``
     - a 36th field on a frame whose bunch count the case does not know, the bits of word 4 that are compared
     - on such a frame a 37th field, the bits of words 22 to 25 that are compared when their mask bits are set (``ff00``)
   * - ``rates.txt``
     - ``number closed c0 ... c111``
     - ``number closed c0 ... c122``, the 123 counts in index order

These lines change with them.

- ``expected.txt``. In ``write_outputs`` of ``model/generate.py`` the uncompared record becomes ``"%d 0 0000 000000000 000000000"`` and the compared one writes fired and passed with ``%09x``. In ``tb_supervisor`` the two ``parse_field`` calls on ``tokens[3]`` and ``tokens[4]`` take 9 digits. ``parse_field`` accepts up to its digit count, so the testbench still reads the 8-digit files of release 1.0.
- ``frames.txt``. ``write_outputs`` writes ``UNLABELLED_MASK`` of the table above and, after the decision mask, the field mask ``ff00``. ``load_frames`` of ``tb_phy`` accepts 35 to 37 fields and keeps the field mask (``ffff`` without it), and ``check_frame`` compares words 22 to 25 under it, as it compares word 4 under the decision mask.

An unlabelled frame (``reload_accepts``) is compared with its fields left out, because the sources have not locked. Bits 15:8 of words 22 to 25 still carry conditions 80 to 87 and channels 32 to 34, which must read false, invalid and neither fired nor passed, so the field mask keeps them compared while bits 7:0 are left out. A fault that keeps condition 80 valid through the reload then fails on bit 8 of word 23. The sentence of the model README on ``reload_accepts`` must add that words 22 to 25 are compared in bits 15:8.

RTL
---

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Module
     - Change
   * - ``settings_registers``, ``settings_chains``, ``control_block``
     - channel block of 11 words with ``CHAN_UPPER`` at offset 0xB, ratio at 0xC, image of 610 words
   * - ``rate_counters``
     - third lane, index order of Rate counters
   * - ``l0du_core``
     - counts 88 and 35, ``RATE`` decode up to 0x20F5, counter hits in index order
   * - ``frame_builder``
     - ports for 88 conditions and 35 channels, the new bits in bits 15:8 of words 22 to 25 of ring rows 1 and 2, and 2 in bits 10:8 of word 0 at the derandomizer write
   * - ``register_bus``, ``packet_transmitter``
     - ``VERSION`` 0x0200, header version 2

The decision path, the loader and the commit controller follow their parameters. The commit controller holds no load length, because its apply waits for the loader's ``loaded`` flag.

Figures quoted elsewhere
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Document and section
     - Release 1.0
     - 88 conditions
   * - README, introduction
     - 80 programmable conditions and 32 prescaled channels
     - 88 and 35
   * - README, known issue 15
     - 182 crossings, 4.74 to 93.9 µs, requests 180 to 193 crossings before an orbit start left out
     - 210 crossings, 5.43 to 94.6 µs, 208 to 221 left out (``LOAD_EITHER`` to 12 + ``LOAD_CERTAIN`` - 1 with a bus slot of 12 crossings)
   * - README, known issues 16 and 24
     - 9.5 to 12.3 crossings, a closed window readable after 69 ticks
     - unchanged
   * - Specification, Elementary conditions and Channel matrix
     - 80 conditions, 32 channels
     - 88, 35
   * - Specification, Images, Shadow chains and Loader
     - 8,400 bits, 527 words, 8,416 flip-flops and clock enables, 535 ticks (178⅓ crossings, 4.46 µs), at most 160
     - the tables above, 618 ticks (206 crossings, 5.15 µs), at most 176
   * - Specification, Apply
     - L0 + 535, 4,521.9 and 4,496.9 ns, k + 182, k + 180 or k + 181
     - L0 + 618, 5,213.6 and 5,188.6 ns, k + 210, k + 208 or k + 209
   * - Specification, Commit handshake
     - 555 ticks, 4.74 µs, 93.9 µs (one orbit plus 4.83 µs)
     - 638 ticks, 5.43 µs, 94.6 µs (one orbit plus 5.52 µs)
   * - Specification, Core reset and reload
     - R + 527, crossings 178 and 354, R + 559 and R + 1,087, 4.69 to 4.76 (9.09 to 9.16) µs, 4.59 to 4.73 (8.99 to 9.13) µs
     - R + 610 and the table above
   * - Specification, Protocol check
     - the 535-tick load, crossings k + 180 and k + 181
     - 618 ticks, k + 208 and k + 209
   * - Specification, Rate counters and Test-case files
     - 112 counters, ``c0 ... c111``, fired and passed in 8 hex digits, 36 fields on an unlabelled frame
     - 123, ``c0 ... c122``, 9 digits, 37 fields, as in Test-case files above
   * - Specification, Frame layout and Packets
     - word 0 bits 10:0 = 0, fields 0 to 6 in words 22 to 28, version 1
     - the table above, version 2
   * - Specification, Register map
     - 0x1000 to 0x13FF, c to 79, k to 31, i to 111, ``VERSION`` 0x0100
     - the table above
   * - Specification, Phase of the divided clocks and Crossing-clock loss and relock
     - reload at crossing 178
     - crossing 206
   * - Specification, Clock crossings
     - 535 and 555 ticks
     - 618 and 638 ticks
   * - Interface, Registers (``COMMIT``, decision settings)
     - 535 ticks, 4.74 to 93.9 µs (the interface still gives 4.71 µs, the specification's figure before it counted the bus cycle), 4.59 to 4.73 (8.99 to 9.13) µs, 0x1000 to 0x13FF
     - 618 ticks, 5.43 to 94.6 µs, 5.29 to 5.43 (10.36 to 10.50) µs, 0x1000 to 0x142F
   * - Interface, Where requests meet
     - 4.59 to 4.73 (8.99 to 9.13) µs, crossings 354 and 178, a load started 38.6 to 63.6 ns after ``bus_rdy`` (the interface still gives 8.3 to 33.3 ns), k + 182, k + 180 or k + 181
     - 5.29 to 5.43 (10.36 to 10.50) µs, crossings 409 and 206, 38.6 to 63.6 ns, k + 210, k + 208 or k + 209
   * - I/O timing budget, Relock after a crossing-clock loss
     - crossing 178, 535 core ticks
     - crossing 206, 618 core ticks
   * - Verification, Cases
     - ``BCR_PRESET`` 3,300, which leaves the prescaler-reset commit of the bring-up, two bus slots (24 crossings) after the adoption, 3,564 - 3,300 - 24 = 240 crossings before its orbit start, against 12 + 182 = 194 needed
     - unchanged, 240 against 12 + 210 = 222 needed
   * - Verification, Commit timing and Fall of COMMIT.pending
     - 182 crossings, the last 181 of an orbit, 4.74 to 93.9 µs, 180 to 193 left out, 4.59 to 4.73 (8.99 to 9.13) µs
     - 210, the last 209, 5.43 to 94.6 µs, 208 to 221, 5.29 to 5.43 (10.36 to 10.50) µs. The reads 181 ns apart are a read spacing and stay
   * - Readout design, Crossing ring
     - fields of frame words 22 to 31, 29 frame words (464 bits) a record
     - the new results in bits 15:8 of words 22 to 25, still 29 words a record
   * - Model README, core reset, bring-up and commits
     - crossings 178, 354, 177, 180 and 182
     - 206, 409, 205, 208 and 210
   * - Model README, ``empty_accepts``
     - start 192 crossings or more after the reset (``RELOAD_SEEN``)
     - 220
   * - Model README, ``drop`` of a commit
     - ``PENDING_FALL`` 8,990 to 9,130 ns and 4,590 to 4,730 ns, ``relock_wait`` at least 405, (9,130 + 1,000) / 25 rounded down
     - 10,360 to 10,500 ns and 5,290 to 5,430 ns, ``relock_wait`` at least (10,500 + 1,000) / 25 = 460
   * - Model README, ``reload_accepts``
     - fields and word 1 not compared, word 4 in its four flag bits
     - and words 22 to 25 in bits 15:8
   * - Design review, R88
     - about 9,700 bits, about 610 ticks, about 209 crossings, cover not built
     - 9,737 bits, 618 ticks, 210 crossings, with the commit cases of Worked cases as the cover to build

Worked cases
------------

Commit near an orbit start
~~~~~~~~~~~~~~~~~~~~~~~~~~

An orbit start O falls at crossing n, and E falls in crossing n - m. The next orbit start is n + 3,564.

.. list-table::
   :header-rows: 1
   :widths: 8 18 40 34

   * - m
     - O - E
     - Outcome
     - ``COMMIT.pending`` reads 1 for
   * - 206
     - 5,125 to 5,150 ns
     - missed at n, applied at n + 3,564
     - 94.46 to 94.56 µs
   * - 207
     - 5,150 to 5,175 ns
     - missed at n, applied at n + 3,564
     - 94.49 to 94.58 µs
   * - 208
     - 5,175 to 5,200 ns
     - missed at n when E lies after the first 11.4 ns of the crossing, otherwise taken or missed
     - 5.43 to 5.51 µs if taken, 94.51 to 94.61 µs if missed
   * - 209
     - 5,200 to 5,225 ns
     - applied at n when E lies in the first 11.4 ns of the crossing, otherwise taken or missed
     - 5.44 to 5.53 µs if taken, 94.54 to 94.62 µs if missed
   * - 210
     - 5,225 to 5,250 ns
     - applied at n
     - 5.46 to 5.56 µs

``pending`` reads 1 for O - E plus 238.6 to 307.5 ns when n is taken, and for one orbit (89,100 ns) more when it is missed. A take needs O - E of at least 5,188.6 ns and a miss needs it below 5,213.6 ns, which bounds the rows for m = 208 and 209.

At the boundary, E 11.4 ns into crossing n - 209 gives O - E = 5,213.6 ns. The take comes 38.6 to 63.6 ns after E, so L0 lies at least 618 ticks (5,150 ns) before O and the commit applies at n, with ``pending`` at 1 for 5.45 to 5.52 µs (5,213.6 + 238.6 and 5,213.6 + 307.5 ns). E 16.7 ns into crossing n - 208 gives O - E = 5,183.3 ns, below 5,188.6 ns, so that commit always misses n and applies at n + 3,564. For m = 205 a 590-tick rule would predict n, and the unit applies at n + 3,564. A testbench case with a request at m = 208 or 209 must read ``COMMIT_ORBIT`` after the fall and compare against the model run for that orbit.

Channel 34 prescaled by 3
~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 34 takes condition 87 alone and passes one firing in three, with the timing flag set and the forced flag clear.

==========  ======  =========================================================
Address     Data    Register
==========  ======  =========================================================
0x11AE      0x0005  ``COND_SELECT`` 87, field 5 (``calo_sum_et``), greater
0x11AF      0x03E8  ``COND_THRESHOLD`` 87, 1,000
0x142B      0x0080  ``CHAN_UPPER`` 34, enable of condition 87
0x142D      0x5555  ``CHAN_RATIO`` 34, high half, written first
0x142C      0x5555  ``CHAN_RATIO`` 34, low half
0x1420      0x0005  ``CHAN_CONTROL`` 34, enable and timing
0x0004      0x0003  ``COMMIT`` with a prescaler reset
==========  ======  =========================================================

In the image, condition 87 fills bits 15:8 of word 145 and all of word 147, ``CHAN_UPPER`` 34 is word 532 (0x0080, bit 7 on chain 7), the ratio words 601 and 602, and the flags bits 14:12 of word 609, which reads 0x5000 when channels 6, 13, 20 and 27 are off. R = 0x55555555 passes (R + 1) / 2\ :sup:`32` of the firings, a little over a third. After the prescaler reset the accumulator runs 0x55555556, 0xAAAAAAAC, 0x00000002 (passes), 0x55555558, 0xAAAAAAAE, 0x00000004 (passes), and every third firing passes for the first 715,827,882 passes.

With no other channel passing, a passing crossing gives a decision word with bits 3:0 = 0xD (valid, timing, decision) and bit 10 set in frame words 24 and 25, and a firing that does not pass gives 0x8 and bit 10 set in word 24 alone. With the forced flag set as well (``CHAN_CONTROL`` 0x0007), bits 3:0 become 0xF, unless a channel without its forced flag passes in the same crossing. With condition 87 true in every crossing of a one-orbit window, ``RATE`` 119 (0x20EE) reads 3,564 and ``RATE`` 122 (0x20F4) reads 1,188.

Frame with condition 87 true
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settings are those of the case above, with conditions 0 to 86 at their reset values (field 0 greater than 0) and channels 0 to 33 off. All six sources are valid and none injects. The crossing has electron, photon, hadron, local and global pi0 E\ :sub:`T` of 0x00, 0x12, 0x34, 0x56 and 0x78, a sum E\ :sub:`T` of 3,000 and an SPD multiplicity of 677. The highest muon has p\ :sub:`T` 0x40 at position 5 of quadrant 2, the second 0x21, and the pile-up board sends multiplicity 0x9C and second peak 0x3. Electron E\ :sub:`T` 0 makes conditions 0 to 86 false and valid, and a sum of 3,000 makes condition 87 true.

======  ================  ================  =====================================================
Word    Release 1.0       88 conditions     Contents in this image
======  ================  ================  =====================================================
0       0xA000            0xA200            full frame, layout 2
5       0x003F            0x003F            every source valid
8-12    0x0000            0x0000            conditions 79 to 0 false
13-17   0xFFFF            0xFFFF            conditions 79 to 0 valid
18-21   0x0000            0x0000            channels 0 to 31 neither fired nor passed
22      0x0000            0x8000            condition 87 true, field 0
23      0x0012            0xFF12            conditions 87 to 80 valid, field 1
24      0x0034            0x0434            channel 34 fired, field 2
25      0x0056            0x0456            channel 34 passed (0x0056 when not passed), field 3
26      0x0078            0x0078            field 4
27      0x0BB8            0x0BB8            field 5
28      0x02A5            0x02A5            field 6
29      0x0025            0x0025            field 21, quadrant 2, position 5
30      0x4021            0x4021            fields 7 and 8
31      0x9C03            0x9C03            fields 22 and 23
======  ================  ================  =====================================================

The release 1.0 column is the same crossing in the present layout. Bits 7:0 of words 22 to 26 give fields 0 to 4 (0x00, 0x12, 0x34, 0x56 and 0x78) in both columns, so a decoder of release 1.0 that reads the fields from those bits decodes this frame correctly. For bunch ID 0x123 on a passing crossing, word 1 reads 0x0123 and word 4 0x123D.

Registers and readback
~~~~~~~~~~~~~~~~~~~~~~

- ``CHAN_UPPER`` of channel 5 (0x125B) written with 0xA55A reads 0xA55A and is staging word 213. ``CHAN_ENABLE`` word 4 of the same channel (0x1255) keeps its value.
- 0x120E, 0x142E, 0x1430, 0x11B0 and 0x20F6 are unmapped and end with ``bus_err``, a read returning 0xDEAD.
- After a core reset without an owed commit, the reload applies at crossing 206 after the release, ``pending`` falls 5.29 to 5.43 µs after ``STATUS`` first shows the core out of reset, and a bunch-counter reset up to crossing 205 is neither adopted nor checked. With an owed commit the apply comes at crossing 409 and the fall 10.36 to 10.50 µs after that read.

Closure
-------

The later image is closed again from a main that meets grade 8 on its committed seed and one other, never from a main that meets neither grade. Its change includes ``make ooc`` of the decision path at 88 conditions and 35 channels on both grades against 160 MHz and ``make release`` on four seeds of both grades, with the requirements' bars. Grade 7 stays in the known issues until the later image meets it, with its best figure and cause.

What this rests on
------------------

We read the specification, the interface note, the register and chain RTL, the loader, the commit controller, the frame builder, the decision logic and prescaler bank, the output lanes, the rate counters, the model and the control block testbench, all at commit ``6f889f3``. The take window of a request comes from the specification (Apply) of commit ``bea0930``. At commit ``8a8b3af``, whose RTL matches ``6f889f3``, we read ``register_bus`` and ``commit_controller`` for the bus cycle from ``bus_rdy`` to the toggle, ``frame_builder``, ``field_preparation`` and the model's ``frame_words`` and ``base_fields`` for the zero bits the frame uses, and the case writer of the generator with ``tb_supervisor`` and ``tb_phy`` for the file formats. The figures are derived from them as above. A short script that steps E through a crossing in steps of 0.01 ns, with the take at 38.6 and at 63.6 ns after E, gives k + 180 and k + 181 open and k + 182 certain for 527 words, as the specification has it, k + 208, k + 209 and k + 210 for 610 words and k + 220, k + 221 and k + 222 for 645 words. Verilator lint of ``rate_counters`` with 88 conditions and 35 channels stops at its size check. The scratch generator runs are described above. No simulation of the bus timing or of a frame in the new layout was run for this note.

Nothing of this change is built. No synthesis or place-and-route has run at 88 conditions, so the timing of the later image on either grade, its LUT and block RAM counts and the cost of the third rate lane are not known. The decision path unit testbench has passed at 88 conditions and 35 channels on commits ``d774001`` and ``47ac25a`` (Verification, Unit testbenches), and the out-of-context decision runs left that variant out (run record ``ooc-decision``).
