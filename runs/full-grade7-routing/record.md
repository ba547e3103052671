# Grade-7 image: legalisation, router settings and wire-driven placement

This record follows `runs/full-grade7-placed`, where router1 cleared only about 31,000 of 262,000 arcs of the grade-7 image in 2.9 hours. Most runs below use the grade-7 synthesis of the RTL of commit `90c2f7e` (receive pipelining and the derandomizer release pointer included): 49,603 LUT4 equivalents, 45,026 flip-flops, 93 block RAMs, 67,601 cells to legalise. They ran `make pnr GRADE=7` on commits `57dad4a` to `363b656`, which change only the flow: the thread count, router settings written into a copy of the netlist (`PNR_SETTINGS`), a placement saved before routing and loaded again (`PNR_PLACEMENT`), and the treatment of the two crossing parity flops. The last runs use the RTL of commit `0888acf`, which cuts the copies in the condition array of grade 7 (section Fewer crossbar copies). Four to nine runs shared the 15 cores of the machine with two CI runs, the coverage runs, the grade-7 testbench runs and a 70-minute testbench case.

## Legalisation

The static placer's strict legalisation of the 67,601 cells started about five minutes into each run. It then either finished, in 6 to 17 minutes, or was still running when the run was stopped.

| Commit | Parity flops | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `57dad4a` | two-tile region | finished | running after 20 min | running after 20 min | running after 20 min |
| `4b54a01` | bound to two sites | | running after 10 min | running after 10 min | finished, then the refinement placer failed an assertion (`slot == nullptr` in `ecp5/arch.h`) |
| `93c6878` | left to the placer | | running after 20 min | finished after about 17 min | finished |
| `363b656`, `--no-tmdriv` | two-tile region | finished | finished | finished | finished |

The heap placer with `--placer-heap-beta 0.7` stopped with `Unable to find legal placement for cell 'crossing.decision_clock.parity_now_TRELLIS_FF_Q'`. With the parity flops left to it and a beta of 0.65 it was still in its analytical iterations after 47 minutes and was stopped. The parity constraint is therefore not the whole cause of the long legalisations: without it seed 2 still did not finish. Binding the flops to fixed sites is worse, because of the assertion, so commit `363b656` keeps the region. With timing-driven placement off (`--no-tmdriv`) all four seeds legalised, and so did the four seeds of each of the two netlists with fewer copies.

Wirelength after placement, from the last line of the refinement placer:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| timing-driven | 851,187 | | 930,096 | 806,506 |
| `--no-tmdriv` | 791,507 | 857,221 | 861,538 | 769,727 |

## Router2

Router2 on four threads, overused wires after each iteration:

| Run | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| seed 1, defaults | 119,513 | 94,758 | 88,400 | 89,682 |
| seed 1, `router2/currCongWeightMult=8` | 119,513 | 88,666 | 102,959 | |
| seed 1, routing without timing weights (`--no-tmdriv`, placement of seed 1 loaded) | 118,380 | 90,978 | 86,214 | |
| seed 4, timing-driven placement, parity flops left to the placer | 115,518 | 90,839 | | |
| seed 4, `--no-tmdriv` placement and routing | 113,254 | 80,941 | | |

The first iteration took about 5 minutes and later ones 8 to 17 minutes. The present-congestion weight of this router2 grows by a fixed step per iteration, so the step was raised from 2 to 8 on one run. That cut the overuse of the second iteration by 6% and then raised it again at the third, so it is not a way to convergence. Grade 8 of commit `86fe804` had 98,470 and 64,504 overused wires after its first two iterations and did not converge either. Every router2 run was stopped.

## Where the congestion is

The same placement of seed 1 was routed again with `--router2-heatmap` and stopped after two iterations. Overuse by net at iteration 2, grouped by the unit of the net:

| Nets | Share of overuse |
|---|---|
| Slice bus copies of the condition array, into the condition selectors | 15.0% |
| Inside the condition units (selector trees, select copies, comparison) | 15.7% |
| Shadow registers, settings nets into the decision path | 11.0% |
| Condition results into the channel matrix (`value_now`, `valid_now`) | 5.4% |
| Base field copies and their delay line | 4.8% |
| Compound generators | 6.1% |
| Channel matrix | 4.6% |
| Any other unit | under 2% each |

The overuse is spread over the die and not held in a hot spot: no 16 by 12 block of tiles holds more than 3.4% of it. The general wires are 62.8% used on the vertical span-2 wires (V02), 62.4% on the horizontal span-6 wires (H06) and 61.5% on H02, against 56.7%, 59.4% and 55.6% for grade 8 of commit `86fe804` at the same iteration. So the grade-7 image asks for more wire than nextpnr's routers can share out in a session, and spreading the logic alone would not remove that. The condition array holds 22,536 LUT4 and 9,360 PFUMX of grade 7, with nine selector trees of 40 inputs per condition against six on grade 8, and about 123,000 of the 286,000 connections of the netlist end in it.

## Router1

Router1 on one core each, on the same netlist. Arcs still to route, with the router's own elapsed time:

