Grade-7 design
==============

The grade-7 image is the grade-8 image with the decision path moved from the 120 MHz core clock to an 80 MHz decision clock from the crossing PLL. The path runs two ticks per crossing with two 8-bit slices per field, in the same five crossings. The receive path, the alignment memories, the output lanes and the readout stay on the core clock, and the pins, rates, latency and unit counts are those of the Level-0 decision unit specification. The RTL, the testbench and the synthesis step are built, and the section Built and run gives what was run. The whole grade-7 image has been routed on one seed, without timing weights, and misses the core, decision, memory and transmit clocks (section Not built or run), so timing figures marked as estimates are grade-8 measurements scaled to grade 7.

Times below are given from T(n), the start of local crossing n. The offset o of the decision clock is 0, 4.17 or 8.33 ns and is fixed from one lock to the next.

Image selection
---------------

A single parameter ``GRADE`` of ``l0du_top`` (8 or 7, default 8) selects the image. ``l0du_core`` and ``crossing_clock`` derive everything else from it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Grade 8
     - Grade 7
   * - Decision path clock
     - core, 120 MHz
     - CLKOS3 of the crossing PLL, 80 MHz
   * - ``SLICES`` of ``decision_path``, slice width
     - 3, 6 bits
     - 2, 8 bits
   * - Ticks of preparation, compound generators, channel matrix
     - 3, 2, 3
     - 2, 1, 1
   * - Decision tick recovery and crossing registers
     - none
     - present
   * - Core reset released after
     - core tick phase known
     - core tick phase and decision tick known

The two images are identical in everything else: 80 conditions, 32 channels, 40 fields of 16 bits, 16 compound generators, 22 input lanes and two output lanes on the same pins, and every memory (alignment memories of 256 crossings on the core clock, injection and spy memories, crossing ring, accept queue, derandomizer, packet FIFO and the readback copy of the shadow registers). The register map, the commit handshake and the model do not depend on the grade. The testbench takes the same parameter and runs the same cases, and the grade-7 image must pass every case that the grade-8 image passes.

Grade-7 decision path
---------------------

Decision clock
~~~~~~~~~~~~~~

The crossing PLL keeps its 480 MHz VCO (40 MHz reference, ``CLKI_DIV`` 1, feedback from CLKOP with ``CLKFB_DIV`` 3). Grade 7 enables CLKOS3 with a divider of 6. The phase of an output, in VCO periods after CLKOP, is its CPHASE less its divider plus one, as for the outputs already in use.

=======  ==================  ===  ======  ======  =========  ================
Output   Use                 DIV  CPHASE  FPHASE  Frequency  Phase to CLKOP
=======  ==================  ===  ======  ======  =========  ================
CLKOP    core, feedback      4    3       0       120 MHz    0
CLKOS    output edge clock   2    1       0       240 MHz    0
CLKOS2   sample clock        4    6       0       120 MHz    6.25 ns
CLKOS3   decision, grade 7   6    5       0       80 MHz     0
=======  ==================  ===  ======  ======  =========  ================

The settings lie inside the ranges that the Project Trellis PLL calculator (``ecppll``) applies: VCO 400 to 800 MHz, phase detector 3.125 to 400 MHz, outputs 10 to 400 MHz, output dividers 1 to 128. The Trellis bit database holds CPHASE in 7 bits (0 to 127) and FPHASE in 3 bits (0 to 7, in eighths of a VCO period). The PLL has four outputs, so grade 7 uses them all.

The output dividers repeat every 12 VCO periods (25 ns). CLKOP rises at periods 0, 4 and 8 of that cycle and CLKOS3 at 0 and 6. The feedback divider puts the crossing edge on one of the three CLKOP edges, and which one is drawn at each lock. The first 80 MHz edge of a crossing therefore follows the crossing edge by o = 0, 4.17 or 8.33 ns. We call the 80 MHz edge at T(n) + o the *tick-0 edge* of crossing n and the one at T(n) + o + 12.5 ns its *tick-1 edge*.

This relies on the assumption that the PLL starts its output dividers together, which the specification already makes for CLKOS and CLKOS2 and which is not confirmed. If CLKOS3 could start at any of its 6 VCO periods, o could also be 2.08, 6.25 or 10.42 ns. The transfers below still hold at 2.08 and 6.25 ns, but at 10.42 ns the parity flip lands on an 80 MHz edge and either the decision-to-core transfer keeps only 6.25 ns against its 7 ns bound or the core-to-decision transfer 10.42 ns against its 11 ns bound, and no check would see it. This stays a known issue until the divider start is confirmed.

Every 80 MHz edge falls on a multiple of 4.17 ns from a crossing edge, as every core edge does, rising or falling. A core edge and an 80 MHz edge can therefore coincide, and no transfer may launch on one and capture on the other at such a pair. The sample clock edges fall at T(n) + 6.25, 14.58 and 22.92 ns, in the gaps of that grid, so every sample edge is at least 2.08 ns from every 80 MHz edge.

Tick numbering
~~~~~~~~~~~~~~

A toggle on the sample clock, ``crossing_parity``, flips once per crossing at the sample edge 2.08 ns before each crossing edge. It is driven from the edge detector that makes the core's crossing marker (``sample_rise`` is high from T(n) + 14.58 ns to T(n) + 22.92 ns, and the toggle takes it at T(n) + 22.92 ns, which is T(n + 1) - 2.08 ns).

The decision clock registers the toggle at every edge and compares it with its value one edge earlier. The first 80 MHz edge after the flip at T(n) - 2.08 ns is the tick-0 edge at T(n) + o for every offset, because the tick-1 edge of the previous crossing lies at T(n) + o - 12.5 ns, at or before T(n) - 4.17 ns. The table gives the distances of the flip from the two 80 MHz edges around it.

