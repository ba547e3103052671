Floorplan
=========

We leave most of the floorplan to nextpnr. The pins are fixed by the LPF (see the pin and bank plan), and a pre-place script confines the six deserializers. Every other cell is placed by the static placer with timing weights (``make pnr`` with its default ``TIMING_DRIVEN=1``). Coordinates below are tiles of the LFE5U-85F grid, X from 0 at the left edge to 126 at the right and Y from 0 at the top edge to 95 at the bottom, so the top banks 0 and 1 are at Y 0.

Before placement
----------------

``make pnr`` passes ``flow/receive_regions.py`` and ``flow/decision_regions.py`` to nextpnr as pre-place scripts. When ``PNR_PLACEMENT`` names a saved placement, ``flow/load_placement.py`` runs instead, binds every cell to its saved site and creates no region.

Deserializer bands
~~~~~~~~~~~~~~~~~~

Each source's deserializer, the logic on its forwarded clock, is confined to a band 16 columns deep on the side of its pins, reaching 6 rows beyond its outermost pins. Only its LUTs and flip-flops are confined. The link checkers and alignment memories were confined as well in commit ``8b63dc7`` and freed again in ``a5de375``, because most seeds then did not route. The script fails when a source has no pins or its pins are not on a side bank.

The bands below follow from that rule and the Trellis coordinates of the pins in the LPF of commit ``f6024e6``. The bands of one side overlap.

======  ===============  =============  ==========  ========
Index   Source           Side           X           Y
======  ===============  =============  ==========  ========
0       Calorimeter      left, bank 6   1 to 16     41 to 71
1       Muon quadrant 0  left, bank 6   1 to 16     41 to 74
2       Muon quadrant 1  right, bank 2  110 to 125  29 to 50
3       Muon quadrant 2  right, bank 3  110 to 125  41 to 62
4       Muon quadrant 3  right, bank 3  110 to 125  41 to 68
5       Pile-up          right, bank 2  110 to 125  26 to 50
======  ===============  =============  ==========  ========

Word clock probe
~~~~~~~~~~~~~~~~

The toggle on the divided output clock and its two samplers in the core (``sclk_toggle``, ``fall_sample`` and ``rise_sample`` of the aligner) are confined to the two neighbouring logic tiles nearest the ``dec_clk_p`` pin. Left to the placer, the toggle reached its falling-edge sampler 2.22 and 2.67 ns after its clock edge against a bound of 2 ns, on grade-8 seeds 1 and 2 of ``runs/crossing-check-grade8`` (RTL of commit ``61ddb5a``). The region is made only with ``WORD_PROBE_REGION=1``, because every release seed of commit ``357e705``, the first runs with it, failed the static placer's strict legalisation (``runs/release-357e705``). Without it the toggle reached its sampler in 2.01 ns or less on the four grade-8 seeds of ``runs/release-281bd87``.

Memory bands
~~~~~~~~~~~~

With ``SOURCE_MEMORY_BANDS=1`` the block RAMs of each source's injection and spy memories are kept on the side of its pins, in X 1 to 45 or X 80 to 125 and Y 40 to 88, which leaves the middle of those block RAM rows to the crossbar. The default is 0. On commit ``ef5f172`` the placer's core-clock estimate was 46.5, 68.1 and 49.5 MHz with the bands against 66.4, 60.9 and 67.2 MHz without them on seeds 1 to 3 (``runs/full-grade8-pipelined``). Those runs were stopped after placement, so the effect on routing is not known.

Decision path regions
~~~~~~~~~~~~~~~~~~~~~

With ``DECISION_REGIONS=1``, ``flow/decision_regions.py`` lays the decision path out from the bottom of the die to the top, so that the condition array lies between the field preparation and the channel matrix. The receive paths and the readout are confined as well, so that neither takes sites in the condition array's region. ``DECISION_KEEP_OUT=0`` leaves those two free. Only LUTs and flip-flops are confined. The default is 0, because the trial below did not legalise on every run and none of it was routed.

The script prints each region's capacity and the cells bound into it, and it stops before placement when a pattern matches no cell or a region is more than 70% full in LUTs or flip-flops. The figures below are those it printed on the netlist of commit ``1208689``.

