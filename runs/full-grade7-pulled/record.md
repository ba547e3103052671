# Grade-7 image with the shadow mask registers pulled to the matrix

This record follows `runs/full-grade7-routing`, where the best seed of the grade-7 image still had 79,186 of its 251,432 arcs to route after 7,578 s of router1. Between the two records the flow gained `PULL_SHADOW_MASKS` (commit `eae185a`): after placement and before routing, `flow/pull_shadow_masks.py` moves each of the 5,120 shadow mask registers of the channel matrix to the nearest legal free flip-flop site within 12 tiles of the active bit that it loads.

The grade-7 netlist is that of the RTL of commit `61ddb5a`, the same as `0888acf`: 48,962 LUT4 equivalents (43,606 LUT4, 2,678 CCU2C), 40,578 flip-flops, 93 block RAMs and 3 PLLs from `make synth GRADE=7`, which pack into 50,975 TRELLIS_COMB (60%), 40,578 TRELLIS_FF (48%) and 93 of 208 DP16KD. The runs were started on commits `27690be` and `903fd21`, which have the same RTL and the same place-and-route flow, with

```
make pnr GRADE=7 SEED=n PNR_TAG=_pull PULL_SHADOW_MASKS=1 PNR_EXTRA=--no-tmdriv PNR_THREADS=2
```

that is the static placer and router1, both without timing weights, and the pull between them. Since commit `cb1b0c3` this is what `make pnr GRADE=7 SEED=n` runs. The machine had 15 cores and ran four to fourteen place-and-route runs side by side, so each router1 run had about one core. It is faster than the machine of the earlier records, so router times cannot be set against theirs.

## Placement

Every seed legalised; seeds 3, 4 and 7 to 12 took 6 to 7 minutes from the start of the run to the end of placement. Placed wirelength from the last line of the refinement placer, and the pull:

| Seed | Placed wirelength | Mask registers moved | Distance to the active bits, tiles, before and after | Arcs to route |
|---|---|---|---|---|
| 12 | 581,023 | 2,086 | 102,085 to 69,568 | 251,587 |
| 4 | 603,590 | 1,723 | 105,632 to 77,041 | 251,417 |
| 13 | 621,561 | 1,951 | 117,122 to 80,303 | 251,450 |
| 14 | 633,740 | 1,834 | 114,527 to 83,426 | 251,616 |
| 9 | 648,464 | 2,064 | 115,501 to 76,917 | 251,703 |
| 15 | 651,100 | 2,184 | 123,873 to 79,745 | 251,538 |
| 3 | 651,363 | 1,867 | 135,992 to 98,338 | 251,871 |
| 18 | 656,867 | 2,064 | 124,123 to 79,752 | 251,391 |
| 16 | 662,828 | 1,998 | 135,555 to 93,096 | 251,630 |
| 17 | 672,177 | 1,889 | 119,171 to 82,341 | 251,438 |
| 8 | 672,863 | 2,220 | 130,171 to 88,545 | 251,606 |
| 7 | 674,042 | 1,973 | 134,740 to 91,983 | 251,623 |
| 11 | 682,899 | 1,590 | 140,810 to 105,834 | 251,735 |
| 10 | 696,255 | 1,832 | 145,737 to 102,219 | 251,567 |

Seed 4 gives the same placed wirelength as seed 4 of `0888acf` in the earlier record, so the placement is reproduced from the committed files. The pull moves a third to two fifths of the mask registers; for the others nextpnr accepts no free site nearer their active bit as legal.

![placement of seed 12, pulled, before routing](placement.png)

The picture is drawn from `placement.txt` of seed 12, saved after the pull, since the image has no routed netlist. The condition array (red) fills the left half of the die as one dense block, the rest of the decision path (orange) lies around it and across the lower half, and the pulled mask registers (green) are scattered through the matrix in the middle.

## Router1

Arcs still to route, by router1's own elapsed time:

| Seed | 600 s | 1,800 s | 3,600 s | 5,400 s | 7,200 s | 9,000 s | 10,800 s | 12,600 s | 14,400 s | 16,200 s | Last read |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 12 | 141,660 | 94,580 | 60,254 | 46,852 | 38,879 | 34,543 | 28,323 | 24,416 | 18,351 | 12,887 | 10,375 at 17,147 s, still routing at the landing |
| 4 | 134,964 | 86,498 | 63,441 | 50,848 | 45,099 | 38,988 | 34,920 | 29,361 | 25,428 | 19,556 | 19,316 at 17,213 s, still routing at the landing |
| 14 | 136,034 | 102,422 | 74,625 | 64,609 | 56,447 | | | | | | 55,407 at 7,633 s, still routing at the landing |
| 3 | 159,361 | 119,782 | 94,465 | 78,875 | 67,824 | | | | | | 63,930 at 7,847 s, stopped |
| 9 | 191,265 | 141,383 | 106,142 | 89,690 | | | | | | | 80,661 at 6,415 s, stopped |
| 11 | 179,982 | 150,717 | 135,321 | | | | | | | | 125,731 at 5,176 s, stopped |
| 8 | 191,016 | 156,492 | 137,628 | | | | | | | | 127,554 at 5,150 s, stopped |
| 13 | 154,909 | | | | | | | | | | 129,303 at 1,181 s, stopped |
| 15 to 18 | 172,216 to 181,705 | | | | | | | | | | stopped after 650 to 740 s |
| 7, 10 | 190,214 and 200,246 | | | | | | | | | | stopped after about 810 s |

The same placements of seeds 4 and 12 were routed again without the pull (`PULL_SHADOW_MASKS=0`), otherwise identical, while fewer runs shared the machine:

| Placement | Pull | 600 s | 1,200 s | 1,800 s | 2,400 s |
|---|---|---|---|---|---|
| seed 4 | yes | 134,964 | 104,117 | 86,498 | 77,020 |
| seed 4 | no | 148,161 | 128,406 | 115,818 | 105,764 |
| seed 12 | yes | 141,660 | 114,787 | 94,580 | 79,618 |
| seed 12 | no | 151,416 | 133,003 | 118,085 | 108,642 |

After 2,400 s the pulled placements had 27% fewer arcs left. The pull is the only change between these runs.

Router1 slows down as the congestion concentrates. Seed 12 cleared about 1,600 arcs a minute in its first 1,800 s, about 270 a minute between 5,400 s and 7,200 s, and 130 to 210 a minute after 9,000 s. Seed 4 fell the same way, to 110 to 200 a minute.

## Placer's timing estimate

nextpnr prints an estimate of each clock after placement. Without timing weights it is far below the targets on the two seeds that routed furthest (before the pull, which moves only the mask registers):

| Seed | clk_core | clk_decision | clk_mem | clk_tx | rgmii_rxc | calo_clk_p |
|---|---|---|---|---|---|---|
| 12 | 50.09 | 60.42 | 74.07 | 82.72 | 105.66 | 245.94 |
| 4 | 59.13 | 56.92 | 63.69 | 83.70 | 115.06 | 245.94 |

The targets are 120, 80, 120, 125, 125 and 240 MHz. On the three grade-8 seeds of `runs/full-grade8-pulled` the routed core clock came out 1.32 to 1.46 times the estimate (67.13 to 86.70 MHz estimated, 98.30 to 118.32 MHz routed). If the grade-7 placements behaved the same, their core clock would route at about 66 to 86 MHz against 120, a clear miss, and their decision clock at about 75 to 88 MHz against 80, which may or may not meet. This is a projection, not a measurement. The timing-driven placements of `runs/full-grade7-placed` estimated 56.5 to 59.6 MHz for the core clock and 57.6 to 60.9 MHz for the decision clock, and route more slowly.

## Other trials

Router2 on the pulled placement of seed 12 (four threads, `--no-tmdriv`, `PNR_PLACEMENT`), overused wires after each iteration:

| Settings | 1 | 2 | 3 | 4 | 5 | 6 | Best, at iteration | Last |
|---|---|---|---|---|---|---|---|---|
| defaults | 94,836 | 60,736 | 44,323 | 36,956 | 34,012 | 33,489 | 33,489 at 6 | 38,445 at 9 |
| `router2/bbMargin/x=10`, `y=10` | 94,245 | 60,716 | 44,776 | 37,206 | 34,297 | 33,667 | 33,667 at 6 | 33,667 at 6 |
| bounding box margin 6, `router2/histCongWeight=2` | 97,049 | 62,056 | 47,278 | 41,482 | | | | 41,482 at 4 |
| bounding box margin 10, `--router2-alt-weights` | 56,990 | 46,458 | 40,726 | 37,657 | 35,042 | 33,053 | 26,295 at 19 | 27,058 at 22 |
| the same with `router2/histCongWeight=1` | 56,990 | 45,321 | 39,605 | 36,557 | 34,771 | 33,700 | | 33,700 at 6 |
| bounding box margin 10, `--router2-alt-weights`, seed 4 | 56,827 | 46,660 | 41,404 | 38,502 | 35,927 | 33,969 | 28,811 at 14 | 28,811 at 14 |

A wider bounding box alone changes nothing, so the nets are not held inside a box too tight to leave congestion. The alternative weights (by nextpnr's source, a fixed present-congestion weight of 5 and a history weight of 0.5) start lower and go down for longer, but still turn back up at about 26,000 overused wires. Every router2 run was stopped.

The heap placer with `--placer-heap-beta 0.6` or `0.65`, the parity flops left to it (`PARITY_PLACEMENT=0`), failed on seed 1 with `Unable to find legal placement for cell 'core.control.bus.write_holding_TRELLIS_FF_Q_9'` after 10,001 attempts, and so did beta 0.65 with `--placer-heap-cell-placement-timeout 20000`.

The eight-input selector cover (`MUXCOVER="-mux4 -mux8"`, in a build folder of its own) gives 45,793 LUT4 equivalents and 47,806 TRELLIS_COMB (57%). The static placer without timing weights now legalised it on seeds 1, 2, 4 and 12 in 8 to 9 minutes, where on commit `cfbfa8e` it had not finished on four timing-driven seeds (`runs/full-grade7-placed`). But it has about 253,700 arcs, and router1 cleared them more slowly: 176,361 to 193,052 left after 600 s against 134,964 and 141,660 for seeds 4 and 12 with the four-input cover. Those runs were stopped after about 600 s.

Two earlier trials, run on the machine of the earlier records, were not kept, and neither were their logs. Confining each channel's matrix logic with its mask registers to a box of 7 by 16 tiles made the static placer stop with `Unable to find legal placement for all cells` after about 35 minutes of legalisation on seed 4. Pulling the shadow registers of the conditions as well as the masks cut the placed wirelength of seed 4 by only 0.6% more than the masks alone, and was not routed.

## What is open

- No routed grade-7 image, so no grade-7 Fmax, slack, hold, worst-path or crossing-check figure. Seeds 12 and 4, the furthest, still had 10,375 and 19,316 arcs to route after 17,147 and 17,213 s.
- The pull speeds up router1's early progress but not its tail. Which nets hold the remaining arcs was not measured. The congestion map of the earlier record put the largest share of the overuse on the condition array, in which about 123,000 of the 286,000 connections of the netlist end, and the picture shows that array as one dense block over the left half of the die.
- Router2 stalls at 26,000 to 34,000 overused wires whatever its bounding box and weights.
- All routing here ran without timing weights, so even a routed seed would not show the best timing the flow can give.
