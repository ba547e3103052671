# Grade-7 image with the shadow mask registers pulled to the matrix, first routed seed

This record follows `runs/full-grade7-routing`, where the best seed of the grade-7 image still had 79,186 of its 251,432 arcs to route after 7,578 s of router1. Between the two records the flow gained `PULL_SHADOW_MASKS` (commit `eae185a`): after placement and before routing, `flow/pull_shadow_masks.py` moves each of the 5,120 shadow mask registers of the channel matrix to the nearest legal free flip-flop site within 12 tiles of the active bit that it loads.

The grade-7 netlist is that of the RTL of commit `61ddb5a`, the same as `0888acf`: 48,962 LUT4 equivalents (43,606 LUT4, 2,678 CCU2C), 40,578 flip-flops, 93 block RAMs and 3 PLLs from `make synth GRADE=7`, which pack into 50,975 TRELLIS_COMB (60%), 40,578 TRELLIS_FF (48%) and 93 of 208 DP16KD. The runs were started on commits `27690be` and `903fd21`, which have the same RTL and the same place-and-route flow, with

```
make pnr GRADE=7 SEED=n PNR_TAG=_pull PULL_SHADOW_MASKS=1 PNR_EXTRA=--no-tmdriv PNR_THREADS=2
```

that is the static placer and router1, both without timing weights, and the pull between them. Seed 12 routed after 19,729 s of router1 (5.5 hours), the first whole grade-7 image to route. It misses the core, decision, memory and transmit clocks, and the crossing marker row of the crossing check, as the section Routed timing, seed 12 gives. Since commit `cb1b0c3` this is what `make pnr GRADE=7 SEED=n` runs. The machine had 15 cores and ran four to fourteen place-and-route runs side by side, so each router1 run had about one core. It is faster than the machine of the earlier records, so router times cannot be set against theirs.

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

![placement of seed 12, routed](placement.png)

The picture shows seed 12 as routed. The condition array (red) fills the left half of the die as one dense block, the rest of the decision path (orange) lies around it and across the lower half, and the pulled mask registers (green) are scattered through the matrix in the middle.

## Router1

Arcs still to route, by router1's own elapsed time:

| Seed | 600 s | 1,800 s | 3,600 s | 5,400 s | 7,200 s | 9,000 s | 10,800 s | 12,600 s | 14,400 s | 16,200 s | Last read |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 12 | 141,660 | 94,580 | 60,254 | 46,852 | 38,879 | 34,543 | 28,323 | 24,416 | 18,351 | 12,887 | routed after 19,729 s |
| 4 | 134,964 | 86,498 | 63,441 | 50,848 | 45,099 | 38,988 | 34,920 | 29,361 | 25,428 | 19,556 | 16,378 at 20,119 s, still routing at the landing |
| 14 | 136,034 | 102,422 | 74,625 | 64,609 | 56,447 | | | | | | 48,353 at 10,569 s, still routing at the landing |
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

Router1 slows down as the congestion concentrates. Seed 12 cleared about 1,600 arcs a minute in its first 1,800 s, about 270 a minute between 5,400 s and 7,200 s, and 130 to 210 a minute between 9,000 s and 18,000 s, and then sped up again to about 280 a minute for its last 8,500 arcs. Seed 4 fell the same way, to 110 to 200 a minute.

## Routed timing, seed 12

From `summary.txt`, `core_paths.txt`, `decision_paths.txt` and `crossing_check.txt` of the run (`scripts/pnr_report.py`, `scripts/timing_paths.py` at 8.333 ns and 12.5 ns, and `scripts/crossing_check.py`, run by hand on the run folder because the make recipe of the run stopped at the failing report).

Utilization: 50,975 TRELLIS_COMB (60.9%), 40,578 TRELLIS_FF (48.5%), 20 TRELLIS_RAMW, 93 of 208 DP16KD, 3 of 4 EHXPLLL, 131 TRELLIS_IO, 25 IOLOGIC, 15 DCCA.

```
  clk_core                                      64.12 against  120.00, slack  -7.26 ns  FAILED
  clk_decision                                  64.92 against   80.00, slack  -2.90 ns  FAILED
  clk_mem                                      100.74 against  120.00, slack  -1.59 ns  FAILED
  clk_tx                                       108.04 against  125.00, slack  -1.26 ns  FAILED
  rgmii_rxc                                    146.91 against  125.00, slack   1.19 ns  met
  calo_clk_p                                   246.79 against  240.04, slack   0.11 ns  met
  muon0_clk_p                                  261.78 against  240.04, slack   0.35 ns  met
  pileup_clk_p                                 310.37 against  240.04, slack   0.94 ns  met
  bus_clk                                       42.36 against   33.00, slack   6.69 ns  met
Hold and minimum-delay violations in the routed timing report: 0
```

