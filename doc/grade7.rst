Grade-7 image
=============

The grade-7 image is the grade-8 netlist, placed and routed with ``--speed 7``. The RTL has no grade parameter, synthesis runs once for both grades (``build/synth``), and every top-level case that CI runs therefore runs on the grade-7 image as well. Only the place-and-route step knows the grade, through ``GRADE`` of the Makefile.

Why one netlist
---------------

The first grade-7 image ran the decision path on an 80 MHz clock in two 8-bit slices, to give each tick 50% more time than the 120 MHz path of grade 8. It routed on one seed of fourteen, after 5.5 hours of router1, at 64.12 MHz on the core clock and 64.92 MHz on the decision clock (``runs/full-grade7-pulled``). The limit was wire, not logic depth. Every condition must see all 640 field bits of a crossing, so two slices per crossing need a crossbar bus of 320 bits where three slices need 240. The wider bus also needed the four-input selector cover, about 3,000 LUT4 more, and the congestion it caused slowed every clock of the image, the core clock included.

The grade-7 image now runs the decision path on the core clock with the three 6-bit slices, the crossbar copies and the wire of grade 8. Its time comes from stages. Both images spend the two ticks that the 80 MHz path had used as a crossing slot on a fourth preparation stage and on a second register level between the condition results and the matrix (specification, section Latency), so the path has 17 stages and the latency stays at 30 ticks.

Grade 7 is about 16% slower than grade 8 in logic and routing (Trellis timing data), so an image of this structure can close at 120 MHz on grade 7 only if it reaches about 140 MHz on its core clock at grade 8. The release summary reads the grade-8 core clock against 140 MHz as well as against 120 MHz.

What was removed
----------------

The following existed only for the 80 MHz decision clock and went with it:

- the CLKOS3 output of the crossing PLL, the crossing parity flop on the sample clock, the decision tick counter with ``decision_tick_known``, and the decision reset;
- the two-slice layout of the crossbar, the one-load-per-crossing strobes of the first preparation stage and of the decision bits, the transfer registers of the apply flags, and the four-input selector cover of grade-7 synthesis;
- the grade-7 crossing checks of the testbench (payloads, apply flags, reset release, record and lanes, parity, decision-clock offsets), ``make tb-all-g7`` with its runs at each PLL feedback state, the grade-7 crossing harness of ``flow/ooc`` and the decision-clock rows of the routed crossing check, which remain only as input of that check's own tests;
- the parity placement of the pre-place script, and the grade-7 folders of synthesis, testbench, coverage and netlist smoke test.

The record registers of grade 7, which take the results at the end of tick phase 1 of crossing d + 6 and hold them through crossing d + 7, are now used by both images. ``runt_relock`` stays in CI. On the one image its runt puts the crossing marker one tick off phase 0, the core resets, and the model counts the runt as a core reset.

Flow
----

``make pnr GRADE=7`` and ``make release GRADE=7`` place and route the same netlist with ``--speed 7`` and the same settings as grade 8, with timing weights. The shadow mask pull went with the bus-side shadow registers. The decision path alone is timed at ``--speed 7`` against 160 MHz with ``make -C flow/ooc GRADE=7``.

Closure attempts
----------------

Three attempts ran the one netlist at ``--speed 7`` on four seeds with ``make release GRADE=7``. Each removed the paths that failed first on both grades.

===========  ====================================================  ===================  ============
Commit       Change before the run                                 Best core clock      Its clk_mem
===========  ====================================================  ===================  ============
``281bd87``  settings chains, local tick counters, readout fixes   98.97 MHz (seed 2)   104.68 MHz
``777f2d6``  crossing-tag label, expected bunch ID, queue copy,    98.71 MHz (seed 4)   114.53 MHz
             window compare, FIFO space and slot flag registered
``cb67679``  count, preset and adoption given to each consumer,    107.37 MHz (seed 1)  118.29 MHz
             residue compared on entry
===========  ====================================================  ===================  ============

The target is 120 MHz on both clocks, so the grade-7 image is not closed by these three attempts. Their conclusion, that every remaining path needs a register stage that the 30-tick latency does not leave, does not hold in general. The memory clock, the readout and the rate counters have no latency bound, and a control term that a registered input can form one tick ahead costs no tick.