=========  ================  =====================  ============================
o          Tick-0 edge       Flip to tick-0 edge    Previous edge to flip
=========  ================  =====================  ============================
0          T(n)              2.08 ns                10.42 ns
4.17 ns    T(n) + 4.17 ns    6.25 ns                6.25 ns
8.33 ns    T(n) + 8.33 ns    10.42 ns               2.08 ns
=========  ================  =====================  ============================

The flip must therefore reach the 80 MHz flop within 2.08 ns less its setup time and the skew between the CLKOS2 and CLKOS3 networks. The bound is 1.5 ns from the sample clock at the launching flop to the data input of the capturing flop, with the two flops placed in adjacent slices by a placement constraint. That leaves 0.58 ns for setup and skew. nextpnr reports no clock insertion delay for a global network, so the skew is assumed. The sample clock drives only a few flops, is not promoted to a global network and reaches them through fabric routing, 0.60 to 1.19 ns in the SDF of the routed crossing harness (section Crossing check). Whether the global network of the decision clock makes up for that delay is not known.

The placement constraint is part of ``flow/receive_regions.py``, which nextpnr runs before placement. It takes grade 7 from the crossing PLL (CLKOS3 enabled) and then confines the two flops to the pair of neighbouring logic tiles of one row nearest to the crossing clock pin. nextpnr finds no legal placement for the two flops in one tile, with either placer, so neighbouring tiles are the closest it allows. The script fails when the decision clock is enabled and either flop is not found by name, or when the flops exist without the decision clock.

Recovery runs at every lock, and again whenever ``decision_tick_known`` is clear.

- The PLL lock reaches the decision clock through two flops that are cleared while LOCK is low, as on the core clock.
- A one-bit tick counter takes its phase from the first flip after that and then runs freely, toggling at every edge. While ``decision_tick_known`` is clear it takes its phase again from every flip, so a runt on the crossing clock that leaves LOCK high and misplaces the first flip cannot hold the core in reset for good.
- After four consecutive crossings whose flip falls on the counter's tick 0, ``decision_tick_known`` is set. It reaches the core through a two-flop synchronizer, and the core reset is held until it is set.
- A flip on tick 1, or no flip for three crossings (six decision ticks), clears ``decision_tick_known`` and so resets the core, as the core's own phase error does. This catches a crossing clock that stops while LOCK stays high.

The flag reaches the core at most about 23 ticks (0.19 µs) after the lock: two decision-clock edges of lock synchronizer, up to a crossing to the first flip, four crossings of agreement and the core's synchronizer. The core reset then falls at the next end of tick phase 2, inside the 32 ticks that the input and output timing budget allows for this step (section Relock after a crossing-clock loss). A core reset does not touch the tick numbering, the toggle or its samplers.

Transfers to and from the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every data transfer between the core and the decision clock follows one of two rules. Each launching register loads only at its stated edge and holds for a whole crossing, and each capturing register loads only at its stated edge.

- Core to decision. The core register loads at the crossing edge T(n) and is sampled at the tick-1 edge of crossing n.
- Decision to core. The decision register loads at the tick-0 edge of crossing n and is sampled by the core at the end of tick phase 1 of crossing n, at T(n) + 16.67 ns.

The tick-0 edge is never used to capture core data, because at o = 0 it falls on the crossing edge, and the core never captures at the end of tick phase 0, because at o = 8.33 ns that edge falls on the tick-0 edge.

=========  ======================  =======================  ======================  =======================
o          Core to decision,       Capture to next change   Decision to core,       Capture to next change
           launch to capture                                launch to capture
=========  ======================  =======================  ======================  =======================
0          12.5 ns                 12.5 ns                  16.67 ns                8.33 ns
4.17 ns    16.67 ns                8.33 ns                  12.5 ns                 12.5 ns
8.33 ns    20.83 ns                4.17 ns                  8.33 ns                 16.67 ns
=========  ======================  =======================  ======================  =======================

Both directions keep at least 4.17 ns between the capture edge and the next change, so hold is met for any skew between the two PLL outputs below about 4 ns. The bounds leave about 1.5 ns of the shortest separation for setup and skew.

.. list-table::
   :header-rows: 1
   :widths: 26 26 30 18

   * - Signals
     - Launch
     - Capture
     - Bound
   * - Source payloads and validity (output registers of the six alignment memories)
     - Capture edge T(d + 1), held for crossing d + 1
     - Tick-1 edge of crossing d + 1, through the first preparation stage
     - 11 ns, with the stage's logic
   * - Apply and prescaler-reset flags
     - T(c), high for the whole apply crossing c
     - Tick-1 edge of crossing c
     - 11 ns
   * - Release of the core reset
     - T(k), end of tick phase 2
     - Tick-1 edge of crossing k
     - 11 ns
   * - Crossing parity
     - Sample edge T(n) - 2.08 ns
     - Tick-0 edge of crossing n
     - 1.5 ns, adjacent slices
   * - Decision bits
     - Tick-0 edge of crossing d + 6 (path edge 10)
     - End of tick phase 1 of crossing d + 6, through the word and its CRC into the lane registers
     - 7 ns, with the CRC
   * - Condition bits and validity, channels fired and passed, frame fields
     - Tick-0 edge of crossing d + 6
     - End of tick phase 1 of crossing d + 6, into the record register
     - 7 ns
   * - ``decision_tick_known``
     - Decision clock, changes only at lock
     - Two-flop synchronizer on the core clock
     - 8.3 ns
   * - Decision settings of the shadow registers
     - Bus clock, frozen from the commit request until ``pending`` falls
     - Stage loads 50 to 170.8 ns after T(c)
     - 12.5 ns

