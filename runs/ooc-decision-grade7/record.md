# Two-slice decision path out of context, grade 7

We placed and routed the grade-7 decision path alone with `make -C flow/ooc GRADE=7 SEEDS="1 2"` on the RTL of commit `86fe804`: the harness of `flow/ooc/ooc_decision_path.v` with `SLICES` 2, `OWN_CLOCK` 1 and `CLOCK_OFFSET_PS` 8,333, `--speed 7`, static placer, router1, and the clock constrained at 107 MHz, a third above its 80 MHz. The machine ran five whole-image place-and-route runs at the same time.

## Figures

| Seed | TRELLIS_COMB | TRELLIS_FF | Placer's estimate | Routed | Router1 time |
|---|---|---|---|---|---|
| 1 | 35,373 (42%) | 32,299 | 70.73 MHz | 93.54 MHz | 2,359 s |
| 2 | 35,373 (42%) | 32,299 | 73.69 MHz | 98.15 MHz | 2,355 s |

```
Warning: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 93.54 MHz (FAIL at 107.01 MHz)
Warning: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 98.15 MHz (FAIL at 107.01 MHz)
```

Both seeds meet the 80 MHz clock of the path, by 17% and 23%, and miss the 107 MHz target. The static placer legalised the 43,290 cells of this harness in the usual time, unlike the whole grade-7 image (`runs/full-grade7-first`).

## Worst path

On both seeds the worst path runs from a condition result into the channel matrix's fired register, which grade 7 computes in one tick:

```
Info:   clk-to-q  0.46  0.46 Source unit.conditions.condition[75].unit.value_TRELLIS_FF_Q.Q
Info:    routing  4.73  5.19 Net unit.value_now[75] (122,32) -> (33,35)
Info:    routing  2.96  8.36 Net unit.matrix.channel_settings[7].any_bit_..._D[2] (33,35) -> (32,84)
Info:      setup  0.00 10.69 Source unit.matrix.fired_TRELLIS_FF_Q_25.DI
Info: 1.50 ns logic, 9.19 ns routing
```

Seed 2 has the same shape from the valid bit of condition 47. Five LUT levels take 1.5 ns, and the two long routes, across the die from the condition to the first AND level and then up the die to the register, take 7.7 ns. Grade 8 gives the matrix three ticks and copies the condition results into registers beside it first, and the grade-7 design merged that into one tick (`doc/grade7.rst`, Budget against grade-7 delays, which expected the matrix near 103 MHz).

## Next

- Copy the condition results into registers beside the matrix, as grade 8 does, so that the long route from the condition array is a register-to-register path of its own. Grade 7 has no spare tick in its five crossings, so the copy must come out of the condition stage or the matrix stage.
- Or confine the channel matrix to a region beside the condition array.
- Neither was tried.

## With the grade-7 crossbar copies

Commit `0888acf` gives grade 7 one select copy per three bus bits and four slice bus copies instead of eight (run record `full-grade7-routing`). We ran the same harness on the RTL of commit `61ddb5a`, which holds that change, with `make -C flow/ooc GRADE=7 SEEDS=1` and `SEEDS=2`:

| Seed | TRELLIS_COMB | TRELLIS_FF | Placer's estimate | Routed | Router1 time |
|---|---|---|---|---|---|
| 1, `86fe804` | 35,373 (42%) | 32,299 | 70.73 MHz | 93.54 MHz | 2,359 s |
| 1, `61ddb5a` | 34,716 (41%) | 27,851 | 86.84 MHz | 107.33 MHz | 1,131 s |
| 2, `61ddb5a` | 34,716 (41%) | 27,851 | 77.76 MHz | 97.70 MHz | 1,303 s |

```
Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 107.33 MHz (PASS at 107.01 MHz)
```

Seed 1 now meets the 107 MHz target, with 0.03 ns to spare, and seed 2 misses it at 97.70 MHz, about as before. On both the worst path has the same shape as before, from a condition result across the die into the channel matrix (condition 20 with 1.71 ns of logic and 7.61 ns of routing, condition 52 with 1.71 ns and 8.53 ns). The harness has fewer registers to place and route, so the long route can come out shorter, but the path itself is unchanged, and the target is not met in general.

## The 17-stage path on the core clock

The 80 MHz decision clock is gone, and the grade-7 image runs the grade-8 decision path on the core clock in 17 stages (commit `dcda0a7`). The same harness now runs that path at `--speed 7` against 160 MHz, a third above the 120 MHz core clock, with `make -C flow/ooc GRADE=7 SEEDS="1 2" UNITS=decision_path`.

| Seed | RTL | TRELLIS_COMB | TRELLIS_FF | Routed | Worst path |
|---|---|---|---|---|---|
| 1 | `dcda0a7`, four base-field copies | 30,838 | 31,389 | 140.79 MHz | base-field copy 0 into compound generator 3, 1.79 ns logic, 5.31 ns route |
| 2 | `dcda0a7` | 30,838 | 31,389 | 126.49 MHz | base-field copy 2 into compound generator 8, 1.79 ns logic, 6.11 ns route |
| 1 | eight base-field copies (in `d395428`) | 30,801 | 32,249 | 131.84 MHz | a prescaler's masked passed bit into the harness's output register |
| 2 | eight base-field copies | 30,801 | 32,249 | 114.13 MHz | a prescaler's passed bit into the harness's output register |

Both figures of `dcda0a7` are above the 120 MHz of the core clock and below the 160 MHz target. The worst paths left the field preparation, whose copies each fed four compound generators, so the copies were doubled. With eight copies the worst path moved to the decision bits, which the 17-stage path forms without a register from the prescaler outputs for the lane registers (specification, section Latency). In the harness they reach an output register placed anywhere on the die, 6.4 to 7.2 ns of routing away, so these two figures measure the harness more than the path. In the image the lane registers sit beside bank 7, and the release runs time that path.

## Crossing harness, commit `ab454b2`

While grade 7 had its 80 MHz decision clock, the routed crossing check also ran on `flow/ooc/ooc_crossing.v`: the real `crossing_clock` at grade 7 with small stand-ins for the registers on both sides of every transfer, named as in the image. `make -C flow/ooc crossing SEEDS="1 2 3"` placed and routed it at `--speed 7` with the parity placement on commit `ab454b2`. Every row was within its bound on all three seeds, with 199 crossing paths each and six pairs of clocks compared with nextpnr's report, and the crossing parity took 0.90 to 1.05 ns against 1.5 ns. The harness went with the decision clock in commit `dcda0a7`.
