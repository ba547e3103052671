# First placement of the grade-7 image

This run tried to place and route the grade-7 image of commit `cfbfa8e` (`make pnr GRADE=7 SEED=n`, `--speed 7`, router1, deserializer bands, `--threads 2`). Later commits changed only the frame builder and the packet transmitter (commit `86fe804`), which both grades share. No seed got through placement, so there are no timing figures for grade 7.

## Netlist

`make synth GRADE=7` of commit `cfbfa8e` gives 46,562 LUT4 equivalents (41,200 LUT4 and 2,681 CCU2C), 44,285 flip-flops, 93 block RAMs and 3 PLLs, against 41,888, 42,758, 93 and 3 for grade 8 of the same RTL. The packer reports:

```
Info:     Total LUT4s:     46682/83640    55%
Info:     Total DFFs:     44285/83640    52%
Info: 	                DCCA:      15/     56    26%
Info: 	              DP16KD:      93/    208    44%
```

The two grades have about the same number of flip-flop control sets (clock, set or reset, enable and reset mode): 2,168 on grade 7 and 2,179 on grade 8, counted from the synthesized netlists. Grade 7 has one global clock more, the 80 MHz decision clock.

## What happened

| Placer | Seeds | Result |
|---|---|---|
| static | 1 to 4 | Every seed reached `Strict legalising 58875 cells...` 10 to 15 minutes after it started and had not left that step after 25 minutes (seeds 1 and 2) and 33 minutes (seeds 3 and 4), at about 96% of a core. All four were stopped. |
| HeAP (default) | 1 to 4 | The first analytical iteration of seed 3 took 1,373 s: `wirelen solved = 46419, spread = 1344800, legal = 2315842`. Seeds 1, 2 and 4 were stopped in that iteration. Seed 3 ran five iterations in about 65 minutes, the fifth at `wirelen solved = 289577, spread = 536836, legal = 1352425`, and was stopped. |

On the grade-8 netlist of the same RTL (commit `cfbfa8e`, seeds 1 and 2, at the same time on the same machine) the static placer left `Strict legalising 56932 cells...` within minutes and went on to route. The machine ran nine to eleven place-and-route runs and the testbench at the same time, so every step took longer than on an idle machine, but by no more than about a factor of two on grade 8.

## Cause

Not found. The legal wire length of the HeAP iteration is fifty times the solved one, so the legaliser had to move many cells far from their analytical positions, which suggests a placement rule that the grade-7 netlist meets far less often than grade 8. The control sets are not it (see above). Candidates that were not checked are the number of global clocks that a region of the die can take with the 80 MHz clock added, and the mix of core-clock and decision-clock flip-flops that the analytical placer puts into the same tiles.

## Next

- Place the two-slice decision path alone at `--speed 7` in its out-of-context harness (`make ooc GRADE=7` is not built), to see whether the decision path or the whole image trips the legaliser.
- Read the legaliser's cell-by-cell progress with `--verbose` on one seed.
- Only then route the whole image on four seeds.