nextpnr does not time any of these, even between two outputs of one PLL, and its SDF gives the global clock nets zero delay. Every bound, on a single net or on a path with logic (the payload through the first preparation stage, the decision bits through the CRC), is checked against the latest arrival computed from the SDF, and the worst path nextpnr gives for each pair of clocks must agree with it (section Crossing check). Hold is not checked from the routed delays. The skew between PLL outputs is an assumed figure. Each rule that a bound relies on is asserted in the testbench. The testbench fails when a launching register changes less than 12.4 ns before or 4.1 ns after a capture edge of a core-to-decision transfer, less than 8.3 ns before or after one of a decision-to-core transfer, or less than 2.0 ns before or after a capture of the parity. The testbench's PLL model draws the feedback divider state at each lock, which reaches all three offsets in three locks only 22 % of the time, so the model takes a plusarg that sets the state, and the relock, commit and core-reset cases run once per state.

The decision bits are recomputed from the held channel results every tick. On grade 7 their register loads only at tick-0 edges, like the ``crossing_delay`` registers that hold the other results.

The first preparation stage is the capturing register of the payloads. On grade 8 it loads at every core edge. On grade 7 it loads only at the tick-1 edge of its crossing, because its tick-0 sample would be taken on the payload's own launch edge at o = 0, and a late-settling flop there would feed the second stage. The stage then holds the payload of crossing d until the tick-1 edge of crossing d + 2, and the second stage takes it at edge 2 as before.

The testbench checks each transfer at the edges where the RTL's own load condition is true, so a capture moved in the RTL is seen by the check. The checks are listed below with the separations measured on the smoke case at each offset.

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 15 15

   * - Check
     - Launch and capture
     - o = 0
     - o = 4.17 ns
     - o = 8.33 ns
   * - Payloads to decision
     - Payload and validity registers, first-stage take
     - 12.5, 12.5 ns
     - 16.67, 8.33 ns
     - 20.83, 4.17 ns
   * - Apply flags to decision
     - ``apply_crossing``, ``prescaler_crossing``, their samplers
     - 12.5, 12.5 ns
     - 16.67, 8.33 ns
     - 20.83, 4.17 ns
   * - Core reset release to decision
     - Fall of the core reset, decision reset register
     - 12.5, 12.5 ns
     - 16.67, 8.33 ns
     - 20.83, 4.17 ns
   * - Results to record register
     - Decision path outputs, record register
     - 16.67, 8.33 ns
     - 12.5, 12.5 ns
     - 8.33, 16.67 ns
   * - Decision bits to lanes
     - Decision bits, end of tick phase 1
     - 16.67, 8.33 ns
     - 12.5, 12.5 ns
     - 8.33, 16.67 ns
   * - Crossing parity
     - ``crossing_parity``, every decision-clock edge
     - 2.08, 10.42 ns
     - 6.25, 6.25 ns
     - 10.42, 2.08 ns

Each pair gives the least time from a change to a capture and from a capture to the next change. Changes of the payloads while the core is in reset are not counted, since they follow the asynchronous rise of the reset, and a capture counts only while ``decision_tick_known`` is set. The testbench also measures the offset of every tick-0 edge from the crossing edge before it and fails if one is off the 4.17 ns grid. A check that saw no capture or no change fails as well.

Why no dual-clock memory
^^^^^^^^^^^^^^^^^^^^^^^^

The plan had the 80 MHz path read the alignment memories across the clocks, with the read slot a whole crossing from the write slot. With the delay D at 0 the frame of crossing d is written at T(d + 1), which is where the path's input crossing starts. A read a whole crossing later costs three ticks, giving 33 (design review row R15), and a read inside crossing d + 1 on its tick-0 edge meets the write on the same edge when o = 0. A read on the tick-1 edge gives its data 5.05 ns later (block RAM clock to output on grade 7), so it reaches a register only at the next tick-0 edge, one tick after the first stage needs it. We keep the memories on the core clock in both images, and the path samples the output register that the core already loads once per crossing at the capture edge.

The output side is alike. The lane registers take the word at the end of tick phase 1 of crossing d + 6 on both grades, and a buffer read a whole crossing after its write would deliver it a crossing late. The result registers of the path already hold each result for a whole crossing, so they take the place of the buffer.

The tag and the flags never cross. The labelled bunch ID and the valid bit are formed in the core in crossing d + 1, and the source valid and injected flags of the record come from the alignment memories. The core delays all of them by five crossings itself, on both grades, rather than passing them through the decision path.

The record cannot reach the crossing ring and the rate counters at the same time on both grades. The ring takes row 0 of a record at the end of tick phase 0 of its crossing and the rate counters take their hits at the same edge, which at o = 8.33 ns is the tick-0 edge that changes the results. On grade 7 the core therefore takes the whole record (tag, word, condition bits and validity, channels fired and passed, frame fields) at the end of tick phase 1 of crossing d + 6, where the lanes take the word, and holds it in a second register for the whole of crossing d + 7. The frame builder runs with a record delay of seven crossings instead of six, so on grade 7 records are written and rate windows close one crossing later than on grade 8. ``ACCEPT_LATENCY`` is at least 12, so the record of an accepted crossing is still in the ring when its accept arrives. The two registers hold 1,280 bits.

Commit and settings
~~~~~~~~~~~~~~~~~~~

The core's ``commit_apply`` is one tick long (tick phase 0 of the apply crossing c), which the decision clock cannot take at every offset. At o = 0 its rise falls on the tick-0 edge and the tick-1 edge comes 4.17 ns after it ends. At o = 8.33 ns its end falls on the tick-0 edge. On grade 7 the core therefore keeps two registers that load at every crossing edge, ``apply_crossing`` and ``prescaler_crossing``, high for the whole of crossing c. The decision clock samples them at the tick-1 edge of crossing c into registers outside the decision reset, and one more register makes the path's apply high during tick 0 of crossing c + 1. That is the first tick of the input crossing of decision crossing BC = 0, where grade 8 applies too.

The stages load the shadow registers directly, as on grade 8, between path edge 2 (the compound generators) and path edge 11. In nanoseconds from T(c):

- The earliest load is at T(c + 1) + o + 2 x 12.5 ns, at least 50 ns.
- The latest load is at T(c + 1) + o + 11 x 12.5 ns = 162.5 ns + o, at most 170.8 ns.
- The acknowledge leaves ``COMMIT_SETTLE`` = 24 ticks after the apply edge at T(c) + 8.33 ns, at 208.3 ns.