Pipelined approach
------------------

The fourth approach takes the remaining paths by kind, with the same 17 stages and 30 ticks:

- Paths without a latency bound take register stages, and block RAM reads go through the output register and a flip-flop before any logic. The source memories keep the crossing grid, with the slot being written still served from the write register.
- Control terms are formed a tick ahead and registered beside their consumer: the crossing block's phase terms, the alignment payload selection (the newest event bit still chooses in the capture tick), each link's slip clear, the rate window compare and the prescaler fire term. Each is compared with the term it replaces in the testbench build. A term taken from settings uses them from the shadow inputs, so the commit crossing and the first crossing after a reload see the new settings.
- The decision path is rebalanced inside its stages, and each unit is timed alone at ``--speed 7`` against a third above its clock.

Out of context at ``--speed 7`` the memories, the memory domain, the rate counters and ``rgmii_rxc`` now keep the third of margin, the receive path meets 160 MHz, and the frame builder (151 MHz), the transmit clock (153 MHz) and the decision path (139.57 and 147.47 MHz) do not (run records ``ooc-readout-grade7-pipelined``, ``ooc-memories-grade7``, ``ooc-receive-lookahead``, ``ooc-decision-rebalanced``).

The first release run of this approach, on ``f9edfc1``, routed two seeds: grade-8 seed 4 at 118.62 MHz and grade-7 seed 4 at 94.41 MHz with the memory clock met at 123.67 MHz, both with the bit-wise condition comparison as the worst path. The other six seeds were stopped in router1 after about 6,700 s, because the compound generators grew by about 3,640 LUT4 (``runs/release-f9edfc1``).

The second attempt, on ``47ac25a``, went back to the carry-chain comparison and the shared result-part selectors, ran the rate window sequence a tick behind the crossing, kept the frame builder's stale and overflow counts a tick late, and registered the matrix's any-condition OR and the chain enables' reset. Synthesis came back to 43,488 LUT4 equivalents and every seed routed, in 1,434 to 3,759 s. Grade 8 met every clock on seed 3 only (121.82 MHz), and grade 7 reached 98.15 to 110.27 MHz with the memory clock met on all four seeds. The worst path of five of the eight seeds was the calorimeter source's capture valid bit, through the frame selection and the bunch compare into the alignment memory, and the other misses were a flop that the legaliser left across the die, the frame builder's overflow adder into the owed flag, the apply term into the accept latency, the PAUSE residue compare and the core reset into the rate counters' strobes (``runs/release-47ac25a``).

The third and last attempt, on ``9d736a6``, formed each link's capture frame check a tick ahead, took the frame builder's overflow compares from flags of the late count and its accept latency from a registered apply, compared the PAUSE residue a cycle after the CRC step, took the core reset off the rate strobes, and added ``flow/place_stray_flops.py`` to the flow. The transmit clock met on every routed seed, but the core clock fell to 72.80 to 95.32 MHz at grade 8 and 63.30 to 83.58 MHz at grade 7. Two of its own changes cause the worst paths: the look-ahead compares with the next expected bunch ID, which is formed from the bunch counter's adoption term, so that term's route across the die and the compare fall in one tick, and the stray-flop step moves a flop and its LUT to the median of their nets but not the logic ahead of them, which pulls apart cones that the placer had kept together. The step had been tried on a saved placement only (``runs/release-9d736a6``).

The approach therefore ends without grade 7. Its best figure is 110.27 MHz on grade-7 seed 2 of ``47ac25a``, with 12 failing core endpoints led by the calorimeter source's capture valid bit, and the memory clock met on all four seeds of that commit, where three of four missed on ``cb67679``. What the reports point to next is a bunch expectation taken from registers in the look-ahead and a stray-flop step limited to flops whose LUT inputs lie near the target, or none. Release 1.0 (``b2a15b7``) stays the release. The grade-8 runs that followed took the bunch expectation from registers, as the reports pointed to, and moved only the readout clocks' stray flops: seed 3 of ``8ece120`` met every clock with +0.63 ns on the core clock and seed 1 reached 132.24 MHz on it, but no run has yet met the grade-8 bars on the committed seed (``runs/grade8-6f889f3``, ``runs/grade8-8ece120``). Those runs were at grade 8 only, so grade 7 was not measured on them.
