# Grade-7 image placed with the four-input selector cover

On commit `cfbfa8e` no seed of the grade-7 image got through the static placer's strict legalisation (`runs/full-grade7-first`). This run changed the selector cover of grade-7 synthesis and placed the image on commit `44c09d6` with `make pnr GRADE=7 SEED=n` (static placer, router1, deserializer bands, `--threads 2`). Four seeds were placed. None finished routing in the session, so there is still no timing figure for the routed grade-7 image.

## Cause and fix

Synthesis covers wide selectors with multiplexer cells before the LUT mapping. With the eight-input cover, the grade-7 netlist of `cfbfa8e` held 5,675 L6MUX21 and 12,952 PFUMX, against 4,215 and 10,735 on grade 8 of the same RTL. Each eight-input selector is a cluster of two slices that must start at slice 0 or 2 of a tile, and the legaliser cannot rip up a cluster to make room for another. We did not find the cell that the legaliser was stuck on, since its per-cell log is compiled out and the binary has no symbols. Counting the flip-flop control sets per tile and the carry chains with mixed flip-flop controls from the synthesized netlists showed no difference between the grades.

Commit `44c09d6` covers grade 7 with four-input multiplexers only (`MUXCOVER` in the Makefile). The stamp of the synthesis now covers the script as run, so the change resynthesizes.

| Netlist | LUT4 equivalents | L6MUX21 | PFUMX | Flip-flops | Legalisation of the logic cells |
|---|---|---|---|---|---|
| grade 7, `cfbfa8e`, eight-input cover | 46,562 | 5,675 | 12,952 | 44,285 | not finished on four seeds after 25 to 33 minutes |
| grade 7, RTL of `86fe804`, eight-input cover, no deserializer bands | 46,589 | 5,698 | 12,923 | 44,711 | not finished after 30 minutes, stopped |
| grade 7, RTL of `86fe804`, four-input cover | 49,690 | 94 | 13,299 | 44,711 | seed 1 finished within 7 minutes, seed 2 stopped after 21 minutes |
| grade 7, `44c09d6`, four-input cover | 49,593 | 33 | 13,241 | 44,831 | seeds 1 to 4 finished within 12 minutes |

The run without bands shows that the deserializer bands are not the cause. The four-input cover costs about 3,000 LUT4 equivalents. The legaliser is randomized, so a seed can still stall with it, as seed 2 of the trial did.

## Placement

```
Info:     Total LUT4s:     49713/83640    59%
Info:      Total DFFs:     44831/83640    53%
Info: 	        TRELLIS_COMB:   51602/  83640    61%
Info: 	              DP16KD:      93/    208    44%
```

Grade 8 of commit `af6cbf6` packs into 43,790 TRELLIS_COMB (52%). The placer's estimates after placement, in MHz, which on grade 8 have been below the routed figures by up to 20 MHz:

| Seed | clk_core | clk_decision | clk_mem | clk_tx | calo_clk_p |
|---|---|---|---|---|---|
| 1 | 56.47 | 58.17 | 79.05 | 102.72 | 165.04 |
| 2 | 59.57 | 57.62 | 71.45 | 103.22 | 208.94 |
| 3 | 57.59 | 60.86 | 75.96 | 53.29 | 182.28 |

## Routing

Router1 started from about 262,000 arcs on each seed. Arcs still to route, from the logs:

| Seed | 21:53 | 22:10 | 00:25 |
|---|---|---|---|
| 1 | 246,486 | 243,762 | stopped |
| 2 | 240,139 | 237,628 | 230,541 |
| 3 | 243,641 | 241,617 | stopped |

Grade 8 of `af6cbf6`, routed at the same time on the same machine, went from about 229,000 to 129,000 to 196,000 arcs in its first 4,000 s. At the rate of grade 7, routing would take well over six hours, so seeds 1 and 3 were stopped at 22:10 and seed 2 was left running. After 10,470 s it had cleared about 31,000 arcs, about a sixth of what seed 3 of grade 8 had cleared in the same time. The machine ran seven place-and-route runs, the full-length runs, a CI run and the testbench at the same time.

A fourth seed was placed at 23:41 and routed with router2 on six threads, to see whether it converges where router1 is this slow. It reported 117,240 overused wires after its first iteration and 91,423 after its second, against 98,470 and 64,504 for grade 8 of commit `86fe804` (`runs/full-grade8-pipelined`), and was still in its third iteration at 00:25.

No placement picture is committed, because the picture is drawn from the routed netlist.

## What is open

- No routed grade-7 image, so no grade-7 Fmax, slack or hold figure and no crossing check on it.
- The placer estimates put every grade-7 core-side clock far below target, below the grade-8 estimates of the same RTL by about 15 to 20 MHz on the core clock, with 18% more logic cells.
- The parity placement of `flow/receive_regions.py` and the receive path pipelining came after `44c09d6` and were not in these runs.