The shadow therefore stays frozen for at least 37.5 ns after the last load (45.8 ns at o = 0), against the 12.5 ns bound of the shadow nets. This replaces the 87 ns of design review row R36. On grade 8 the last load is at T(c + 1) + 16 ticks = 158.3 ns, 50 ns before the acknowledge. The settle check of ``decision_path`` compares core ticks with decision ticks, so it is restated in picoseconds for both grades:

  (``COMMIT_SETTLE`` + 1) x 8,333 - (25,000 + O + (``SLICES`` x ``CROSSINGS`` + 1) x P) >= P

with P the tick of the path (8,333 or 12,500 ps) and O its largest offset (0 or 8,333 ps). Grade 8 gives 49,997 ps against 8,333 and grade 7 gives 37,492 ps against 12,500. The commit handshake, ``COMMIT_SETTLE`` and the interval in which the bus sees ``pending`` fall are the same on both grades.

Reset
~~~~~

The decision reset register is set asynchronously by the core reset and cleared at the tick-1 edge of crossing k, the crossing at whose start T(k) the core is released. The path therefore leaves reset 12.5 ns + o after the core and in the same crossing, before the first frame captured after the reset enters it at T(k + 1) + o. The tick numbering, the crossing parity and the samplers of the apply flags are outside the decision reset.

Stages
~~~~~~

``decision_path`` places its stages from ``SLICES`` alone. Edge e is the path's clock edge e ticks after its input crossing starts, T(d + 1) on grade 8 and T(d + 1) + o on grade 7.

===============================================  =======  =======
Edge                                             Grade 8  Grade 7
===============================================  =======  =======
Base fields (``BASE_EDGE``)                      3        2
Slice buses of the crossbar (``SLICE_EDGE``)     6        4
Conditions (``CONDITION_EDGE``)                  10       7
Channels fired                                   13       8
Channels passed                                  14       9
Decision bits                                    15       10
Results held for the crossing (``OUTPUT_EDGE``)  15       10
===============================================  =======  =======

Both images fill their five crossings with stages and have no spare tick. The grade-7 output cannot move to edge 11, since the core would then capture it 4.17 ns - o after it changes, which is no time at all for the two larger offsets, and its input cannot be taken at edge 0. A stage that misses its clock must be split by moving logic between stages, not by adding a tick.

Crossbar copies
~~~~~~~~~~~~~~~

Grade 8 gives each condition one copy of its field select per bus bit and feeds the conditions from eight copies of the slice bus, ten conditions to a copy. On grade 7 the bus is nine bits wide, and with the same copies the image asked for more wire than the routers could share out (run record ``full-grade7-routing``). Grade 7 keeps one select copy per three bus bits and four slice bus copies of twenty conditions each (``SELECT_SHARE`` and ``COPIES`` of ``condition_array``, set from ``SLICES``). That removes 4,448 flip-flops, and the placed wirelength of two seeds fell by 22%. A select copy then drives about 120 selector inputs and a bus bit 20 conditions in one 12.5 ns tick, which only a routed run can confirm. The copies change no result. The decision unit testbench (two-slice variant) and every grade-7 top-level case (``make tb-all-g7``) pass on them.

Latency
~~~~~~~

The latency budget is the table of the specification (section Latency). For a source at its nominal phase and decision crossing d, the first input bit reaches the pins at T(d) - 7 ticks, and the path looks as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Grade 8
     - Grade 7
   * - Frame event seen
     - T(d)
     - T(d)
   * - Capture edge, payload register loaded
     - T(d + 1)
     - T(d + 1)
   * - First stage takes the payload (crossing slot in)
     - T(d + 1) + 8.33 ns
     - T(d + 1) + 12.5 ns + o
   * - Results held (path edge 15 or 10)
     - T(d + 6)
     - T(d + 6) + o
   * - Lane and record registers load (crossing slot out)
     - T(d + 6) + 16.67 ns
     - T(d + 6) + 16.67 ns
   * - First bit of the decision leaves
     - T(d + 7) + 2 ticks
     - T(d + 7) + 2 ticks

The offset is spent inside the two crossing slots, which grade 8 spends on the same transfers inside the core, so the decision leaves at T(d + 7) + 2 ticks, 30 ticks after the first input bit, on both grades and at every offset.

Worked cases
------------

Relock at each offset
~~~~~~~~~~~~~~~~~~~~~

A relock draws the feedback divider state, and with it the core's tick phase and the decision clock offset. The core recovers its phase from the crossing marker and the decision clock from the crossing parity, independently, and the core reset waits for both. The table follows one crossing n after each possible draw.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Crossing edge on CLKOP edge (VCO period of the 25 ns cycle)
     - 0
     - 4
     - 8
   * - Offset o
     - 0
     - 4.17 ns
     - 8.33 ns
   * - Tick-0 and tick-1 edges
     - T(n), T(n) + 12.5 ns
     - T(n) + 4.17 ns, T(n) + 16.67 ns
     - T(n) + 8.33 ns, T(n) + 20.83 ns
   * - Parity flip to tick-0 edge, previous edge to flip
     - 2.08 ns, 10.42 ns
     - 6.25 ns, 6.25 ns
     - 10.42 ns, 2.08 ns
   * - Payload, T(n) to the tick-1 edge and on to T(n + 1)
     - 12.5 ns, 12.5 ns
     - 16.67 ns, 8.33 ns
     - 20.83 ns, 4.17 ns
   * - Results, tick-0 edge to T(n) + 16.67 ns and on to the next tick-0 edge
     - 16.67 ns, 8.33 ns
     - 12.5 ns, 12.5 ns
     - 8.33 ns, 16.67 ns
   * - First bit of decision d
     - T(d + 7) + 2 ticks
     - T(d + 7) + 2 ticks
     - T(d + 7) + 2 ticks

