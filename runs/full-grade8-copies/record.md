# Whole image, grade 8, replicated decision registers

This run placed and routed the RTL of commit `3462982`, which added the shadow write ports, four copies of the base fields, eight crossbar bus copies and local receive resets after the first routed image (`runs/full-grade8-first-route`). We ran `make pnr` on seeds 1, 2 and 3 side by side. Seeds 1 and 2 routed in 74 and 78 router2 iterations. Seed 3 was still at 161 overused wires after 196 iterations and was stopped.

## Figures

| Figure | First routed image, seed 3 | Seed 1 | Seed 2 |
|---|---|---|---|
| LUT4 equivalents (synthesis) | 32,723 | 34,585 | 34,585 |
| Flip-flops (synthesis) | 31,465 | 34,489 | 34,489 |
| TRELLIS_COMB after packing | 40.4% | 42.6% | 42.6% |
| Core clock | 87.63 MHz | 74.05 MHz | 76.76 MHz |
| Worst core-clock slack | -3.08 ns | -5.17 ns | -4.70 ns |
| Failing core-clock endpoints | 485 | 254 | 921 |
| Source clocks | all met | all met | all met |
| Hold violations | 0 | 0 | 0 |

## Cause

The replicated registers removed most of the earlier failing groups, but three new causes made the worst paths longer (from `core_paths.txt` of each seed):

```
seed 1:  30   -5.17  core.receive.source[0] -> core.receive.source[0]
seed 2: 516   -4.70  core.decision.conditions -> core.decision.prescalers
```

- Synthesis merged registers with the same input. The six per-source reset registers became one, because `keep` sat on the register and not on its process. The prescaler update strobe and the decision path's tick ring were merged into strobes of the same phase inside single condition units, so in seed 2 one flip-flop in condition 70 drove the clock enables of all 32 accumulators with 11.7 ns of routing.
- The link checkers of the two left-hand sources spread over 90 columns, between their pins and their alignment memories in the middle of the die.
- The crossbar bus copies spread between the field registers and their conditions, so one slice counter per copy reached 240 selectors with up to 7 ns of routing.

## Fix

Commits `4204816` and `8b63dc7`, and the commit after them: `keep` on the processes of every replicated strobe, a slice counter per field and bus copy, rank registers and selection per output copy of the muon sort, and a placement band for each source's link checker and alignment memory next to its pins.

## Placement

![placement of seed 1](placement.png)

The colours are those of the earlier records. The receive path (blue) now runs from the pins into the middle of the die along the block RAM row.

## Not run

Seed 3 did not route. No bitstream was checked on hardware.