| Placement | Routing | Start | About 500 s | About 1,600 s | Last read |
|---|---|---|---|---|---|
| seed 1, timing-driven | timing-driven | 262,309 | 246,140 | 236,941 | 232,927 at 2,364 s |
| seed 4, timing-driven, parity flops free | timing-driven | 262,567 | 245,013 | | 241,461 at 1,242 s |
| seed 3, timing-driven, parity flops free | timing-driven | 262,690 | 250,121 | | 246,620 at 797 s |
| seed 4, timing-driven, parity flops free | `--no-tmdriv` | 262,567 | 245,603 | 233,572 | 224,452 at 3,190 s |
| seed 4, `--no-tmdriv` | `--no-tmdriv` | 262,576 | 233,517 | 220,846 | 212,598 at 3,594 s |
| seed 1, `--no-tmdriv` | `--no-tmdriv` | 262,407 | 224,648 | 211,923 | 205,794 at 2,341 s |
| seed 2, `--no-tmdriv` | `--no-tmdriv` | 262,618 | 247,139 | 242,456 | 240,986 at 2,401 s |
| seed 3, `--no-tmdriv` | `--no-tmdriv` | 262,483 | 248,440 | 242,885 | 242,161 at 2,036 s |

Without timing weights router1 rips up fewer arcs (about 150 to 220 in each thousand against 280 to 340) and clears arcs faster, most on the placements that were made without timing weights too. Every run slowed down with time in the same way, and none would have finished in the session, so all were stopped.

## Fewer crossbar copies on grade 7

The congestion map puts the slice bus copies and the inside of the condition units first. On grade 7 each condition held nine copies of its 6-bit field select, one per bus bit, each loaded from the shadow registers across the die, and the slice bus had eight copies of 360 bits. Commit `0888acf` gives grade 7 one select copy per three bus bits and four slice bus copies of twenty conditions each. Grade 8 keeps its copies. The behaviour is unchanged: the decision unit testbench passed 2,994 crossings in each of its three variants, and `make tb-all-g7` passed 41 of 41 runs on that commit.

| Grade-7 netlist | LUT4 equivalents | Flip-flops | Cells to legalise |
|---|---|---|---|
| RTL of `90c2f7e` | 49,603 | 45,026 | 67,601 |
| `0888acf` | 48,962 | 40,578 | 62,985 |

`make synth GRADE=7` of commit `0888acf` gives 48,962 LUT4 equivalents (43,606 LUT4 and 2,678 CCU2C), 40,578 flip-flops, 93 block RAMs and 3 PLLs. About 3,000 of its LUT4 equivalents come from the four-input selector cover, and the crossbar copies of grade 7 save 4,448 flip-flops against the grade-8 copies.

The placed wirelength with `--no-tmdriv` fell by 22% on the two seeds compared, and router1 cleared arcs about twice as fast:

| Seed, `--no-tmdriv` | Wirelength, `90c2f7e` | Wirelength, `0888acf` | Arcs left at about 1,600 s, `90c2f7e` | Arcs left at about 1,600 s, `0888acf` |
|---|---|---|---|---|
| 1 | 791,507 | 617,801 | 211,923 of 262,407 | 172,863 of 251,561 |
| 4 | 769,727 | 603,590 | 220,846 of 262,576 | 137,015 of 251,432 |

Seeds 2 and 3 of `0888acf` were stopped after 661 s and 1,209 s with 209,107 and 175,383 arcs left, to leave the machine to seeds 1 and 4. Those two were still routing when the work was landed:

| Seed of `0888acf` | 1,800 s | 3,600 s | Last read |
|---|---|---|---|
| 1 | 166,474 | 138,643 | 110,989 at 7,592 s |
| 4 | 133,731 | 110,329 | 79,186 at 7,578 s |

![placement of seed 4 of 0888acf without timing weights, from the placement saved before routing](placement.png)

The picture shows seed 4 of `0888acf` as placed: the condition array (red) fills most of the left half and the middle, with the rest of the decision path (orange) and the control block with its shadow registers (green) around and through it, the receive paths (blue) on both sides and the readout units along the top. It is drawn from `placement.txt`, since there is no routed netlist.

Seed 4 cleared about 540 arcs a minute in its last measured quarter hour, so it would need well over two more hours. Router2 on the placements of seeds 1 and 4, without timing weights and on four threads, went down faster than on the older netlist and then stalled:

| Seed of `0888acf` | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|
| 1 | 99,989 | 67,378 | 53,344 | | | |
| 4 | 98,174 | 63,871 | 49,297 | 42,575 | 41,074 | 41,710 |

A further step was tried and not kept: one select copy for each condition, two slice bus copies and two copies of the base fields on grade 7. It removed another 2,172 flip-flops (38,406 in all) and another 12% of the placed wirelength (524,788 to 545,929 on four seeds), and every grade-7 top-level case and the two-slice decision unit testbench passed on it. But router1 cleared arcs more slowly on it, with 184,098 to 200,155 of about 246,600 arcs left after 1,800 s on its four seeds against 133,731 and 166,474 for `0888acf`, so the larger fanout of its select and bus nets costs the router more than the shorter wire saves.

## What is open

- No routed grade-7 image, so no grade-7 Fmax, slack, hold or crossing-check figure. The best seed, seed 4 of `0888acf` without timing weights, still had 79,186 of its 251,432 arcs to route after 7,578 s.
- The routers fail on the amount of wire, which the condition array dominates. The copies of `0888acf` made router1 about twice as fast on grade 7, which is not enough. The other large sources are the slice bus fanout and the settings nets of the shadow registers, which cross the die from the control block.
- All routing here ran without timing weights. How far that costs the grade-7 clocks was not measured, because no run finished.
- The long legalisations are not understood. The parity region is not their only cause.