The other muon clocks route at 277.9 to 295.5 MHz, the output word clock at 728.9 MHz, the sample clock at 593.5 MHz, the oscillator at 159.6 MHz and the crossing-clock pin at 661.4 MHz, all met.

Core clock: 1,676 of 17,901 endpoints fail, down to -7.26 ns. By start and end: 362 inside the receive paths, 287 from the crossing block's tick phase register into the frame record registers (`record_taken`), 246 from the control block into `readout_active`, 119 from the tick phase into the rate counters' slot strobes, 112 into the rate counters' hit registers, 99 into the memory window registers, and fewer elsewhere. The worst path leaves the tick phase register, crosses 4.4 ns of routing to the rate counters' phase decode, then their carry chain and two more long routes (3.3 and 2.1 ns) into a slot strobe, 15.6 ns in all. The tick phase register drives every tick-phase decode of the core from one flop, and on this placement the receive paths, the readout and the rate counters lie on the far sides of the condition array from it.

Decision clock: 37 of 32,262 endpoints fail. 27 run from a condition result into the channel matrix, the worst from `condition[23].unit.value` through 8.8 ns of routing to the `any_bit` logic of channel 30 (15.40 ns against 12.5), 8 inside the field preparation (-1.55 ns) and 2 inside the condition array (-1.08 ns). This is the path that limited the two-slice decision path alone to 97.70 MHz on one of its two seeds (`runs/ooc-decision-grade7`), stretched by the whole image.

Memory clock: the worst path leaves the derandomizer's memory-side level (9.93 ns against 8.33). Transmit clock: `packet_open` through its set/reset logic back into itself (9.26 ns against 8.0), the same path that fails on grade 8 (`runs/full-grade8-pulled`).

Crossing check, 14,792 crossing paths, 7 of nextpnr's cross-clock paths compared with the SDF:

| Row | Paths | Worst, ns | Bound, ns | Slack, ns |
|---|---|---|---|---|
| Source payloads and validity | 1,342 | 9.81 | 11.00 | 1.19 |
| Apply and prescaler-reset flags | 2 | 1.75 | 11.00 | 9.25 |
| Release of the core reset | 1 | 6.30 | 11.00 | 4.70 |
| Crossing parity | 1 | 0.90 | 1.50 | 0.60 |
| Crossing marker | 1 | 2.34 | 2.00 | -0.34, fails |
| Decision bits | 12 | 4.38 | 7.00 | 2.62 |
| Condition bits, channels, frame fields | 325 | 3.98 | 7.00 | 3.02 |
| `decision_tick_known` | 1 | 1.20 | 8.30 | 7.11 |
| Decision settings of the shadow registers | 12,576 | 11.21 | 12.50 | 1.29 |

The check fails on one row: the crossing marker from `crossing.sample_rise` to `crossing.marker_fall` takes 2.34 ns against its 2 ns bound, with the sample clock reaching the launching flop 0.81 ns late through fabric routing. Every transfer between the core and the decision clock is within its bound, and the parity flops, placed in neighbouring tiles, take 0.90 ns against 1.5. The check does not cover hold or the skew between the PLL outputs.

Against the placer's estimate, seed 12 routed 1.28 times higher on the core clock (50.09 to 64.12 MHz) and 1.07 times on the decision clock (60.42 to 64.92 MHz).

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

- The routed grade-7 image misses four clocks: core 64.12 MHz against 120, decision 64.92 against 80, memory 100.74 against 120 and transmit 108.04 against 125, on the one seed that routed. The placement and routing ran without timing weights, the only flow that routed, so these figures are not the best the flow could give, and the tick phase fanout, the condition-to-matrix route and the transmit loop are RTL paths that also fail on grade 8.
- The crossing check fails on the crossing marker row by 0.34 ns, on the sample clock's fabric routing.
- One seed routed, in 5.5 hours of router1; seed 4 was still routing with 16,378 arcs left after 20,119 s. Router2 stalls at 26,000 to 34,000 overused wires whatever its bounding box and weights.
- Which nets held router1's last arcs was not measured. The congestion map of the earlier record put the largest share of the overuse on the condition array, in which about 123,000 of the 286,000 connections of the netlist end, and the picture shows that array as one dense block over the left half of the die.
