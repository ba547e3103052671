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

Decision band
~~~~~~~~~~~~~

With ``DECISION_BAND=1``, ``flow/decision_regions.py`` keeps the channel matrix, the prescalers and the 6,240 chain positions that load them in X 1 to 98 and Y 1 to 33, between the condition array and the decision lanes, frame records and readout. A chain position belongs to the band when its output loads a register of the matrix or the prescalers. The band is off by default. On seeds 1 and 2 of commit ``281bd87`` the static placer's strict legalisation had not ended after 40 minutes with it, while the same seeds without it placed in about 12 minutes (``runs/release-281bd87``).

The band was drawn from the free placement of that commit, in which channels 0 to 15 of the matrix went to the lower right among the field preparation, the compound generators and the receive paths, 60 rows from channels 16 to 31 and the prescalers, and the router2 heat map peaked there. Router1 still routed all four seeds of that commit in 30 to 37 minutes, and none of their failing paths was in the matrix.

After placement
---------------

``flow/place_crossing_flops.py`` runs between placement and routing. nextpnr does not time paths between clocks, so the placer puts the flops of a crossing where their own clock's paths want them. The script moves the two core-clock samplers of the word clock probe to the free legal flip-flop sites nearest the toggle on the divided output clock, and each source's reset request, a core-clock flop, to the sites nearest the middle of the deserializer flops that it clears. A request flop is fed on its DI input by a LUT that must share its slice, so the two move together. A flop moves only when nextpnr finds the new slice legal and the site is nearer, within 12 tiles of the target. On seeds 1 and 4 of commit ``cb67679``, routed without the step, the probe took 2.22 ns against its 2 ns and source 1's request 4.26 ns against its 4.2 ns (``runs/release-cb67679``).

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
Link checkers                                   no                                          source 0 at X 79 Y 73, sources 1 to 5 at X 93 to 113, Y 64 to 86
Readout near the top banks                      no                                          SDRAM controller X 47 Y 4, Ethernet X 104 Y 12, frame builder X 53 Y 21, rate counters X 75 Y 9
Condition array between preparation and matrix  band with ``DECISION_BAND=1``, off          preparation X 54 Y 87, compound generators X 49 Y 81, conditions X 38 Y 47, matrix X 93 Y 40, prescalers X 33 Y 12
Settings chains                                 no                                          X 83 Y 40, with the matrix
Word clock probe and source reset requests      moved after placement since ``b2a15b7``     not in that run
==============================================  ==========================================  ================================================================================

The readout came to the top without a constraint. The decision path runs from the field preparation at the bottom through the condition array in the middle to the matrix on the right and the prescalers at the top left, so it crosses the die about once and a half. This run met every clock (``runs/release-cb67679``).

.. figure:: ../runs/release-cb67679/placement-grade8-seed3.png

   Grade-8 seed 3 of ``runs/release-cb67679``, routed, commit ``cb67679``. Red is the condition array, orange the rest of the decision path, blue the receive paths, green the control block and settings chains, teal the injection and spy memories, yellow the rate counters, light cyan the frame builder and derandomizer, brown the memory domain and pink the Ethernet port.
