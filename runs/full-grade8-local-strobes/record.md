# Whole image, grade 8, local strobes and receive bands

This run placed and routed the RTL of commit `203c9aa` with the receive bands of `flow/receive_regions.py` at commit `8b63dc7`. Against `runs/full-grade8-copies` it adds a slice counter per field and bus copy, rank registers and selection in every output copy of the muon sort, unmerged strobes in the decision path, local tick-phase and commit-timing registers, and the band that keeps each source's link checker and alignment memory beside its pins. We ran `make pnr` on seeds 1 to 7, and seed 1 once more with the deserializer regions only.

## Figures

| Figure | `full-grade8-copies` | This run |
|---|---|---|
| LUT4 equivalents (synthesis) | 34,585 | 36,159 |
| Flip-flops (synthesis) | 34,489 | 35,676 |
| Placer estimate of the core clock | 54.5 to 57.3 MHz | 85.3 to 105.3 MHz |
| Wirelength after placement | 368k to 386k | 447k to 517k |
| Router2 wires in iteration 1 | 795k to 802k | 846k to 859k |
| Router2 overused wires in iteration 10 | 1,545 to 2,350 | 5,576 to 16,264 (seed 4 stopped at iteration 9 with 14,947) |
| Seeds routed | 2 of 3 | 0 of 7 |

The placer's estimate of the core clock rose by about 60%. On the earlier runs the routed figure came out 30% to 40% above the estimate. None of the seven seeds routed. Each still had 10,800 to 16,300 overused wires when it was stopped after 9 to 25 router2 iterations, and the overuse was no longer falling. The seed without the link bands reached 72.4 MHz in the placer's estimate, 424k of wirelength and 841k wires in iteration 1, and it diverged as well after falling to 1,878 overused wires in iteration 15 (4,522 at iteration 36). So the bands improve timing, and most of the added routing demand comes from the RTL changes.

## Cause

The netlist grew by only about 2% in pins over `3462982`, mostly in the muon sort, whose four output copies now each hold 160 rank registers and their own selection, and in the crossbar's 320 slice counters. The routing demand in iteration 1 grew by 6%, which points to longer nets rather than more of them. The sort copies sit next to their generators around the middle of the die, which the earlier heat map showed as the congested area. We did not confirm this with a heat map of these runs.

## Next

Two variants were placed and routed next, both with the sort selection shared again: one with the per-field slice counters and one with a slice counter per group of eight fields.

## Not run

No run routed, so there is no routed timing, no picture and no bitstream from this netlist. The heap placer run with a density of 0.7 was stopped before it finished placing.
