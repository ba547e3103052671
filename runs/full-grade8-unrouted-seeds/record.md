# Whole image, grade 8, fourteen seeds of the localized receive indices

This run placed and routed the RTL of commit `bfbf27b`, which adds a local crossing index per receive source and a registered word enable per deserializer lane to the routed design of `runs/full-grade8-shared-sort`. We ran `make pnr` on seeds 1 to 14, about six at a time, and stopped each seed once its overuse had stopped falling.

## Figures

| Seed | Placer estimate, core clock | Wirelength after placement | Router2 wires, iteration 1 | Overused, iteration 10 | Last iteration and overused wires |
|---|---|---|---|---|---|
| 1 | 96.46 MHz | 496,248 | 839,717 | 11,963 | 17, 15,828 |
| 2 | 99.54 MHz | 462,318 | 834,320 | 10,673 | 18, 17,864 |
| 3 | 92.68 MHz | 514,246 | 842,907 | | 8, 16,472 |
| 4 | 87.17 MHz | 461,812 | 833,231 | 13,475 | 13, 15,640 |
| 5 | 105.86 MHz | 460,368 | 833,181 | 10,351 | 18, 19,168 |
| 6 | 104.05 MHz | 426,961 | 826,503 | 7,541 | 20, 14,300 |
| 7 | 68.62 MHz | 506,836 | 841,888 | | 7, 16,869 |
| 8 | 93.68 MHz | 458,181 | 833,401 | 10,481 | 12, 11,035 |
| 9 | 89.59 MHz | 439,647 | 827,648 | 5,360 | 27, 8,245 |
| 10 | 92.69 MHz | 463,083 | 831,632 | 7,065 | 16, 6,368 |
| 11 | 99.08 MHz | 456,571 | 833,812 | 8,228 | 17, 10,601 |
| 12 | 97.15 MHz | 429,503 | 824,288 | 4,277 | 25, 4,530 |

The routed seed of `runs/full-grade8-shared-sort` had 428,336 of wirelength, 823,390 wires in iteration 1 and 2,328 overused wires in iteration 10.

Seeds 13 and 14 stood at 12,279 and 14,163 overused wires after 10 and 8 iterations. We also routed the placements of seeds 6 and 12 again with `--router2-alt-weights`. Seed 6 reached 8,579 overused wires after 24 iterations, against 14,300 after 20 with the default weights, and seed 12 hovered between 4,400 and 4,800 up to iteration 58 without converging.

## Cause

None of the fourteen seeds routed. The two RTL changes add 70 flip-flops and 106 LUTs, so they do not explain the difference by themselves. The design sits at the edge of what router2 can resolve on this device. Of three seeds each, one routed for commit `42be47a`, two for `3462982` and one for `8e945d7`, and a change in placement is enough to lose it. Seed 6 placed with a wirelength below that of the routed seed and still stalled at 14,000 overused wires, so wirelength alone does not predict the outcome.

## Next

The routing demand has to come down before the last timing fixes can be shown on a routed image. The candidates, none of them tried yet, are a placement region per crossbar block with its bus copy, fewer crossbar bus copies with a placement region each, and the heap placer with a lower density limit, which did not finish placing under the load of this session.

## Not run

No seed routed, so there is no routed timing, picture or bitstream for commit `bfbf27b`. Seed 9 was left to route longest and rose from 3,202 overused wires at iteration 18 to 8,245 at iteration 27.
