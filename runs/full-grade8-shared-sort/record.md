# Whole image, grade 8, shared muon sort selection

After the unroutable run of `runs/full-grade8-local-strobes`, we placed and routed two variants of commit `203c9aa` with the muon sort's rank registers and selection shared again, as in commit `3462982`. Variant 1 keeps a slice counter per field and bus copy in the crossbar. Variant 2 has one slice counter per group of eight fields. Each ran `make pnr` on seeds 1, 2 and 3. Variant 1 is what the RTL now holds, and variant 2 was not committed.

## Figures

| Figure | Variant 1 | Variant 2 |
|---|---|---|
| LUT4 equivalents (synthesis) | 35,092 | 34,721 |
| Flip-flops (synthesis) | 35,196 | 34,636 |
| Placer estimate of the core clock, seeds 1 to 3 | 104.7, 80.6, 101.4 MHz | 104.3, 113.4, 80.5 MHz |
| Seeds routed | seed 1, in 79 router2 iterations | none |

Seed 1 of variant 1 routed with wirelength 428k after placement and 823k wires in the first router2 iteration. Seeds 2 and 3 of variant 1 were at 10,631 and 4,323 overused wires after 16 and 27 iterations, and the seeds of variant 2 at 11,015, 3,192 and 12,366 after 13, 33 and 13 iterations, when they were stopped.

Clocks of the routed seed (`scripts/pnr_report.py`):

```
  bus_clk            66.85 against   33.00, slack  15.34 ns  met
  calo_clk_p        236.02 against  240.04, slack  -0.07 ns  FAILED
  clk_core           99.09 against  120.00, slack  -1.76 ns  FAILED
  muon0_clk_p       342.82 against  240.04, slack   1.25 ns  met
  muon1_clk_p       328.52 against  240.04, slack   1.12 ns  met
  muon2_clk_p       249.19 against  240.04, slack   0.15 ns  met
  muon3_clk_p       348.07 against  240.04, slack   1.29 ns  met
  pileup_clk_p      343.52 against  240.04, slack   1.26 ns  met
Hold and minimum-delay violations in the routed timing report: 0
```

Utilization after packing: 36,146 TRELLIS_COMB (43.2%), 35,196 TRELLIS_FF (42.1%), 10 DP16KD.

Per unit, from the flattened netlist of variant 1 (`scripts/unit_resources.py`, cells attributed by name), beside the estimates of the requirements:

| Unit | LUT4 equivalents | Estimate | Flip-flops |
|---|---|---|---|
| 80 condition units and the crossbar bus copies | 16,564 | 17,600 | 8,992 |
| 16 compound generators | 6,896 | 6,000 | 1,840 |
| Channel matrix | 4,300 | 3,400 with the decision word | 6,177 |
| Prescalers | 1,152 | 5,500 with the rate counters | 2,209 |
| Muon sort and field preparation | 806 | 2,000 | 1,378 |
| Rest of the decision path | 56 | | 581 |
| Receive path (six sources) | 3,513 | 5,700 | 3,404 |
| Shadow registers and readback | 975 | 3,000 with the bus and SDRAM | 9,975 |
| Register bus, core port, commit, bunch counter | 697 | (in the 3,000 above) | 537 |
| Output lanes and the rest | 133 | | 103 |
| Total | 35,092 | | 35,196 |

## Cause

The core clock now fails on 39 endpoints of 43,025 (`core_paths.txt`):

```
       3   -1.76  core.receive.crossing_index_TRELLIS_FF_Q -> core.receive.source[4]
       4   -1.70  core.receive.crossing_index_TRELLIS_FF_Q -> core.receive.source[2]
      25   -1.43  core.decision.preparation -> core.decision.preparation
       3   -0.94  core.receive.crossing_index_TRELLIS_FF_Q -> core.receive.source[3]
       3   -0.76  core.decision.conditions -> core.decision.conditions
       1   -0.41  core.decision.matrix -> core.decision.matrix
```

- The shared crossing index of the receive path adds one and then travels 7 ns to the alignment memories of the right-hand sources, which now sit in their bands beside the pins.
- The muon sort's selection drives four output copies spread over the generators, with up to 5.2 ns on its first net.
- The calorimeter deserializer loads its 96 word bits on one enable, whose net took 2.76 ns and left the path 0.07 ns over the 4.17 ns of the source clock.

The sort copies of commit `4204816` are the likely cause of the lost routability of the earlier run, since variant 1 differs from it only there, but one routed seed of three does not prove it.

## Fix

Each receive source now takes a local copy of the crossing index, one tick late, which the alignment memory never sees because it uses the index only in tick phase 2. Each deserializer lane loads on a registered copy of the word-end enable of its own.

## Placement

![placement of variant 1, seed 1](placement.png)

The colours are those of the earlier records.

## Not run

Variant 2 did not route on any seed, so the effect of the slice counter grouping on timing is unknown.