The tightest figures are the parity at o = 0 (2.08 ns before its capture edge) and at o = 8.33 ns (2.08 ns after the previous edge), and the payload hold at o = 8.33 ns (4.17 ns). A parity path that breaks its 1.5 ns bound at o = 0 would be taken one edge late at every crossing, so the decision clock would take its tick-1 edge for tick 0 without any error being seen. At o = 0 that puts the payload capture on the crossing edge. The routed-delay check and the testbench assertion at all three offsets are the only protection against this, which is why the parity flops are placed together.

Commit on either decision phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit applies in crossing c, with ``commit_apply`` high from T(c) to T(c) + 8.33 ns. At o = 0 the pulse starts on the tick-0 edge and ends 4.17 ns before the tick-1 edge. At o = 4.17 ns it straddles the tick-0 edge by 4.17 ns on each side. At o = 8.33 ns it lies in tick 1 of crossing c - 1 and ends on the tick-0 edge. Sampled directly, it would be caught only at o = 4.17 ns, and at the other two offsets its capture would depend on which of two coinciding edges comes first. The stretched ``apply_crossing`` is high from T(c) to T(c + 1), so the tick-1 edge of crossing c, at T(c) + 12.5 ns + o, finds it high at every offset, 12.5 ns or more after it rose and 4.17 ns or more before it falls. The path's apply is then high in tick 0 of crossing c + 1, every stage loads as decision crossing BC = 0 reaches it, and the decisions from BC = 0 use the new settings at every offset. The prescaler reset travels the same way. The last load falls 45.8, 41.7 or 37.5 ns before the acknowledge for o = 0, 4.17 and 8.33 ns.

The request synchronizer, the settle window and the cases of design review rows R33 to R35 stay in the core and behave as on grade 8, because the decision clock only ever sees the stretched flags.

Core reset in mid-crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a ``CONTROL.core_reset`` whose request reaches the core in tick phase 1 of crossing j.

1. The core reset rises asynchronously, and the decision reset rises with it. Words of the crossings in flight go out as zeros from the next lane load, as on grade 8. A decision stage cut in mid-tick holds a torn value only behind the reset, and the reload sets every stage again.
2. The tick numbering, the parity and the apply samplers keep running, so the tick-0 edge stays where it was.
3. The core reset falls at T(k), at the end of a tick phase 2. The decision reset falls at the tick-1 edge of crossing k. Neither edge depends on where in crossing j the request arrived.
4. The first frame captured after the release is written at T(k + 1) and enters the path at T(k + 1) + o, with the path out of reset for a whole tick. The valid bit and the reload at the first orbit boundary follow the core's rules unchanged.
5. If the reset falls inside the settle window of a commit, the core hands the acknowledge over at once (design review row R35). The decision reset has cleared the stages' load flags, and the reload after the reset loads every stage again, as on grade 8. The reload does not freeze the shadow on either grade (known issue 7 of the README).

Runt at a relock
~~~~~~~~~~~~~~~~

The tick counter takes its phase from the first flip after the lock synchronizer on the decision clock has risen. After a lock at the crossing edge T(m) the sample clock starts at T(m) + 6.25 ns, and the first flip normally comes from the samples of crossing m at T(m) + 22.92 ns, before the tick-0 edge of crossing m + 1. A flip is made at the second sample edge after the first sample that sees the crossing clock high. A runt therefore moves the first flip only if the sample at T(m) + 6.25 ns misses the high pulse of crossing m and a later sample of the same crossing sees the clock high. One added pulse alone is followed by the normal first flip, and one shortened pulse alone only removes a flip.

The testbench cuts the high pulse of crossing m to 2 ns and adds a 2 ns pulse around one later sample edge. The table gives the edge that takes the moved flip.

===================  ================  ============  ============  ============
Added pulse around   Moved flip        o = 0         o = 4.17 ns   o = 8.33 ns
===================  ================  ============  ============  ============
T(m) + 14.58 ns      T(m + 1) + 6.25   tick 1        tick 1        tick 0
T(m) + 22.92 ns      T(m + 1) + 14.58  tick 0        tick 1        tick 1
===================  ================  ============  ============  ============

The testbench takes the pulse at 14.58 ns when a decision-clock edge has come by T(m) + 5 ns (o = 0 or 4.17 ns) and the pulse at 22.92 ns otherwise, so the moved flip falls on a tick-1 edge at every offset. The counter then calls the true tick-1 edges tick 0, and the next flip falls on its tick 1. A counter that takes its phase only from the first flip never moves again, every later flip falls on its tick 1 and the core stays in reset (design review row R53). With the counter phased again from every flip while ``decision_tick_known`` is clear, the next flip corrects it, four more flips agree and the flag sets one crossing later than after an undisturbed lock. At o = 8.33 ns it sets two crossings later, because the pulse at 22.92 ns also removes the normal flip of crossing m + 1.

The specification does not say what a runt does to the decisions, so we take these rules for the model.

- A runt in the crossing of a relock changes nothing that is compared. The core is in reset from the clock stop until the flag sets, one or two crossings later than without the runt, which the generator's relock wait of 2,000 crossings covers. Decisions are compared again from the same crossing as after the stop alone and at the same latency.
- A runt in steady running is a core reset that nobody commanded. Its flip on tick 1 clears ``decision_tick_known``, and its crossing marker falls off tick phase 0, which resets the core on grade 8 as well. The flag sets again 5.5 to 6.8 crossings after the runt's crossing edge, and with the synchronizer, the 16 ticks of settling and the wait for tick phase 2 the core leaves reset within 14 crossings. The generator treats the runt like a ``CORE_RESET`` in its crossing: nothing is compared from 9 crossings before it until a new bring-up, which starts 412 crossings after it, and the model holds its core in reset for the 16 crossings from the runt.

In both cases the testbench keeps the added rising edge from the PLL model, which would otherwise drop LOCK on the short period. A real PLL is assumed to keep LOCK through a runt, and this is not confirmed.