=============  ==============  ====================================================================  =========  ==============  ==================  ===========
Region         X, Y            Cells                                                                 PLC tiles  Block RAM rows  LUTs, carry         Flip-flops
=============  ==============  ====================================================================  =========  ==============  ==================  ===========
preparation    17-109, 75-93   field preparation and compound generators                             1,674      82              7,700 (57%), 778    4,272 (32%)
conditions     17-109, 35-74   condition array and its output register                               3,441      46, 70          16,606 (60%), 480   9,347 (34%)
matrix         2-124, 14-33    channel matrix and prescalers                                         2,337      22              5,517 (30%), 1,088  8,866 (47%)
receive_left   1-16, 23-93     link checkers and alignment memories, sources 0 and 1                 990        46, 70, 82      1,357 (17%), 288    832 (11%)
receive_right  110-125, 23-93  link checkers and alignment memories, sources 2 to 5                  990        46, 70, 82      2,048 (26%), 576    1,136 (14%)
readout        2-124, 2-21     records, frame builder, derandomizer, rates, memory domain, Ethernet  2,337      none            5,575 (30%), 1,646  6,212 (33%)
=============  ==============  ====================================================================  =========  ==============  ==================  ===========

The LUT column gives the LUTs bound into the region with the fill and then the LUTs of carry chains among them, the flip-flop column the flip-flops with the fill. Every PLC tile holds 8 LUTs and 8 flip-flops. Rows 0, 1, 10, 22, 34, 46, 58, 70, 82, 94 and 95 have no PLC tiles, and the block RAMs sit in rows 22, 46, 70 and 82. The settings chain positions are left free. They follow their loads, and on grade-7 seed 1 their median tile was X 51 Y 36, between the matrix and the condition array.

