# Image with every unit, grade 8, with the shadow mask registers pulled to the matrix

These runs placed and routed the grade-8 image of the present RTL, which holds the fixes of commits `86fe804` (registered overflow flag of the frame builder, stale mark a tick earlier) and `af6cbf6` (a tick phase copy for the frame builder, a close strobe per slot for the rate counters) that no earlier run had routed. The RTL is that of commit `61ddb5a`; the runs were started on commit `27690be`, whose flow adds `PULL_SHADOW_MASKS`: after placement, `flow/pull_shadow_masks.py` moves each of the 5,120 shadow mask registers of the channel matrix to the nearest legal free flip-flop site within 12 tiles of the active bit that it loads. The command was

```
make pnr GRADE=8 SEED=n PNR_TAG=_pull PULL_SHADOW_MASKS=1
```

with the default flow otherwise: static placer, timing-driven placement and routing, router1, `--threads 2`. Seeds 1, 2 and 3 ran side by side with seven to twelve grade-7 runs on a machine of 15 cores. No seed 4 was run.

## Placement

Synthesis of the RTL of `61ddb5a`, `make synth` as in CI, gave 41,646 LUT4 equivalents (36,440 LUT4 and 2,603 CCU2C), 43,499 flip-flops, 93 of 208 block RAMs and 3 of 4 PLLs.

| Seed | Placed wirelength | Registers moved | Distance to the active bit, tiles, before and after | Arcs to route |
|---|---|---|---|---|
| 1 | 731,182 | 2,954 | 161,002 to 91,059 | 238,099 |
| 2 | 782,212 | 3,165 | 174,810 to 85,702 | 238,277 |
| 3 | 744,824 | 2,462 | 161,810 to 109,043 | 238,322 |

Utilization, the same on every seed: 43,659 TRELLIS_COMB (52.2%), 43,499 TRELLIS_FF (52.0%), 93 of 208 DP16KD, 3 of 4 EHXPLLL.

## Routing

All three seeds routed. Arcs left after 1,800 s and 3,600 s of router1, and the router's total time:

| Seed | 1,800 s | 3,600 s | Routed after |
|---|---|---|---|
| 1 | 58,526 | 3,358 | 3,694 s |
| 2 | 102,112 | 45,634 | 6,378 s |
| 3 | 95,364 | 40,864 | 6,212 s |

The last grade-8 image routed, seed 3 of `bdb5c71`, needed 12,309 s on a slower machine (`full-grade8-pipelined`), so the router times are not comparable between the two records.

## Routed timing

From `summary.txt` of each run (`scripts/pnr_report.py`), in MHz against the target, with the slack:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_core | 120.00 | 98.30, -1.84 ns, fails | 118.32, -0.12 ns, fails | 114.03, -0.44 ns, fails |
| clk_mem | 120.00 | 129.25, 0.60 ns | 135.30, 0.94 ns | 134.79, 0.91 ns |
| clk_tx | 125.00 | 120.76, -0.28 ns, fails | 110.63, -1.04 ns, fails | 117.69, -0.50 ns, fails |
| rgmii_rxc | 125.00 | 195.66 | 185.01 | 173.97 |
| calo_clk_p | 240.04 | 326.37, 1.10 ns | 322.89, 1.07 ns | 293.69, 0.76 ns |
| muon0 to muon3, pileup | 240.04 | 345.30 to 379.94 | 353.36 to 368.19 | 333.67 to 388.65 |
| bus_clk | 33.00 | 99.56 | 92.25 | 76.66 |

Every seed has no hold or minimum-delay violation in the routed timing report. The output word clock (758.7 to 810.4 MHz), the sample clock, the oscillator and the crossing-clock pin meet their targets on every seed.

Core clock, from `core_paths.txt` at 8.333 ns:

- Seed 1: 200 of 55,142 endpoints fail. 191 of them start at the crossing block's tick phase register: 117 end in the rate counters' slot strobes (`core.rates.slot_strobe`, down to -1.84 ns), 68 in the memory window registers of the sources (`core.memories.source`) and the rest in the spy-memory control flops and single flops elsewhere. The close strobes per slot of `af6cbf6` are loaded from the single tick phase register, which sits across the die from some of them on this seed. The other 9 are receive paths of sources 5, 1 and 3 (down to -0.88 ns) and the crossing marker into `phase_valid` (-0.47 ns).
- Seed 2: 1 endpoint fails, by 0.12 ns: source 4's link event history through the frame-present logic and the payload capture multiplexer into the data input of its alignment block RAM, 2.2 and 2.5 ns of the 8.32 ns in the last two routes.
- Seed 3: 3 endpoints fail, on the same kind of path in sources 5 and 2 (-0.44 and -0.07 ns).

The frame builder's overflow count and tick phase paths, which failed by up to 5.40 ns on `bdb5c71`, no longer appear among the failing endpoints.

Transmit clock: the worst path is the same on all three seeds. It leaves `ethernet.transmitter.packet_open`, crosses 3.2 to 3.7 ns of routing to the clock-enable logic of `packet_frames`, goes through two LUTs and crosses another 3.2 to 3.7 ns back into the set/reset input of `packet_open` (8.28, 9.04 and 8.50 ns). The flop and its set/reset logic are placed far apart, and the flop's set/reset input takes a net of its own, so the placer cannot pack it with the logic that drives it.

![placement of seed 2, routed](placement.png)

## What is open

- The core clock misses by 0.12 to 1.84 ns and the transmit clock by 0.28 to 1.04 ns, so no seed meets every clock. The release criterion of two seeds of four is not met.
- The slot strobes of the rate counters need copies of the tick phase beside them, or a register stage, and `packet_open` needs its set/reset logic registered or moved into its data input. Neither was changed here.
- Whether the pulled shadow masks change the grade-8 timing was not measured: no seed was routed without them on the same RTL.