Budget against grade-7 delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Grade 7 is about 16% slower than grade 8 in logic and routing. The Trellis timing database that nextpnr uses gives the same ratio: LUT4 input to output 208 ps against 180 ps (+16%), flip-flop clock to output 460 ps against 395 ps (+16%), a median of +16% over its interconnect arcs, and block RAM clock to output 5.05 ns against 4.26 ns (+19%). The estimates below divide the grade-8 frequencies by 1.16.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Grade 8, measured
     - Grade 7, estimate
     - Grade-7 target
   * - Whole decision path, three slices, out of context, commit ``8707f12``, seeds 1 and 2
     - 152.1, 146.5 MHz
     - 131.1, 126.3 MHz
     - 107 MHz
   * - Crossbar alone (condition array), same commit
     - 207.2, 202.1 MHz
     - 178.6, 174.2 MHz
     - 107 MHz
   * - Receive path core, out of context, commit ``53806b2``, four seeds
     - 172.2 to 185.8 MHz
     - 148.4 to 160.2 MHz
     - 160 MHz
   * - Calorimeter source clock, same runs
     - 265.3 to 306.8 MHz
     - 228.7 to 264.5 MHz
     - 240 MHz
   * - Whole-image core clock, commit ``0de9351``, four seeds
     - 123.2 to 132.1 MHz
     - 106.2 to 113.9 MHz
     - 120 MHz

The three-slice stage split would meet the 107 MHz target with about 18% to spare, but grade 7 merges stages, and the two-slice variant has never been timed. We estimate the merged stages from the grade-8 worst paths, whose delay is about a quarter logic and three quarters routing.

- Muon sort with rank and selection in one tick. The grade-8 path from the rank slots to the pair sums takes 6.57 ns. The rank decode in front adds about four LUT levels with local routing, about 2.5 ns, so about 9.1 ns on grade 8 and 10.5 ns (95 MHz) on grade 7.
- Compound generator in one tick. The grade-8 path from a base-field copy to the operand steering takes 6.83 ns, and the result selection adds about 1.5 ns, so about 8.3 ns on grade 8 and 9.7 ns (103 MHz) on grade 7.
- Channel matrix in one tick. No one-tick figure exists. The 80-term AND is four LUT levels after the terms, and the conditions reach the matrix without the input register copies of grade 8, so we expect it near the compound generator.
- Conditions on 8-bit slices. The compare grows by one carry step, and the slice buses carry 320 bits per copy instead of 240, which adds routing demand in the crossbar but no logic level.

So the merged sort and compound stages are estimated below the 107 MHz target and above the 80 MHz clock by 2 to 2.8 ns. The target stays. The first preparation stage has the whole crossing slot in (12.5 ns + o from the core launch, bound 11 ns), so the rank decode can move into it if the out-of-context run shows the sort stage short. Placement regions for the sort and the compound generators are the other lever.

The scaled receive-path and whole-image figures are below their grade-7 targets on several seeds. The receive-path core would fall below 160 MHz on three of four seeds and the calorimeter clock below its own 240 MHz on two. The calorimeter's worst path in the first receive-path run was the route from the IDDRX1F to the first deserializer flip-flop, 2.9 ns of a 4.17 ns period. The whole-image core clock would miss 120 MHz on every seed, its worst paths running from the shared boundary register of the receive path to the alignment memories (known issue 1 of the README). Grade 7 moves none of these paths off their clocks, so they must be shortened on the receive side before grade 7 can close.

Timing targets and flow
-----------------------

Targets at grade 7, fixed before the work:

- Decision path out of context, two slices, 107 MHz, a third above its 80 MHz clock.
- Receive path out of context, core 160 MHz and every source clock 240 MHz, its own rate, as on grade 8.
- Whole image, every clock at its own rate (core 120 MHz, decision 80 MHz as nextpnr derives it from the PLL, sources 240 MHz and the rest as on grade 8) with no hold violation, and every crossing inside its bound.

Flow steps:

- ``GRADE`` of the Makefile, already passed to nextpnr as ``--speed``, is also passed to synthesis as ``chparam -set GRADE`` on ``l0du_top``, to Verilator as ``-GGRADE`` and to Icarus as ``-P``. Synthesis writes to ``build/synth`` for grade 8 and ``build/synth_g7`` for grade 7, and the testbench builds in ``build/tb`` and ``build/tb_g7``, so switching grades never reuses a netlist or a simulator. ``make lint`` lints both values. Grade 7 covers wide selectors with four-input multiplexers only, about 3,000 LUT4 equivalents more than the eight-input cover of grade 8. With the eight-input cover the static placer's legaliser had not finished on any of four seeds after 25 to 33 minutes. With the four-input cover it finished on five seeds within 12 minutes, and a sixth was stopped after 21 minutes still legalising (run record ``full-grade7-placed``). On the RTL of commit ``90c2f7e`` it took up to 17 minutes, and six of ten timing-driven runs were still legalising when they were stopped after 10 to 20 minutes. Every seed placed without timing weights legalised (run record ``full-grade7-routing``).
- ``make pnr GRADE=7`` synthesizes the grade-7 image, places and routes it at ``--speed 7`` on the committed seed, without timing weights and with the shadow mask registers pulled to the matrix between placement and routing (``TIMING_DRIVEN=0`` and ``PULL_SHADOW_MASKS=1``, the grade-7 defaults), lists the failing paths of the core clock at 8.333 ns and of the decision clock at 12.5 ns (``decision_paths.txt``), and packs the bitstream. The crossing check (section Crossing check) runs last in ``make pnr GRADE=7``, also when a clock misses, and writes its table to ``crossing_check.txt``; the target fails when the report or the check fails, and ``make crossing-check GRADE=7 SEED=n`` runs it again on a routed seed.
- ``make release GRADE=7`` runs four seeds side by side without ``--timing-allow-fail``. The summary fails unless the committed seed and at least one other meet every clock, including the decision clock, have no hold violation and pass the crossing check.
- ``make ooc GRADE=7`` runs the decision path harness with two slices at 107 MHz and the receive harness at ``--speed 7``. The readout harnesses run at grade 8 only.
- ``make tb-build GRADE=7`` and ``make tb-run GRADE=7 CASE=name`` build and run one case on grade 7, and ``make tb-all-g7`` (outside CI) runs every top-level case on grade 7, with the commit, core-reset and relock cases once per feedback divider state.

