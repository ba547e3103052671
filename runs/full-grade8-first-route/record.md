# Whole image, grade 8, first routed run

This is the first place and route of the whole image that finished. It used the RTL of commit `42be47a`, the multiplexer cover in synthesis, and the receive regions of `flow/receive_regions.py`. We ran `make pnr` on seeds 1, 2 and 3 side by side (static placer, router2). Seed 3 routed in 57 router2 iterations and about 21 minutes in all. Seeds 1 and 2 reached about 3,900 and 4,100 overused wires, rose again past 6,000 by iteration 22, and were stopped.

## Figures

| Figure | Earlier record (`full-grade8-seed1`) | This run, seed 3 |
|---|---|---|
| LUT4 equivalents (synthesis) | 38,637 | 32,723 |
| Flip-flops (synthesis) | 38,467 | 31,465 |
| TRELLIS_COMB after packing | 51% | 40.4% (33,777) |
| TRELLIS_FF after packing | 45% | 37.6% (31,465) |
| Block RAMs | 10 | 10 |
| Router2 overused wires, iteration 10 | 4,808 (seed 1) | 1,953 |
| Routed | no | yes |

Clocks of the routed image (`scripts/pnr_report.py`):

```
  bus_clk            60.31 against   33.00, slack  13.72 ns  met
  calo_clk_p        262.61 against  240.04, slack   0.36 ns  met
  clk_core           87.63 against  120.00, slack  -3.08 ns  FAILED
  muon0_clk_p       300.93 against  240.04, slack   0.84 ns  met
  muon1_clk_p       325.73 against  240.04, slack   1.10 ns  met
  muon2_clk_p       266.60 against  240.04, slack   0.42 ns  met
  muon3_clk_p       318.78 against  240.04, slack   1.03 ns  met
  pileup_clk_p      340.60 against  240.04, slack   1.23 ns  met
Hold and minimum-delay violations in the routed timing report: 0
```

The receive regions brought every source clock above 240 MHz, against 98 to 218 MHz in the earlier placement.

## Cause

nextpnr reports only the worst path of a clock, so `scripts/timing_paths.py` timed every core-clock endpoint from the SDF of the routed image. It agrees with nextpnr on the worst slack and finds 485 failing endpoints of 38,636:

```
      16   -3.08  crossing.reset_core_TRELLIS_FF_Q -> core.receive.source[1].link
      26   -2.85  core.decision.preparation.sort -> core.decision.compound.generator[2]
      14   -2.79  core.decision.preparation.copy[0] -> core.decision.compound.generator[12]
      10   -2.66  core.decision.preparation.sort -> core.decision.preparation.sort
      38   -2.47  core.decision.conditions.slice_low_TRELLIS_FF_Q -> core.decision.conditions.copy[0]
```

Every group starts at a register whose sinks are spread over the die, and its first net takes 4 to 8 ns of routing before one to four levels of logic. The core reset reaches the link checkers, the base fields reach all 16 compound generators, one slice counter drives the slice selection of all crossbar bus copies, and each bus copy feeds 20 conditions. The router2 heat map of seed 1 put the shadow write data nets at the top of the congestion list, followed by the tick phase ring and the core reset, because the shadow registers now sit beside their decision stages all over the die.

## Fix

These went into commits `42c5126` and `3462982`: a local write port per condition row and channel for the shadow registers, four copies of the base fields (one per four generators), eight crossbar bus copies with their own slice counter and tick phase, and a local reset register per receive source.

## Placement

![placement of seed 3](placement.png)

Red is the condition array, orange the rest of the decision path, green the register block, blue the receive path and purple the output lanes. The condition array is split into an upper and a lower block with the rest of the decision path between them.

## Not run

Seeds 1 and 2 did not route. The bitstream was not packed, because this run used the earlier `make pnr`, which stopped on the failing clock.