Why the old decision band did not legalise
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DECISION_BAND=1`` still makes the band of commit ``281bd87`` (X 1 to 98, Y 1 to 33) for comparison. On the netlist of ``1208689`` it holds 2,910 PLC tiles and 42 block RAMs of row 22, and it takes 5,517 LUTs (24%, 1,088 of them in the prescalers' carry chains) and 15,106 flip-flops (65%), of which 6,240 are chain positions. Capacity is therefore not what stops it.

The cause lies in the static placer. Its analytical solver does not see regions, so it places the confined cells where their nets pull them. In the free placement of ``281bd87`` half the matrix lay about 60 rows below the band. The strict legaliser then searches for each confined cell by random tries around the solver's position, on rings that widen by one tile after ten tries per tile of radius, and tries outside the region are wasted. Once the radius exceeds the rip-up radius the cell also rips up whatever it lands on, other confined cells included, and every ripped-up cell goes back into the queue. nextpnr only gives up after eight legalisations per cell of the design, which takes far longer than the usual placement. On grade-8 seed 1 of ``1208689`` the band's run was still in ``Strict legalising 59249 cells...`` after 15 minutes and was stopped, while the free placement of the same seed and grade placed in 11 minutes, 389 s of them in the annealing that follows legalisation (``runs/floorplan-regions``).

The regions above are drawn over the parts of the die where the free placement already puts each unit, and every region stays below 70% full. This shortens the legaliser's search but does not remove it. Grade-7 seed 1 legalised in under a minute and placed in 9 minutes, with no readout cell and 67 unconfined receive cells in the condition array's region, and grade-8 seed 2 in 12 minutes, while grade-8 seed 1 of the same netlist did not end its strict legalisation within 17 minutes, and grade-8 seed 1 with only the three decision path regions had not ended it after 7 minutes either.

After placement
---------------

``flow/place_stray_flops.py`` runs first between placement and routing, for the flops of the transmit, receive and memory clocks (``STRAY_CLOCKS``) since commit ``c68473e``. It moved every clock's flops from ``1ff8249`` and was off from ``48e4aad`` to ``c68473e``. The static placer's legaliser leaves some flops in free sites of distant slices: on grade-8 seed 2 of ``47ac25a`` a transmitter flop sat 117 tiles from its three loads, in a slice of the condition selectors, and clk_tx missed by 0.01 ns (``runs/release-47ac25a``). The script moves each flop that lies more than 24 tiles from the median of the cells on its nets, with the LUT of its DI input, to the nearest free legal site around that median, if that gains at least 12 tiles. It leaves out nets of more than 40 users, clock nets, flops beside I/O or fed by a block RAM, the confined deserializer cells, and flops that share a net with a flop of another clock or of the other edge, so that every crossing stays where the placer and the next script put it. Run on the saved placement of that seed, it moved 1,312 of 1,654 such flops. ``tests/flow/test_place_stray_flops.py`` checks it on a small design. In the release runs of ``9d736a6``, its first routed runs, it moved 1,149 to 1,741 flops per seed and the transmit clock met on every routed seed, but it also pulled apart logic cones whose LUTs ahead of the moved pair stayed where they were: the worst core path of grade-8 seed 1 crosses the die three times (``runs/release-9d736a6``). Core-clock flops therefore stay where the placer put them, except register copies (below). Without the step, seed 1 of ``6f889f3`` missed clk_tx on a transmitter flop 4.26 ns of route from its LUT (``runs/grade8-6f889f3``) and seed 1 of ``8ece120`` missed the memory clock on the SDRAM controller's ``read_start`` flop 135 tiles from the controller, which the limited step moves next to it on the same placement (``runs/grade8-8ece120``). A version for core-clock flops whose DI LUT has all its inputs near the target was not built.

Since ``5f7bb8a`` the step also moves register copies of the other clocks, flops fed straight from a flop of their own clock, when they lie more than 40 tiles from the median of their nets (``STRAY_COPIES=0`` leaves them). A copy has no cone ahead of it, so the move only takes the long route from the logic behind it onto the flop's own input. On grade-8 seed 1 of ``a6e29fb`` the legaliser had left a slice bus copy at X120/Y2, 127 tiles from the median of its nets, and the condition select that it feeds missed the core clock with 6.62 ns of route (110.44 MHz, ``runs/release-a6e29fb``). Run on the saved placement of that seed, the step moved 476 of the 517 copies, that one to 4 tiles from its median. In the release runs of ``5f7bb8a`` it moved 248 to 656 flops per seed, and seeds 1 and 4 then missed on two flops that were not copies but lay far from every cell on their nets, a rate counter flop fed from a wide multiplexer 101 tiles away (core clock 113.38 MHz) and the RGMII receive data register 88 columns from its IDDRX1F (rgmii_rxc 109.82 MHz, ``runs/release-5f7bb8a``). Since ``eadd289`` a flop with no LUT in its slice also moves when every cell on its nets lies more than 40 tiles away, beside I/O as well.

``flow/place_crossing_flops.py`` runs between placement and routing. nextpnr does not time paths between clocks, so the placer puts the flops of a crossing where their own clock's paths want them. The script moves four groups of flops:

* the two core-clock samplers of the word clock probe, to the sites nearest the toggle on the divided output clock,
* the crossing marker's falling-edge flop, to the sites nearest the sample-clock flop that feeds it,
* each source's reset request, a core-clock flop, to the sites nearest the middle of the deserializer flops that it clears,
* the lane registers, to the sites nearest the ODDRX2F cell that they feed.

A lane register is any flop whose output drives an input of the gearing cell on a ``dec_lane`` or ``dec_clk`` pin. The script finds them from the netlist, so a stage added ahead of them changes nothing, and it fails when a pin has no gearing cell fed by a flop. There are nine (four per lane and the clock enable of ``dec_clk``). A flop fed on its DI input by a LUT, such as a reset request, moves with that LUT, because the two must share a slice. A flop moves only when nextpnr finds the new slice legal and the site is nearer, within 32 tiles of the target. With 12 tiles, the limit before ``5f7bb8a``, a probe sampler on grade-8 seed 4 of ``a6e29fb`` found no free site beside the toggle, among the deserializer bands, and stayed 34 tiles away (2.66 ns against 2 ns), and on seed 3 the marker flop lay 22 tiles from its sample flop (2.55 ns against 2 ns). The wider search did not help the falling-edge sampler on seed 2 of ``5f7bb8a``, where none of the 421 free sites within 10 tiles of the toggle was legal for it and it stayed 31 tiles away (2.69 ns). Since ``eadd289`` the toggle, with its LUT, then goes to a falling-edge sampler more than 6 tiles away, and the rising-edge sampler follows it. The toggle runs on the divided output clock, whose global network reaches every site, and on the saved placement of that seed it moved 27 tiles, to 4 tiles from the sampler.

On seeds 1 and 4 of commit ``cb67679``, routed without the step, the probe took 2.22 ns against its 2 ns and source 1's request 4.26 ns against its 4.2 ns (``runs/release-cb67679``). On grade-8 seed 3 of ``b2a15b7`` a lane register reached its ODDRX2F in 3.55 ns against 3.5 ns (``runs/release-b2a15b7``). On commit ``1208689`` the lane registers moved 9 to 35 tiles towards their pins on free grade-8 seed 1 and 0 to 43 tiles on grade-8 seed 2 with the regions. The free seed 1 run was routed, and its worst lane path took 2.39 ns against 3.50 ns, from ``lane_reset`` into the set/reset input of the ``dec_lane`` 0 cell, which the move leaves alone (``runs/floorplan-regions``).

``flow/dump_placement.py`` then saves the placement in ``placement.txt`` of the run folder. The earlier step that moved the bus-side shadow mask registers next to their active bits went with those registers, since the settings chains replaced them.

Other placement
---------------

Apart from the above the placer is free. It places the link checkers and alignment memories, the injection and spy memories, the whole decision path, the control block and the settings chains, the rate counters, the readout and the Ethernet port, and it picks the sites of the PLLs and global buffers. On grade-8 seed 3 of ``runs/release-cb67679`` the crossing PLL went to the upper-left site (X1/Y4) beside its reference pin, the transmit PLL to the upper-right site (X125/Y4) beside the oscillator pin, and the memory PLL, which takes the same oscillator, to the lower-right site (X124/Y94). The output gearing uses the bank 7 edge clock (ECLK0).

Intended arrangement
--------------------

We want the receive paths beside their banks on the left and right sides, the readout near the SDRAM and RGMII pins of the top banks, and the condition array between the field preparation and the channel matrix, so that the 17-stage decision path runs across the die once. Only part of this is constrained.

==============================================  ==========================================  ================================================================================
Part                                            Constrained                                 Grade-8 seed 3 of ``runs/release-cb67679``, median tile
==============================================  ==========================================  ================================================================================
Pins of every interface                         yes, LPF                                    as planned
Deserializers beside their pins                 yes, bands                                  inside the bands
Link checkers                                   with ``DECISION_REGIONS=1``, off            source 0 at X 79 Y 73, sources 1 to 5 at X 93 to 113, Y 64 to 86
Readout near the top banks                      with ``DECISION_REGIONS=1``, off            SDRAM controller X 47 Y 4, Ethernet X 104 Y 12, frame builder X 53 Y 21, rate counters X 75 Y 9
Condition array between preparation and matrix  regions with ``DECISION_REGIONS=1``, off    preparation X 54 Y 87, compound generators X 49 Y 81, conditions X 38 Y 47, matrix X 93 Y 40, prescalers X 33 Y 12
Settings chains                                 no                                          X 83 Y 40, with the matrix
Crossing flops and lane registers               moved after placement                       not in that run
==============================================  ==========================================  ================================================================================

The readout came to the top without a constraint. The decision path runs from the field preparation at the bottom through the condition array in the middle to the matrix on the right and the prescalers at the top left, so it crosses the die about once and a half. This run met every clock (``runs/release-cb67679``).

.. figure:: ../runs/release-cb67679/placement-grade8-seed3.png

   Grade-8 seed 3 of ``runs/release-cb67679``, routed, commit ``cb67679``. Red is the condition array, orange the rest of the decision path, blue the receive paths, green the control block and settings chains, teal the injection and spy memories, yellow the rate counters, light cyan the frame builder and derandomizer, brown the memory domain and pink the Ethernet port.