Crossing check
--------------

``scripts/crossing_check.py`` reads a routed run folder (``routed.json``, the SDF and nextpnr's ``report.json``) and checks every transfer between the core, sample, decision and bus clocks against the bound of its row. The rows, their cell names and the clock net names are kept in ``flow/crossing_rows.toml``. It holds the eight rows of the clock crossings table above and the crossing marker row of the Level-0 decision unit specification (section Clock crossings), with a bound of 2 ns.

- A register belongs to the clock of its clock port, and the LOCK output of the crossing PLL is followed as a launch point of its own.
- For every register input that a register of another clock reaches, each launching register is found backwards through the logic, and its delay is the clock-to-output time, the routing and logic arcs and the setup time of the capturing input, all at their worst values. The bounds leave setup in their margin, so the check is stricter than the table by the setup time.
- Each path must match exactly one entry by its two clocks and the names of its two registers. The entries without a bound name the lock of the crossing PLL, released through two flops, and the transfers between the register bus and the core, which are grade-8 crossings of the control block and are not checked here. Asynchronous set and clear pins are endpoints like any other, so the release of the core reset into the decision reset is bounded by its row.
- nextpnr's timing report gives the worst path for each pair of clocks. That path must be found in the SDF with the same delay within 5 ps, and every pair of clocks with a path must appear in the report.

The script prints one line per row with the number of paths, the worst delay, the bound, the slack and the SDF delay to the clock pins of the worst path's two registers, followed by the entries without a bound. It exits with 1 on a path over its bound, a path that matches no entry or two, a row without a path, a disagreement with the report, an SDF line it does not know (including any timescale but 1 ps), a clock without a register, and a missing file or report section.

It does not check hold, the skew between the PLL outputs, the clock insertion of the global networks, the transfers between the register bus and the core, or paths from pins. The register names were taken from the synthesized grade-7 image of commit ``44c09d6``, where each of the 17,672 register-to-register crossings found by connectivity before placement matches exactly one entry.

Built and run
-------------

The PLL model takes ``+pll_feedback_state=N``, which fixes the feedback divider state that it otherwise draws at each lock. State 0 gives o = 0, state 1 gives o = 8.33 ns and state 2 gives o = 4.17 ns, as the offset measured by the testbench shows.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 20 18

   * - Grade-7 run
     - Decisions compared, mismatches
     - Latency
     - Offsets seen
     - Frames by Ethernet
   * - ``commit_midrun``, ``core_reset``, ``relock``, each at states 0, 1 and 2
     - 8,444, 3,791 and 4,798, 0
     - 249,999 ps
     - the state's offset only
     - not compared
   * - ``smoke`` at states 0, 1 and 2
     - 5,420, 0
     - 246,666 ps
     - the state's offset only
     - not compared
   * - ``smoke``, ``errors``, ``commit_midrun``, ``core_reset``, ``relock``, ``phase_edges``, ``window_drift``, ``memories``, ``rate_windows``, ``reload_freeze``, ``netlist_smoke`` (RTL), state drawn
     - as on grade 8, 0
     - as on grade 8
     - 0 ns, and 4.17 ns after the relocks of ``relock`` and ``reload_freeze``
     - not compared
   * - ``readout_burst``, ``readout_pause``, ``readout_resets``, ``clock_stop_burst``, state drawn
     - 7,120, 8,120, 4,869 and 3,235, 0
     - 246,666 ps
     - 0 ns, and 4.17 ns after the stop of ``clock_stop_burst``
     - 160, 192, 96 and 16, all matched

``make tb-all-g7`` runs all of these except the smoke case at fixed states, 24 runs, and none failed. Every run also passed the six crossing checks and the first-bit time of every word within 500 ps. The latency figures are those of grade 8 for the same cases, 246,666 ps being a calorimeter 3,333 ps late. ``make synth GRADE=7`` gives 46,267 LUT4 equivalents (40,925 LUT4 and 2,671 CCU2C), 44,228 flip-flops, 93 of 208 block RAMs and 3 PLLs, against 41,526, 42,701, 93 and 3 for grade 8 from the same RTL.

``runt_relock`` stops the crossing clock for 40 crossings, puts a runt in the crossing where the crossing PLL locks again (section Runt at a relock) and a second runt 13,000 crossings into the comparison, in steady running. At each state and with the state drawn it compared 9,798 decisions with no mismatch at 249,999 ps, and after both runts the next flip fell on a tick-1 edge with LOCK high. ``make tb-all-g7`` runs it once with the state drawn and once per state, and with it the whole set, 41 runs, passed in 17 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``runt_relock``
     - Offset after the relock
     - Added pulse, moved flip taken at
     - ``decision_tick_known`` set after the lock, after the crossing edge of the steady runt
   * - State 0
     - 0
     - 14.58 ns, T(m + 1) + 12.5 ns
     - 162.5 ns, 137.5 ns
   * - State 1
     - 8.33 ns
     - 22.92 ns, T(m + 1) + 20.83 ns
     - 195.8 ns, 170.8 ns
   * - State 2, and drawn
     - 4.17 ns
     - 14.58 ns, T(m + 1) + 16.67 ns
     - 166.7 ns, 141.7 ns

We built the grade-7 testbench on a copy of ``crossing_clock`` whose counter takes its phase only from the first flip, and ran the case at each state. All three runs failed. ``decision_tick_known`` never set after the relock, the ``WAITCORE`` poll after the stop was still open at the end of the stimulus with ``STATUS`` 0041, 8,307 words from crossing 14,864 on came as zero words with a CRC error, and the second runt was never placed, because the bus sequence waited at the poll. The testbench's own runt checks were seen to fail on a copy of the testbench. With the added pulse always at 22.92 ns at state 0, the first flip was captured on the tick-0 edge and the flip check failed. With the PLL model seeing the steady runt's rising edge, LOCK fell at the runt and the lock check failed, while every decision still matched, because the bring-up after the runt covers a relock as well.

The smoke case on the synthesized grade-7 netlist compared 720 decisions with no mismatch at 246,666 ps, with the crossing checks off because the netlist has none of their registers. A four-state Icarus run of ``netlist_smoke`` on the grade-7 RTL compared 720 decisions with no mismatch, no unknown level on any output and no crossing failure, at o = 8.33 ns. The decision path unit testbench passed 2,994 crossings on the two-slice variant with the own-clock loads (``make unit-test-decision``).

Each crossing check of the testbench was seen to fail on a copy of the RTL with a capture moved. With the apply samplers taking the flags at the tick-0 edge, the record register loading at the end of tick phase 0 and the sample clock 0.52 ns late (``CLKOS2_FPHASE`` 2), the smoke case failed the apply-flag check at o = 0 (0 ps after the capture edge) and at o = 8.33 ns (8.33 ns before it), the parity check at o = 0 (1.56 ns before the capture) and the record check at o = 8.33 ns (0 ps after the capture), while the payload, reset and lane checks passed. At o = 0 it also gave 62 decision mismatches, because the settings then reached the path one crossing late. The record check fails without any mismatch, because the simulator orders coinciding edges the same way every time. With the decision clock 0.26 ns late (``CLKOS3_FPHASE`` 1) the offset check failed at o = 0.

The crossing check was run on ``flow/ooc/ooc_crossing.v``, the real ``crossing_clock`` at grade 7 with small stand-ins for the registers on both sides of every transfer, named as in the image. ``make -C flow/ooc crossing SEEDS="1 2 3"`` places and routes it at ``--speed 7`` with the parity placement and checks each seed. All three seeds passed, with 199 crossing paths each and six pairs of clocks compared with nextpnr's report.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Row, worst delay in ns
     - Bound
     - Seed 1
     - Seed 2
     - Seed 3
   * - Source payloads and validity
     - 11
     - 3.26
     - 3.46
     - 3.23
   * - Apply and prescaler-reset flags
     - 11
     - 1.29
     - 1.34
     - 1.30
   * - Release of the core reset
     - 11
     - 1.60
     - 1.34
     - 1.35
   * - Crossing parity
     - 1.5
     - 1.05
     - 0.90
     - 1.05
   * - Crossing marker
     - 2
     - 1.06
     - 0.90
     - 1.13
   * - Decision bits
     - 7
     - 1.83
     - 2.23
     - 2.43
   * - Condition bits, channels, frame fields
     - 7
     - 1.31
     - 1.30
     - 1.30
   * - ``decision_tick_known``
     - 8.3
     - 1.33
     - 1.12
     - 1.37
   * - Decision settings of the shadow registers
     - 12.5
     - 1.53
     - 1.12
     - 1.36

The harness is small and lightly loaded, so these figures say nothing about the routes of the whole image. With the parity flops confined to two tiles 50 columns and 40 rows apart, seed 1 gave 5.23 ns on the parity row and the check failed. The flow tests run the script on a handwritten routed excerpt and see each failure listed above.

Not built or run
----------------

- A crossing check that passes on the whole grade-7 image. On the one routed seed (run record ``full-grade7-pulled``) every transfer between the core and the decision clock is within its bound and the parity takes 0.90 ns against 1.5, but the crossing marker row takes 2.34 ns against 2 ns.
- A check of hold, and of the skew between the sample clock on fabric routing and the decision clock on a global network, from the routed delays.
- Closure of the two-slice decision path alone. It is timed with ``make -C flow/ooc GRADE=7``, and on commit ``86fe804`` it routed at 93.54 and 98.15 MHz on two seeds against its 107 MHz target, limited by the route from a condition result into the one-tick channel matrix. With the crossbar copies of commit ``0888acf`` seeds 1 and 2 routed at 107.33 and 97.70 MHz on commit ``61ddb5a``, on the same path (run record ``ooc-decision-grade7``), so the target is met on one seed of two. The receive path alone meets its grade-7 targets on four seeds after the pipelining of its alignment memories and deserializers (run record ``ooc-receive``).
- Closure of the whole grade-7 image. On commit ``cfbfa8e`` no seed got through placement (run record ``full-grade7-first``), and on commit ``44c09d6`` router1 cleared about 31,000 of 262,000 arcs in 2.9 hours (run record ``full-grade7-placed``). With the crossbar copies of section Crossbar copies, without timing weights in placement and routing, and with the shadow mask registers pulled to the matrix, seed 12 of fourteen routed after 19,729 s of router1 (run record ``full-grade7-pulled``): core clock 64.12 MHz against 120, decision clock 64.92 against 80, memory clock 100.74 against 120, transmit clock 108.04 against 125, every other clock met, no hold violation. The decision clock fails on a condition result routed across the die into the channel matrix, and the core clock mostly on the fanout of the tick phase register. Router2 stalls at 26,000 to 34,000 overused wires, the heap placer fails legalisation, and the eight-input selector cover legalises but routes more slowly.
- A case for output dividers that start independently (row R52). The PLL model's ``+pll_free_dividers`` moves every output of every PLL, so the smoke case fails with it for reasons of grade 8 as well. On seeds 2 and 4 of four it put the tick-0 edge off the 4.17 ns grid, which the offset check reported, and on seed 2 the parity flip fell on an 80 MHz edge, which the parity check reported.

The divider-start assumption, the skew between PLL outputs and a PLL that keeps LOCK through a runt on the crossing clock (design review row R53) are unconfirmed.
